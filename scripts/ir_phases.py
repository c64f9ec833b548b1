#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
ORIENTATIONS = {"r0": "R0", "mx": "MX", "my": "MY", "r180": "R180"}
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


class Missing(Exception):
    pass


def describe(variant):
    words = variant.split("_")
    if words[0] not in ORIENTATIONS:
        raise Missing("%s: unknown orientation %s" % (variant, words[0]))
    phase = "VDD"
    offsets = []
    for word in words[1:]:
        if word == "vss":
            phase = "VSS"
        elif re.fullmatch(r"[xy]\d+(\.\d+)?", word):
            offsets.append("+%s %s" % (word[1:], word[0]))
        else:
            raise Missing("%s: unknown part %s" % (variant, word))
    return " ".join(["%s, %s at (25, 25)" % (ORIENTATIONS[words[0]], phase)] + offsets)


def feed_counts(path):
    if not os.path.isfile(path):
        raise Missing("no feed file %s" % path)
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    counts = {net: len(sources.get(net, [])) for net in NETS}
    for net, count in counts.items():
        if count == 0:
            raise Missing("%s has no %s feed points" % (path, net))
    return counts


def pin_voltages(path):
    if not os.path.isfile(path):
        raise Missing("no %s" % path)
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                pins.append((float(row["Voltage"]), row["Instance"], float(row["X location"]), float(row["Y location"])))
            except (KeyError, TypeError, ValueError):
                raise Missing("%s: unreadable row %s" % (path, row))
    if not pins:
        raise Missing("%s holds no pins" % path)
    return pins


