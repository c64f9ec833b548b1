#!/usr/bin/env python3
import argparse
import sys

from power_runs import CELL_GROUPS, PowerRunError, PowerRuns, add_arguments

RATIO_MAX_PCT = 15.0


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle run against the sustained workload")
    add_arguments(parser)
    args = parser.parse_args()

    runs = PowerRuns(args)
    try:
        runs.prepare()
    except PowerRunError as error:
        print(f"idle_power: {error.failures[0]}")
        return 1
    try:
        runs.simulate()
        table = runs.analyze()
    except PowerRunError as error:
        for failure in error.failures:
            print(f"idle_power: {failure}")
        print("idle_power: FAIL")
        return 1

    print(f"idle_power: {args.netlist} on {args.layout}, "
          f"{'extracted' if args.spef else 'estimated'} parasitics, TT corner, thresholds {' '.join(runs.vts)}")
    print(f"{'run':<10} {'window ns':>17} {'sequential':>11} {'combinational':>14} {'clock':>9} "
          f"{'cells':>9} {'macros':>9} {'annotated':>10}")
    cells = {}
    for name, (groups, annotated_pct) in table.items():
        cells[name] = sum(groups[group][3] for group in CELL_GROUPS)
        start, end = runs.windows[name]
        print(f"{name:<10} {start:>8.1f}-{end:<8.1f} {groups['Sequential'][3] * 1e3:>8.3f} mW "
              f"{groups['Combinational'][3] * 1e3:>11.3f} mW {groups['Clock'][3] * 1e3:>6.3f} mW "
              f"{cells[name] * 1e3:>6.3f} mW {groups['Macro'][3] * 1e3:>6.3f} mW {annotated_pct:>9.1f}%")
    idle_groups = table["idle"][0]
    shares = sorted(((idle_groups[group][3], group) for group in ("Clock", "Sequential", "Combinational")),
                    reverse=True)
    if cells["idle"] > 0:
        parts = ", ".join(f"{group.lower()} {100.0 * value / cells['idle']:.0f}%" for value, group in shares)
        print(f"idle_power: idle standard-cell power by group: {parts}")
    if cells["sustained"] <= 0:
        print("idle_power: FAIL, no standard-cell power in the sustained run")
        return 1
    ratio = 100.0 * cells["idle"] / cells["sustained"]
    print(f"idle_power: idle {cells['idle'] * 1e3:.3f} mW, sustained {cells['sustained'] * 1e3:.3f} mW, "
          f"ratio {ratio:.1f}% (limit {RATIO_MAX_PCT:.0f}%)")
    failed = ratio > RATIO_MAX_PCT
    print(f"idle_power: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
