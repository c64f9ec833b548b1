#!/usr/bin/env python3
import argparse
import sys

from power_runs import CELL_GROUPS, PowerRunError, PowerRuns, add_arguments

RATIO_MAX_PCT = 15.0


def main():
    parser = argparse.ArgumentParser(description="idle power against the sustained workload, of the standard cells "
                                                 "and of the whole block with its macros")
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

    # macros from their Liberty and the dump, output nets from the layout tool
    print("idle_power: macros from their Liberty and the toggles of their pins in the dump; output nets and the "
          "last column from the layout tool")
    print(f"{'run':<10} {'macro':<20} {'master':<16} {'clk toggles':>11} {'internal':>11} {'leakage':>11} "
          f"{'output nets':>11} {'total':>11} {'layout tool':>11}")
    macros = {}
    for name in runs.runs:
        rows = runs.macros[name]
        for row in rows:
            print(f"{name:<10} {row.name:<20} {row.master:<16} {row.clock_toggles:>11} {row.internal * 1e3:>8.3f} mW "
                  f"{row.leakage * 1e3:>8.3f} mW {row.switching * 1e3:>8.3f} mW {row.total * 1e3:>8.3f} mW "
                  f"{sum(row.tool) * 1e3:>8.3f} mW")
        macros[name] = sum(row.total for row in rows)
        print(f"{name:<10} {'all':<20} {'':<16} {sum(row.clock_toggles for row in rows):>11} "
              f"{sum(row.internal for row in rows) * 1e3:>8.3f} mW {sum(row.leakage for row in rows) * 1e3:>8.3f} mW "
              f"{sum(row.switching for row in rows) * 1e3:>8.3f} mW {macros[name] * 1e3:>8.3f} mW "
              f"{sum(sum(row.tool) for row in rows) * 1e3:>8.3f} mW")
    for name, left_out in runs.tool_leaves_bus_pins.items():
        print(f"idle_power: the layout tool charges no internal power to the macros' bus pins, {left_out * 1e3:.3f} mW "
              f"in the {name} run, which the figures above include")

    # both ratios against the same limit
    failed = []
    whole = {name: cells[name] + macros[name] for name in runs.runs}
    for label, power in (("standard cells", cells), ("whole block", whole)):
        if power["sustained"] <= 0:
            print(f"idle_power: no {label} power in the sustained run")
            failed.append(label)
            continue
        ratio = 100.0 * power["idle"] / power["sustained"]
        print(f"idle_power: {label}: idle {power['idle'] * 1e3:.3f} mW, sustained {power['sustained'] * 1e3:.3f} mW, "
              f"ratio {ratio:.1f}% (limit {RATIO_MAX_PCT:.0f}%)")
        if ratio > RATIO_MAX_PCT:
            failed.append(label)
    print(f"idle_power: FAIL ({', '.join(failed)})" if failed else "idle_power: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
