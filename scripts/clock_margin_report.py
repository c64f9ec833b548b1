#!/usr/bin/env python3
import argparse
import os
import sys

SCOPES = ("inside", "all")
MOVED = ("axi_clk", "clk")
WORDS = {"session": 3, "registers": 4, "period": 3, "pin": 5, "at": 10, "margin": 6, "end": 1}


class ReadError(Exception):
    pass


def read_session(path):
    found = {"pin": {}, "at": {}, "margin": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    with handle:
        lines = [line.split() for line in handle]
    for number, words in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not words or WORDS.get(words[0]) != len(words) or "end" in found:
            raise ReadError(f"{where}: unreadable line: {' '.join(words)}")
        kind = words[0]
        try:
            if kind == "session":
                found["session"] = (words[1], words[2])
            elif kind == "registers":
                found["registers"] = (int(words[1]), int(words[3]))
            elif kind == "period":
                found["period"] = float(words[2])
            elif kind == "pin":
                found["pin"][words[1]] = (words[2], float(words[3]), float(words[4]))
            elif kind == "at":
                scope, moved, skew = words[1], words[2], round(float(words[3]), 1)
                if (scope, moved, skew) in found["at"]:
                    raise ReadError(f"{where}: {scope} {moved} {skew} ps measured twice")
                found["at"][scope, moved, skew] = (float(words[4]), float(words[5]), float(words[6]), *words[7:])
            elif kind == "margin":
                found["margin"][words[1], words[2]] = (round(float(words[3]), 1), round(float(words[4]), 1),
                                                       float(words[5]))
            else:
                found["end"] = True
        except ValueError:
            raise ReadError(f"{where}: unreadable line: {' '.join(words)}")
    for kind in ("session", "registers", "period", "end"):
        if kind not in found:
            raise ReadError(f"{path}: no {kind} line")
    if os.path.basename(path) != "_".join(found["session"]) + ".txt":
        raise ReadError(f"{path}: results of {' '.join(found['session'])}")
    if sorted(found["pin"]) != sorted(MOVED):
        raise ReadError(f"{path}: pin lines for {sorted(found['pin'])}")
    total, clocked = found["registers"]
    if clocked != total:
        raise ReadError(f"{path}: {total - clocked} of {total} register clock pins without a clock")

    for scope in SCOPES:
        for moved in MOVED:
            if (scope, moved) not in found["margin"]:
                raise ReadError(f"{path}: no margin line for {scope}, {moved} late")
            passing, failing, seen = found["margin"][scope, moved]
            steps = {skew: step for (at_scope, at_moved, skew), step in found["at"].items()
                     if (at_scope, at_moved) == (scope, moved)}
            if passing not in steps or failing not in steps or round(failing - passing, 1) != 0.1:
                raise ReadError(f"{path}: {scope}, {moved} late: {passing} and {failing} ps are not two measured "
                                "skews 0.1 ps apart")
            if abs(steps[failing][2] - 0.1 - seen) > 0.0015:
                raise ReadError(f"{path}: {scope}, {moved} late: a margin of {seen} ps where the first path to fail "
                                f"sees {steps[failing][2]} ps")
            wrong = [skew for skew, step in steps.items() if (step[1] >= 0) != (skew <= passing)]
            if wrong:
                raise ReadError(f"{path}: {scope}, {moved} late: the slack at {sorted(wrong)} ps does not agree with "
                                f"a margin of {passing} ps")
    return found


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description="clock pin margin from the timer sessions' results")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period of the functional sessions, ps")
    parser.add_argument("--min-ps", type=float, required=True, help="smallest margin that passes")
    parser.add_argument("--report", required=True)
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    try:
        sessions = [read_session(path) for path in args.results]
    except ReadError as error:
        print(f"clock-margin: FAIL, {error}")
        return 1
    covered = sorted(" ".join(found["session"]) for found in sessions)
    if covered != sorted(f"{mode} {corner}" for mode in ("func", "shift") for corner in ("ff", "ss")):
        print(f"clock-margin: FAIL, sessions {', '.join(covered)} in place of both modes at SS and FF")
        return 1
    for found in sessions:
        if found["session"][0] == "func" and abs(found["period"] - args.period) > 0.05:
            print(f"clock-margin: FAIL, {' '.join(found['session'])} timed clk at {found['period']:.1f} ps, "
                  f"not {args.period:.1f} ps")
            return 1

    limits = [["paths", "late pin", "largest passing skew", "mode and corner", "first path to fail", "startpoint",
               "endpoint"]]
    under = []
    for scope in SCOPES:
        for moved in MOVED:
            smallest = min(round(found["margin"][scope, moved][2], 1) for found in sessions)
            where = [found for found in sessions if round(found["margin"][scope, moved][2], 1) == smallest]
            failing = where[0]["margin"][scope, moved][1]
            check, startpoint, endpoint = where[0]["at"][scope, moved, failing][3:]
            if smallest < args.min_ps:
                under.append(f"{scope} {moved} late {smallest:.1f} ps")
            limits.append([scope, moved, f"{smallest:.1f} ps", ", ".join(" ".join(found["session"]) for found in where),
                           check, startpoint, endpoint])

    margins = [["mode", "corner", "paths", "late pin", "skew passes / fails", "register skew passes",
                "offset passes", "slack passes / fails", "first path to fail", "startpoint", "endpoint"]]
    pins = [["mode", "corner", "register clock pins", "clk early / late", "axi_clk early / late", "skews timed"]]
    for found in sessions:
        for scope in SCOPES:
            for moved in MOVED:
                passing, failing, seen = found["margin"][scope, moved]
                offset, slack_passing = found["at"][scope, moved, passing][:2]
                slack_failing, _, check, startpoint, endpoint = found["at"][scope, moved, failing][1:]
                margins.append([*found["session"], scope, moved, f"{seen:.3f} / {seen + 0.1:.3f} ps",
                                f"{passing:.1f} ps", f"{offset:.3f} ps", f"{slack_passing:+.3f} / {slack_failing:+.3f} ps",
                                check, startpoint, endpoint])
        pins.append([*found["session"], str(found["registers"][0])]
                    + [f"{found['pin'][clock][1]:.3f} / {found['pin'][clock][2]:.3f} ps" for clock in MOVED[::-1]]
                    + [str(len(found["at"]))])

    lines = [f"# generated by make clock-margin (scripts/clock_margin.tcl) from {args.layout}, do not edit",
             "",
             "Both modes at SS and FF, with the constraints less the 10 ps that they allow between the clocks.",
             "Skew is the arrival at the late clock pin less that at the other, at the input of the buffer that",
             "each pin drives, as the first path to fail sees them: the late pin late and the other early, except",
             "that OpenSTA takes the late arrival for an output budget's reference pin. The late pin takes the",
             "offset as source latency. Every path between the clocks passes at the first skew, and the named",
             "path fails at the second. Inside counts the paths between registers, SRAMs and clock gates, with",
             "the port paths false. The first table gives the smallest figure of all modes and corners, to 0.1 ps.",
             f"clk is timed at {args.period:g} ps in the functional sessions.",
             ""]
    lines += table(limits) + [""] + table(margins) + [""] + table(pins) + [""]
    if under:
        lines.append(f"clock-margin: FAIL, under {args.min_ps:g} ps: {', '.join(under)}")
    else:
        lines.append(f"clock-margin: pass, every margin at least {args.min_ps:g} ps")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if under else 0


if __name__ == "__main__":
    sys.exit(main())
