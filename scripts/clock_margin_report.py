#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
NAME = r"\S+"
CLOCK = r"(?:clk|axi_clk)"
CHECK = rf"({CLOCK}) ({CLOCK}) (setup|hold) ({NAME}) ({NAME})"
ROW = rf"({NUMBER}) {CHECK} ({NUMBER}) ({NUMBER})"
LINES = {
    "session": re.compile(r"^session (func|shift) (ss|ff)$"),
    "registers": re.compile(r"^registers (\d+)$"),
    "cross": re.compile(rf"^cross ({CLOCK}) ({CLOCK}) (\d+) (\d+)$"),
    "written": re.compile(rf"^written (all|inside) {ROW}$"),
    "removed": re.compile(rf"^removed (all|inside) {ROW}$"),
    "pin": re.compile(rf"^pin ({CLOCK}) ({NUMBER}) ({NUMBER})$"),
    "margin": re.compile(rf"^margin (all|inside) (late|early) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\d+) {CHECK}$"),
    "seconds": re.compile(rf"^seconds ({NUMBER})$"),
}
COUNTS = {"session": 1, "registers": 1, "cross": 2, "written": 8, "removed": 8, "pin": 2, "margin": 4, "seconds": 1}
SCOPES = ("inside", "all")
DIRECTIONS = ("late", "early")


class ReportError(Exception):
    pass


def log_tail(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("Warning 1212")]
    except OSError:
        return ""
    return "\n".join(lines[-5:])


def read_session(work, session):
    try:
        with open(f"{work}/{session}.status") as handle:
            status = handle.read().strip()
    except OSError as error:
        raise ReportError(f"{session}: no exit status ({error})")
    if status != "0":
        raise ReportError(f"{session}: the timer session exited with '{status}'\n{log_tail(f'{work}/{session}.log')}")

    path = f"{work}/{session}.txt"
    found = {kind: [] for kind in LINES}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"{session}: no results ({error})")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for kind, pattern in LINES.items():
                if match := pattern.match(line):
                    found[kind].append(match.groups())
                    break
            else:
                raise ReportError(f"{path}:{number}: unparsed line: {line}")
    for kind, count in COUNTS.items():
        if len(found[kind]) != count:
            raise ReportError(f"{path}: {len(found[kind])} {kind} lines where {count} were expected")
    if "_".join(found["session"][0]) != session:
        raise ReportError(f"{path}: results of {'_'.join(found['session'][0])}, not {session}")

    margins = {}
    for scope, direction, passes, offset, passing, failing, count, *path_ends in found["margin"]:
        if float(passing) < 0 or float(failing) >= 0 or int(count) == 0:
            raise ReportError(f"{path}: {scope} {direction}: slack {passing} at {passes} ps and {failing} 0.1 ps later "
                              "do not bracket the first failure")
        margins[scope, direction] = (float(passes), float(offset), float(passing), float(failing), int(count), path_ends)
    if sorted(margins) != sorted((scope, direction) for scope in SCOPES for direction in DIRECTIONS):
        raise ReportError(f"{path}: margin lines for {sorted(margins)}")
    found["margins"] = margins

    raised = {f"{float(after[1]) - float(before[1]):.2f}" for before, after in zip(found["written"], found["removed"])}
    if len(raised) != 1:
        raise ReportError(f"{path}: the worst slacks rose by {sorted(raised)} ps without the allowance")
    found["raised"] = raised.pop()
    return found


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def path_cells(path_ends):
    launch, capture, check, startpoint, endpoint = path_ends
    return [check, launch, startpoint, endpoint]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        sessions = {session: read_session(args.work, session) for session in args.sessions.split()}
    except ReportError as error:
        print(f"clock-margin: FAIL, {error}")
        return 1

    limits = [["paths", "axi_clk", "largest passing skew", "mode and corner", "check", "from", "startpoint", "endpoint"]]
    for scope in SCOPES:
        for direction in DIRECTIONS:
            smallest = min(found["margins"][scope, direction][0] for found in sessions.values())
            where = [session for session, found in sessions.items()
                     if found["margins"][scope, direction][0] == smallest]
            path_ends = sessions[where[0]]["margins"][scope, direction][5]
            limits.append([scope, direction, f"{smallest:.1f} ps", ", ".join(session.replace("_", " ") for session in where)]
                          + path_cells(path_ends))

    margins = [["mode", "corner", "paths", "axi_clk", "skew passes / fails", "offset passes", "slack passes / fails",
                "failing endpoints", "check", "from", "startpoint", "endpoint"]]
    counts = [["mode", "corner", "register clock pins", "register pairs", "clk to axi_clk", "axi_clk to clk",
               "clk pin early / late", "axi_clk pin early / late", "allowance removed", "seconds"]]
    checks = [["mode", "corner", "paths", "check", "from", "slack as written", "without allowance", "startpoint",
               "endpoint"]]
    for session, found in sessions.items():
        mode, corner = found["session"][0]
        for scope in SCOPES:
            for direction in DIRECTIONS:
                passes, offset, passing, failing, count, path_ends = found["margins"][scope, direction]
                margins.append([mode, corner, scope, direction, f"{passes:.1f} / {passes + 0.1:.1f} ps",
                                f"{offset:.3f} ps", f"{passing:+.3f} / {failing:+.3f} ps", str(count)]
                               + path_cells(path_ends))
        cross = {(launch, capture): (int(pairs), int(ends)) for launch, capture, pairs, ends in found["cross"]}
        pins = {pin: (float(early), float(late)) for pin, early, late in found["pin"]}
        counts.append([mode, corner, found["registers"][0][0], str(sum(pairs for pairs, ends in cross.values()))]
                      + [f"{cross[key][0]} ({cross[key][1]} endpoints)" for key in (("clk", "axi_clk"), ("axi_clk", "clk"))]
                      + [f"{pins[pin][0]:.2f} / {pins[pin][1]:.2f} ps" for pin in ("clk", "axi_clk")]
                      + [f"{found['raised']} ps", found["seconds"][0][0]])
        for before, after in zip(found["written"], found["removed"]):
            scope, slack, launch, capture, check, startpoint, endpoint = before[:7]
            checks.append([mode, corner, scope, check, launch, f"{float(slack):.2f} ps", f"{float(after[1]):.2f} ps",
                           startpoint, endpoint])

    lines = [f"# generated by make clock-margin (scripts/clock_margin.tcl) from {args.layout}, do not edit",
             "",
             "Both modes at SS and FF, each with its constraints less the inter-clock set_clock_uncertainty values,",
             "so that paths between the clocks keep the clocks' own uncertainty. Skew is the arrival at the axi_clk",
             "pin less that at the clk pin (late) or the reverse (early), after the constraints' drivers, as the",
             "failing path sees them. It is set by source latency on axi_clk (late) or clk (early), the offset.",
             "Every path between the clocks passes at the first skew, and the named path fails first at the second.",
             "Inside counts paths between registers, SRAMs and clock gates, all counts the ports too. The first",
             "table gives the smallest figure of all modes and corners and the path that fails there.",
             ""]
    lines += table(limits) + [""] + table(margins) + [""] + table(counts) + [""] + table(checks)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
