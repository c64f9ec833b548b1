#!/usr/bin/env python3
import argparse
import functools
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

from power_runs import ROOT, PowerRunError, PowerRuns, add_arguments

SPLIT_SCRIPT = "scripts/power_split.tcl"
PARTS = ("sram", "clock_gate", "clock_buffer", "clock_other", "register", "other")
VECTORS = {"sustained": "tests/cases/workload.hex", "tables": "tests/cases/tables.hex"}
SIGNOFF_FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                   "combinational_power_mw", "pad_power_mw", "workload_ns")
GROUP_TOLERANCE = 1e-3
WRAP = 100


class ReportError(Exception):
    pass


@functools.cache
def digest(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(os.path.join(ROOT, path)), ROOT)


def split_parts(log_path):
    # cell count and internal, switching and leakage watts of each part, and SRAMs by master
    parts = {}
    masters = {}
    section = None
    done = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if line.startswith("power_split: "):
                section = line.strip()[len("power_split: "):]
                done = section == "done"
            elif section == "parts":
                if len(words) != 5 or words[0] not in PARTS:
                    raise ReportError(f"unreadable line in the split of {log_path}: {line.strip()!r}")
                parts[words[0]] = (int(words[1]), *[float(value) for value in words[2:5]])
            elif section == "masters":
                if len(words) != 2 or not words[1].isdigit():
                    raise ReportError(f"unreadable line in the split of {log_path}: {line.strip()!r}")
                masters[words[0]] = int(words[1])
    missing = [part for part in PARTS if part not in parts]
    if not done or missing:
        raise ReportError(f"the split in {log_path} is incomplete, missing {' '.join(missing) or 'its end'}")
    return parts, masters


def check_split(name, parts, groups):
    # the parts must add up to the layout tool's own groups, or a cell was counted twice or lost
    pairs = (("Macro", ("sram",)), ("Clock", ("clock_gate", "clock_buffer", "clock_other")),
             ("Sequential", ("register",)), ("Combinational", ("other",)))
    for group, members in pairs:
        total = sum(sum(parts[part][1:4]) for part in members)
        reference = groups[group][3]
        if abs(total - reference) > GROUP_TOLERANCE * max(abs(reference), 1e-6):
            raise ReportError(f"{name}: the parts {' '.join(members)} give {total * 1e3:.4f} mW, "
                              f"the group {group} {reference * 1e3:.4f} mW")
    if groups["Pad"][3] != 0.0:
        raise ReportError(f"{name}: {groups['Pad'][3] * 1e3:.4f} mW in pad cells, which the block has none of")
    for part in ("sram", "clock_buffer", "register", "other"):
        if parts[part][0] == 0:
            raise ReportError(f"{name}: no cell counted as {part}")