def read_run(folder, config, layout, counts):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Missing("no %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    name = os.path.splitext(os.path.basename(config))[0]
    if report.get("name") != name:
        raise Missing("%s: a run of %s, not of %s" % (path, report.get("name"), name))
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        raise Missing("%s: the ir check did not run to an end (%s)" % (path, ir.get("status") if isinstance(ir, dict) else "absent"))

    layout_def = os.path.join(layout, "final", "txd.def")
    if layout_def not in report.get("inputs", {}):
        raise Missing("%s: the run did not read %s" % (path, layout_def))

    notes = " ".join(ir.get("notes", []))
    for net in NETS:
        if not re.search(r"\b%s at the %d points of power.sources" % (net, counts[net]), notes):
            raise Missing("%s: %s was not fed at the %d points of the feed file (%s)" % (path, net, counts[net], notes))

    items = {item.get("name"): item for item in ir.get("items", [])}
    result = {}
    for net in NETS:
        item = items.get("drop/%s" % net)
        if item is None:
            raise Missing("%s: no drop/%s item" % (path, net))
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Missing("%s: unread drop/%s text: %s" % (path, net, item.get("text")))
        percent, limit, millivolts, instance, x, y = match.groups()
        pins = pin_voltages(os.path.join(folder, "ir", "%s.voltage.csv" % net))
        # the worst VDD pin has the lowest voltage, the worst VSS pin the highest; pins on one
        # node tie, so the report's pin need only be one of the worst
        worst = min(pin[0] for pin in pins) if net == "VDD" else max(pin[0] for pin in pins)
        named = [pin for pin in pins if pin[1] == instance and abs(pin[2] - float(x)) <= 0.001
                 and abs(pin[3] - float(y)) <= 0.001]
        if not named:
            raise Missing("%s: the report's worst %s pin %s (%s, %s) is not in the voltage file" % (path, net, instance, x, y))
        if abs(named[0][0] - worst) > 1e-6:
            raise Missing("%s: the report's worst %s pin %s is at %.6f V, the voltage file's worst at %.6f V"
                          % (path, net, instance, named[0][0], worst))
        result[net] = {"percent": float(percent), "limit": float(limit), "millivolts": float(millivolts),
                       "place": "%s (%s, %s)" % (instance, x, y), "status": item.get("status")}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the runs")
    parser.add_argument("--runs", required=True, help="folder holding VARIANT.toml and the run folder VARIANT of each run")
    parser.add_argument("--layout", required=True, help="build folder of the layout the runs judged")
    parser.add_argument("--limit", type=float, default=3.0, help="limit of record, drop in %% of the supply on each rail")
    parser.add_argument("--bar", type=float, required=True, help="drop in %% that no allowed placement may exceed")
    parser.add_argument("--required", default="", help="placements that must be within the bar, separated by spaces")
    parser.add_argument("--excluded", default="", help="placements that are not allowed, separated by spaces")
    parser.add_argument("--rule", action="store_true",
                        help="this configuration's drop decides the placements: every placement run is required or "
                             "excluded, each required one within the bar and each excluded one over it")
    parser.add_argument("--out", required=True)
    parser.add_argument("variants", nargs="+")
    args = parser.parse_args()
    required = args.required.split()
    excluded = args.excluded.split()

    if os.path.exists(args.out):
        os.remove(args.out)
    if args.bar > args.limit:
        print("ir_phases: FAIL, the bar of %g %% is over the limit of record of %g %%" % (args.bar, args.limit))
        return 2
    rows = []
    missing = []
    for variant in excluded:
        if variant not in args.variants:
            missing.append("%s: excluded but not run, so the excluded list cannot be compared" % variant)
    for variant in required if args.rule else []:
        if variant not in args.variants:
            missing.append("%s: required but not run" % variant)
    for variant in args.variants:
        try:
            text = describe(variant)
            counts = feed_counts(os.path.join(args.runs, variant + ".toml"))
            drops = read_run(os.path.join(args.runs, variant), args.config, args.layout, counts)
            rows.append((variant, text, counts, drops))
        except (Missing, OSError, ValueError) as error:
            missing.append("%s: %s" % (variant, error))

    header = ("variant", "placement", "feeds VDD/VSS", "VDD %", "VDD mV", "VDD worst pin", "VSS %", "VSS mV", "VSS worst pin",
              "list")
    table = [header]
    for variant, text, counts, drops in rows:
        table.append((variant, text, "%d/%d" % (counts["VDD"], counts["VSS"]),
                      "%.3f" % drops["VDD"]["percent"], "%.1f" % drops["VDD"]["millivolts"], drops["VDD"]["place"],
                      "%.3f" % drops["VSS"]["percent"], "%.1f" % drops["VSS"]["millivolts"], drops["VSS"]["place"],
                      "excluded" if variant in excluded else "required" if variant in required else "allowed"))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    # an allowed placement fails over the bar; the limit of record binds as well where the
    # report's own limit is tighter than the bar
    failures = ["both required and excluded: %s" % variant for variant in required if variant in excluded]
    over_bar = []
    for variant, text, counts, drops in rows:
        worst = max(drops[net]["percent"] for net in NETS)
        if worst > args.bar:
            over_bar.append(variant)
        if variant in excluded:
            continue
        for net in NETS:
            bar = min(args.bar, args.limit, drops[net]["limit"])
            if drops[net]["percent"] > bar:
                failures.append("%s but over the bar: %s %s %.3f %% (bar %g %%)"
                                % ("required" if variant in required else "allowed", variant, net, drops[net]["percent"], bar))
    if args.rule:
        for variant, text, counts, drops in rows:
            if variant not in required and variant not in excluded:
                failures.append("neither required nor excluded: %s" % variant)
            if variant in excluded and variant not in over_bar:
                failures.append("excluded but within the bar: %s" % variant)

    allowed = [row for row in rows if row[0] not in excluded]
    with open(args.out, "w") as out:
        out.write("static drop of %s/final/txd.def at each placement, sign-off's ir check of %s\n"
                  % (args.layout, args.config))
        out.write("bar %g %% at the allowed placements, limit of record %g %%, %d required, excluded: %s\n\n"
                  % (args.bar, args.limit, len(required), " ".join(excluded) or "none"))
        for row in table:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write("\n")
        for label, subset, bound in (("worst allowed", allowed, args.bar), ("worst", rows, args.limit)):
            if not subset:
                continue
            percent, variant, net, drop = max(((drops[net]["percent"], variant, net, drops[net])
                                               for variant, text, counts, drops in subset for net in NETS),
                                              key=lambda entry: entry[0])
            bound = min(bound, drop["limit"])
            out.write("%s: %s %s %.3f %% at %s, %.3f points %s %g %%\n"
                      % (label, variant, net, percent, drop["place"], abs(bound - percent),
                         "over" if percent > bound else "under", bound))
        out.write("over the bar of %g %%: %s\n" % (args.bar, " ".join(over_bar) or "none"))
        if args.rule:
            late = [variant for variant in over_bar if variant in required]
            out.write("required over the bar: %s\n" % (" ".join(late) or "none"))
        for line in missing:
            out.write("no figures: %s\n" % line)
        for line in failures:
            out.write("%s\n" % line)
    with open(args.out) as written:
        sys.stdout.write(written.read())
    if missing or failures:
        print("ir_phases: FAIL, %d placements without figures, %d failures against the bar and the lists"
              % (len(missing), len(failures)))
        return 2 if missing else 1
    print("ir_phases: PASS, %d runs, %d allowed within %g %%%s"
          % (len(rows), len(allowed), args.bar,
             ", the %d required among them, each excluded one over the bar" % len(required) if args.rule else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
