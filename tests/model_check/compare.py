#!/usr/bin/env python3
import argparse
import os
import re
import sys

NUMBER = r"-?\d+\.\d+"
SESSION = re.compile(r"^session (func|shift) (ss|ff) (model|flat)$")
PORT = re.compile(rf"^port (\S+) (input|output|link) (none|{NUMBER}) (none|{NUMBER})$")
CLOCK_PINS = re.compile(rf"^clock_pins (u_a|u_b) ({NUMBER}) ({NUMBER})$")
DESIGN = re.compile(rf"^design ({NUMBER}) ({NUMBER})$")
SECONDS = re.compile(rf"^seconds ({NUMBER})$")
CHECKS = ("setup", "hold")
VIEWS = ("model", "flat")


class CheckError(Exception):
    pass


class Session:
    def __init__(self):
        self.ports = {}
        self.clock_pins = {}
        self.design = None
        self.seconds = None


def read_boundary(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("input", "output", "link"):
                raise CheckError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            ports[fields[0]] = fields[1]
    return ports


def read_session(path, mode, corner, view):
    if not os.path.exists(path):
        raise CheckError(f"{mode} {corner}: no {view} results, see {path[:-len('.slack')]}.log")
    session = Session()
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := PORT.match(line):
                port, kind, setup, hold = match.groups()
                if port in session.ports:
                    raise CheckError(f"{path}:{number}: {port} given twice")
                session.ports[port] = (kind, {"setup": setup, "hold": hold})
            elif (match := SESSION.match(line)) and header is None:
                header = match.groups()
            elif match := CLOCK_PINS.match(line):
                session.clock_pins[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            elif (match := DESIGN.match(line)) and session.design is None:
                session.design = (float(match.group(1)), float(match.group(2)))
            elif (match := SECONDS.match(line)) and session.seconds is None:
                session.seconds = float(match.group(1))
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if header != (mode, corner, view):
        raise CheckError(f"{path}: session line {header} where {mode} {corner} {view} was expected")
    if session.seconds is None or session.design is None or len(session.clock_pins) != 2:
        raise CheckError(f"{path}: ends early, so the session did not finish")
    return session


def slack_value(text):
    return None if text == "none" else float(text)


def compare(mode, corner, boundary, runs, optimism, pessimism):
    mismatches = []
    largest = (0.0, None)
    worst = {(view, check): None for view in VIEWS for check in CHECKS}
    untimed = 0
    for port, kind in boundary.items():
        present = True
        for view in VIEWS:
            ports = runs[view].ports
            if port not in ports:
                mismatches.append(f"{mode} {corner} {port}: missing from the {view} run")
                present = False
            elif ports[port][0] != kind:
                mismatches.append(f"{mode} {corner} {port}: {ports[port][0]} in the {view} run, {kind} expected")
        if not present:
            continue
        for check in CHECKS:
            model_slack = slack_value(runs["model"].ports[port][1][check])
            flat_slack = slack_value(runs["flat"].ports[port][1][check])
            if model_slack is None and flat_slack is None:
                untimed += 1
                continue
            if model_slack is None or flat_slack is None:
                timed, lost = ("flat", "model") if model_slack is None else ("model", "flat")
                mismatches.append(f"{mode} {corner} {port} {check}: timed in the {timed} run, "
                                  f"missing from the {lost} run")
                continue
            for view, value in (("model", model_slack), ("flat", flat_slack)):
                if worst[(view, check)] is None or value < worst[(view, check)][0]:
                    worst[(view, check)] = (value, port)
            difference = model_slack - flat_slack
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{port} {check}")
            if difference > optimism or difference < -pessimism:
                side = "optimistic" if difference > 0 else "pessimistic"
                mismatches.append(f"{mode} {corner} {port} {check}: model {model_slack:.2f} ps, "
                                  f"flat {flat_slack:.2f} ps, {side} by {abs(difference):.2f} ps")
    for view in VIEWS:
        for port in sorted(set(runs[view].ports) - set(boundary)):
            mismatches.append(f"{mode} {corner} {port}: in the {view} run but not a boundary port")
    return mismatches, largest, worst, untimed


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sessions", required=True, help="mode_corner pairs, such as func_ss")
    parser.add_argument("--optimism", type=float, required=True, help="ps of model slack above flat slack")
    parser.add_argument("--pessimism", type=float, required=True, help="ps of model slack below flat slack")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        boundary = read_boundary(os.path.join(args.work, "txd_pair.ports"))
    except (OSError, CheckError) as error:
        print(f"model-check: FAIL, {error}")
        return 1

    mismatches = []
    errors = []
    results = []
    for name in args.sessions.split():
        mode, corner = name.split("_")
        missing = os.path.join(args.work, f"{name}_model.missing")
        if os.path.exists(missing):
            with open(missing) as handle:
                errors.append(f"{mode} {corner}: {handle.read().strip()}")
            continue
        try:
            runs = {view: read_session(os.path.join(args.work, f"{name}_{view}.slack"), mode, corner, view)
                    for view in VIEWS}
        except (OSError, CheckError) as error:
            errors.append(str(error))
            continue
        found, largest, worst, untimed = compare(mode, corner, boundary, runs, args.optimism, args.pessimism)
        mismatches += found
        results.append((mode, corner, runs, largest, worst, untimed))

    lines = [f"{len(boundary)} boundary ports; the model's setup and hold slack of each may lie up to "
             f"{args.optimism:.1f} ps above and {args.pessimism:.1f} ps below flat timing", ""]
    rows = [("mode", "corner", "setup model", "setup flat", "hold model", "hold flat", "largest model - flat",
             "untimed", "seconds model / flat")]
    for mode, corner, runs, largest, worst, untimed in results:
        cells = [mode, corner]
        for check in CHECKS:
            for view in VIEWS:
                value = worst[(view, check)]
                cells.append("-" if value is None else f"{value[0]:.1f}")
        cells.append(f"{largest[0]:+.2f} {largest[1]}" if largest[1] else "0")
        cells.append(str(untimed))
        cells.append(f"{runs['model'].seconds:.1f} / {runs['flat'].seconds:.1f}")
        rows.append(cells)
    lines += table(rows) + [""]

    rows = [("mode", "corner", "worst boundary port", "clk - axi_clk at u_a / u_b", "whole top, flat")]
    for mode, corner, runs, largest, worst, untimed in results:
        ports = []
        for check in CHECKS:
            value = worst[("flat", check)]
            if value is not None:
                ports.append(f"{check} {value[1]}")
        skews = [runs["flat"].clock_pins[copy][0] - runs["flat"].clock_pins[copy][1] for copy in ("u_a", "u_b")]
        design = runs["flat"].design
        rows.append((mode, corner, ", ".join(ports), f"{skews[0]:+.1f} / {skews[1]:+.1f} ps",
                     f"setup {design[0]:.1f}, hold {design[1]:.1f} ps"))
    lines += table(rows) + [""]

    lines += [f"MISMATCH {mismatch}" for mismatch in mismatches]
    lines += [f"ERROR {error}" for error in errors]
    if mismatches:
        lines.append(f"model-check: FAIL, {len(mismatches)} port checks differ from flat timing")
    if errors:
        lines.append(f"model-check: FAIL, {len(errors)} of {len(args.sessions.split())} sessions not compared")
    if not mismatches and not errors:
        lines.append("model-check: PASS, every boundary port within the bounds")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if mismatches or errors else 0


if __name__ == "__main__":
    sys.exit(main())