def signoff_settings(config_path, overrides):
    # power settings and files of the sign-off configuration and the files it includes, with the
    # entries of [vars] put in as the command does
    settings = {}
    files = {}
    variables = {}
    pending = [config_path]

    def expand(text):
        names = dict(os.environ, **variables, **overrides)
        return re.sub(r"\$(\w+)", lambda match: names.get(match.group(1), match.group(0)), text)

    while pending:
        path = expand(pending.pop(0))
        with open(os.path.join(ROOT, path), "rb") as handle:
            data = tomllib.load(handle)
        variables.update(data.get("vars", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
        settings.update(data.get("power", {}))
        files.update(data.get("files", {}))
    return settings, {key: expand(value) if isinstance(value, str) else value for key, value in files.items()}


def signoff_power(report_path, config_path, overrides, layout):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        settings, files = signoff_settings(config_path, overrides)
    except (OSError, ValueError) as error:
        raise ReportError(f"sign-off report or configuration unreadable: {error}")
    figures = report.get("figures", {})
    missing = [name for name in SIGNOFF_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"the sign-off report has no {', '.join(missing)}")
    check = report.get("checks", {}).get("power", {})
    total_text = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    match = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", total_text)
    if not match:
        raise ReportError(f"the sign-off report's power check has no readable total item: {total_text!r}")
    signed_def = files.get("def")
    signed_hash = report.get("inputs", {}).get(signed_def) if signed_def else None
    if signed_hash is None:
        raise ReportError("the sign-off report names no hash of the configuration's DEF")
    if signed_hash != digest(layout):
        raise ReportError(f"the sign-off report is of another layout (DEF sha256 {signed_hash[:12]}, "
                          f"here {digest(layout)[:12]})")
    return {"figures": figures, "status": check.get("status", "unknown"), "run": match.group(2),
            "mode": match.group(3), "corner": match.group(4), "macro_mw": settings.get("macro_mw", {}),
            "def_hash": signed_hash}


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def main():
    parser = argparse.ArgumentParser(description="power report of a routed layout at the typical corner")
    add_arguments(parser)
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--signoff-config", default="signoff/txd_1200.toml")
    parser.add_argument("--signoff-var", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of the configuration's [vars] as given to the sign-off run with -D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = PowerRuns(args, SPLIT_SCRIPT)
    try:
        for path in list(VECTORS.values()) + [SPLIT_SCRIPT, args.signoff_config]:
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise ReportError(f"{path} is missing")
        overrides = dict(item.split("=", 1) for item in args.signoff_var)
        signoff = signoff_power(args.signoff_report, args.signoff_config, overrides, args.layout)
        runs.prepare()
        runs.simulate()
        table = runs.analyze()
        splits = {}
        for name in runs.runs:
            parts, masters = split_parts(runs.power_logs[name])
            check_split(name, parts, table[name][0])
            splits[name] = (parts, masters)
    except PowerRunError as error:
        for failure in error.failures:
            print(f"power_report: {failure}")
        print("power_report: FAIL")
        return 1
    except (ReportError, OSError, ValueError) as error:
        print(f"power_report: {error}")
        print("power_report: FAIL")
        return 1

    period = runs.period
    layout = relative(args.layout)
    layout_tag = f"{os.path.basename(os.path.dirname(layout))} {digest(args.layout)[:12]}"
    activity = {}
    for name, (start, end) in runs.windows.items():
        cycles = (end - start) / period
        source = os.path.basename(VECTORS["sustained"]) if name == "sustained" else "no blocks"
        activity[name] = f"{runs.runs[name][0]} {start:.1f}-{end:.1f} ns {cycles:.0f} cycles {source}"
    width = max(len(text) for text in activity.values())

    lines = []
    lines.append("# generated by make views (scripts/power_report.py) from the routed layout and the testbench's "
                 "idle and workload runs, do not edit")
    lines.append("txd power at the typical corner")
    lines.append("")
    lines.append(f"layout      {layout} (sha256 {digest(args.layout)[:12]})")
    lines.append(f"netlist     {relative(args.netlist)} (sha256 {digest(args.netlist)[:12]})")
    if args.spef:
        lines.append(f"parasitics  {relative(args.spef)} (sha256 {digest(args.spef)[:12]}), extracted")
    else:
        lines.append("parasitics  estimated from placement")
    lines.append(f"corner      TT (0.70 V, 25 C), the kit's TT Liberty of the thresholds {' '.join(runs.vts)} and the "
                 f"SRAM Liberty, which is typical only")
    lines.append(f"mode        func (constraints/txd_func.sdc), clk at {period:g} ns")
    for name in ("sustained", "idle"):
        start, end = runs.windows[name]
        lines.append(f"activity    {name}: {runs.runs[name][0]}, window {start:.1f} to {end:.1f} ns "
                     f"({(end - start) / period:.0f} clk cycles), {table[name][1]:.1f}% of pins annotated")
    lines.append(f"vectors     sustained: blocks from {VECTORS['sustained']} (sha256 "
                 f"{digest(VECTORS['sustained'])[:12]}), rate tables from {VECTORS['tables']} (sha256 "
                 f"{digest(VECTORS['tables'])[:12]})")
    lines.append("            idle: rate tables as above, no block in the window")
    lines.append("")

    # power by part
    lines.append("power by part, mW")
    lines.append(f"{'run':<10} {'part':<22} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} "
                 f"{'total':>9}  {'corner':<6} {'activity':<{width}}  layout")
    cells_total = {}
    whole_total = {}
    for name in ("sustained", "idle"):
        parts, _ = splits[name]

        def row(label, count, internal, switching, leakage):
            count_text = f"{count:>6}" if count is not None else f"{'':>6}"
            return (f"{name:<10} {label:<22} {count_text} {milliwatts(internal)} {milliwatts(switching)} "
                    f"{milliwatts(leakage)} {milliwatts(internal + switching + leakage)}  {'TT':<6} "
                    f"{activity[name]:<{width}}  {layout_tag}")

        clock_parts = [parts[part] for part in ("clock_buffer", "clock_gate", "clock_other")]
        clock = [sum(values[index] for values in clock_parts) for index in range(4)]
        macros = runs.macros[name]
        sram = [len(macros), sum(macro.internal for macro in macros), sum(macro.switching for macro in macros),
                sum(macro.leakage for macro in macros)]
        register = parts["register"]
        other = parts["other"]
        lines.append(row("SRAMs", *sram))
        for macro in macros:
            lines.append(row(f"  {macro.name}", 1, macro.internal, macro.switching, macro.leakage))
        lines.append(row("clock network", *clock))
        buffer = parts["clock_buffer"]
        gate = parts["clock_gate"]
        lines.append(row("  clock tree buffers", buffer[0], buffer[1], 0.0, buffer[3]))
        lines.append(row("  clock gates", gate[0], gate[1], 0.0, gate[3]))
        if parts["clock_other"][0]:
            extra = parts["clock_other"]
            lines.append(row("  other clock cells", extra[0], extra[1], 0.0, extra[3]))
        lines.append(row("  clock nets", None, 0.0, clock[2], 0.0))
        lines.append(row("registers", *register))
        lines.append(row("other logic", *other))
        cells = [clock[index] + register[index] + other[index] for index in range(4)]
        lines.append(row("standard cells", *cells))
        lines.append(row("total", *[cells[index] + sram[index] for index in range(4)]))
        cells_total[name] = sum(cells[1:4])
        whole_total[name] = cells_total[name] + sum(sram[1:4])
    lines.append("")
    lines.append(f"Idle standard-cell power is {100.0 * cells_total['idle'] / cells_total['sustained']:.1f}% of the "
                 f"sustained figure ({cells_total['idle'] * 1e3:.3f} against {cells_total['sustained'] * 1e3:.3f} mW). "
                 f"With the SRAMs, the whole block's idle power is "
                 f"{100.0 * whole_total['idle'] / whole_total['sustained']:.1f}% of its sustained power "
                 f"({whole_total['idle'] * 1e3:.3f} against {whole_total['sustained'] * 1e3:.3f} mW).")
    lines.append("")

    # clock edges that reach each macro
    lines.append("SRAM clock pins, toggles in the window")
    lines.append(f"{'macro':<20} {'master':<16} {'sustained':>10} {'idle':>10}")
    toggles = {name: {macro.name: macro.clock_toggles for macro in runs.macros[name]} for name in runs.runs}
    for macro in runs.macros["sustained"]:
        lines.append(f"{macro.name:<20} {macro.master:<16} {toggles['sustained'][macro.name]:>10} "
                     f"{toggles['idle'].get(macro.name, 0):>10}")
    lines.append("")

    # method
    lines.append("Method")
    lines += textwrap.wrap(
        "Each run of the testbench is simulated on the routed netlist in four states with zero cell delays, "
        "with the kit's cell models and the project's SRAM models, and every net of the block is dumped over "
        "the window. The layout tool reads the DEF with the libraries above, the functional constraints and "
        "the parasitics, takes the activity of every pin from the dump and reports the power of each cell. "
        "The clock network is every cell whose output is a clock. Its switching power is that of the clock "
        "nets, whose load includes the clock pins of registers and SRAMs. The internal power at a register's "
        "clock pin counts under registers. The wire from each clock pin of the block to its first buffer is "
        "driven from outside and is not counted, and glitches are not counted.", WRAP)
    lines.append("")
    left_out = runs.tool_leaves_bus_pins.get("sustained", 0.0)
    used = {runs.macro_models[master] for master in runs.macro_masters.values()}
    cycle = " or ".join(sorted({f"{2 * model.energy[model.clocks[0]] * 1e12:.2f} pJ" for model in used}))
    bus = " or ".join(sorted({f"{model.energy[pin] * 1e12:.3f} pJ" for model in used for pin in model.energy
                              if model.widths[pin] > 1}))
    tool_note = "."
    if left_out:
        tool_note = (f", except that the tool charges nothing at the bus pins, which the Liberty gives {bus} a "
                     f"toggle ({left_out * 1e3:.3f} mW in the sustained window, included here).")
    lines += textwrap.wrap(
        "Each SRAM is counted from its Liberty: the energy of every toggle of its pins in the dump, and its "
        "leakage. The switching power of its output nets is the layout tool's. The SRAM figures rest on the "
        f"typical-only fakeram Liberty and are estimates. That Liberty charges {cycle} for each cycle at the "
        "clock pin whether or not the SRAM is read or written, so an SRAM draws power in every cycle in which "
        "its clock pin toggles. The layout tool's own figure for each SRAM agrees with the same count on the "
        "pins that the tool charges" + tool_note, WRAP)
    lines.append("")

    # sign-off's own figure
    figures = signoff["figures"]
    sustained_parts, masters = splits["sustained"]
    sustained_clock = sum(sum(sustained_parts[part][1:4]) for part in ("clock_buffer", "clock_gate", "clock_other"))
    ours = {"SRAMs": sum(macro.total for macro in runs.macros["sustained"]), "clock network": sustained_clock,
            "registers": sum(sustained_parts["register"][1:4]), "other logic": sum(sustained_parts["other"][1:4])}
    ours["total"] = sum(ours.values())
    theirs = {"SRAMs": ("macro_power_mw", figures["macro_power_mw"]),
              "clock network": ("clock_power_mw", figures["clock_power_mw"]),
              "registers": ("sequential_power_mw", figures["sequential_power_mw"]),
              "other logic": ("combinational_power_mw", figures["combinational_power_mw"]),
              "total": ("power_mw", figures["power_mw"])}
    lines.append("Sign-off's figure")
    lines += textwrap.wrap(
        f"Sign-off's power check ({signoff['status']}) gives power_mw = {figures['power_mw']:.3f} mW on the run "
        f"{signoff['run']}, mode {signoff['mode']}, corner {signoff['corner']}, averaged over the whole run "
        f"({figures['workload_ns']:.1f} ns, workload_ns), on the same layout (DEF sha256 "
        f"{signoff['def_hash'][:12]}). The figures in this section are read from the sign-off report and are "
        f"not computed here.", WRAP)
    lines.append(f"{'part':<16} {'this report, sustained':>24} {'sign-off':>10}  sign-off figure")
    for part, value in ours.items():
        figure, number = theirs[part]
        lines.append(f"{part:<16} {value * 1e3:>21.3f} mW {number:>7.3f} mW  {figure}")
    lines.append("")

    added = sum(count * float(signoff["macro_mw"].get(master, 0.0)) for master, count in sorted(masters.items()))
    added_parts = ", ".join(f"{float(signoff['macro_mw'].get(master, 0.0)):.1f} mW on each of {count} {master}"
                            for master, count in sorted(masters.items()))
    signoff_cells = figures["power_mw"] - figures["macro_power_mw"]
    lines.append("Differences in method")
    lines += textwrap.wrap(
        f"Sign-off adds the power.macro_mw of its configuration to every SRAM ({added_parts}), {added:.3f} mW "
        f"in all. Without that, its SRAM figure is {figures['macro_power_mw'] - added:.3f} mW against "
        f"{ours['SRAMs'] * 1e3:.3f} mW here, from the Liberty alone.", WRAP)
    lines.append("")
    lines += textwrap.wrap(
        f"Sign-off averages over the whole run from time 0, with reset, the rate-table set-up, the first blocks "
        f"and the drain, where this report takes the steady window only. Its standard-cell figure is "
        f"{signoff_cells:.3f} mW against {(ours['total'] - ours['SRAMs']) * 1e3:.3f} mW here.", WRAP)
    lines.append("")
    lines += textwrap.wrap(
        "Sign-off takes its activity from a two-state simulation of its own that counts the toggles of each "
        "pin, and its parasitics from its own extraction at TT. This report reads a four-state dump and the "
        "SPEF of the final stage, one set for all corners.", WRAP)

    out = os.path.join(ROOT, args.out)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".new", out)
    print(f"power_report: sustained {ours['total'] * 1e3:.3f} mW, standard cells "
          f"{cells_total['sustained'] * 1e3:.3f} mW, idle standard cells {cells_total['idle'] * 1e3:.3f} mW, "
          f"idle whole block {whole_total['idle'] * 1e3:.3f} mW; "
          f"sign-off's power_mw {figures['power_mw']:.3f} mW")
    print(f"power_report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
