#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

STATEMENT = re.compile(r"The present release is (\d+)\.(\d+), with version byte 0x([0-9A-Fa-f]{2})\.")
RTL_VERSION = re.compile(r"localparam\s+logic\s*\[7:0\]\s*VERSION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;")
PLUSARG = re.compile(r"\+version=([0-9A-Fa-f]+)\b")
WORKLOAD = re.compile(r"(?:^|,)version=([0-9A-Fa-f]+)(?:,|$)")
CHAPTER_DIE = re.compile(r"^die +(\d+\.\d+) x (\d+\.\d+) um, ([\d,]+) um2", re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
DEF_UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
DEF_POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIGNOFF_INSERTION = "Sign-off's mean register arrival at SS, with the constraints' driver on each clock pin, is"
SIGNOFF_INSERTION_FIGURES = re.compile(re.escape(SIGNOFF_INSERTION) + r" (\d+\.\d) ps on clk and (\d+\.\d) ps on axi_clk\b")
ROUTED_INSERTION = "At SS after routing it is"
ROUTED_INSERTION_FIGURE = re.compile(re.escape(ROUTED_INSERTION) + r" (\d+\.\d) ps\b")
ROUTE_LOG_INSERTION = re.compile(r"^route: clk slow registers \d+ mean (\d+\.\d) ps", re.M)

# The chapters round the die to 1 nm and the area to 1 um2, and every insertion to 0.1 ps.
DIE_ROUNDING = 0.0005
AREA_ROUNDING = 0.5
INSERTION_ROUNDING = 0.05


class Unread(Exception):
    pass


def chapter_release(path):
    with open(path) as handle:
        text = " ".join(handle.read().split())
    found = STATEMENT.findall(text)
    stated = text.count("The present release is")
    if len(found) != 1 or stated != 1:
        raise Unread("%s: %d statements of the form 'The present release is M.S, with version byte 0xHH.' "
                     "and %d sentences that begin 'The present release is', expected one of each" % (path, len(found), stated))
    major, minor, byte = found[0]
    return "%s.%s" % (major, minor), int(byte, 16)


def rtl_version(path):
    with open(path) as handle:
        found = RTL_VERSION.findall(handle.read())
    if len(found) != 1:
        raise Unread("%s: %d VERSION parameters, expected one" % (path, len(found)))
    return int(found[0], 16)


def design_versions(path):
    with open(path) as handle:
        runs = json.load(handle).get("bench", {}).get("plusargs", [])
    if not runs:
        raise Unread("%s: no bench runs" % path)
    versions = []
    for run in runs:
        found = PLUSARG.findall(run)
        if len(found) != 1:
            raise Unread("%s: bench run '%s' gives %d version plusargs, expected one" % (path, run, len(found)))
        versions.append(int(found[0], 16))
    return versions


def workload_version(path):
    with open(path, "rb") as handle:
        workload = tomllib.load(handle).get("power", {}).get("workload")
    found = WORKLOAD.findall(workload or "")
    if len(found) != 1:
        raise Unread("%s: power workload '%s' gives %d versions, expected one" % (path, workload, len(found)))
    return int(found[0], 16)


def read_text(path):
    with open(path) as handle:
        return handle.read()


def one_sentence(path, text, start, pattern, form):
    text = " ".join(text.split())
    found = pattern.findall(text)
    stated = text.count(start)
    if len(found) != 1 or stated != 1:
        raise Unread("%s: %d sentences of the form '%s' and %d that begin '%s', expected one of each"
                     % (path, len(found), form, stated, start))
    return found[0]


def chapter_die(path):
    found = CHAPTER_DIE.findall(read_text(path))
    if len(found) != 1:
        raise Unread("%s: %d table rows 'die  W x H um, A um2', expected one" % (path, len(found)))
    width, height, area = found[0]
    return float(width), float(height), int(area.replace(",", ""))


def lef_size(path):
    found = LEF_SIZE.findall(read_text(path))
    if len(found) != 1:
        raise Unread("%s: %d SIZE statements, expected one" % (path, len(found)))
    return float(found[0][0]), float(found[0][1])


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = DEF_UNITS.match(line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in DEF_POINT.findall(line)]
                break
            if line.startswith("COMPONENTS"):
                raise Unread("%s: no DIEAREA before the components" % path)
        else:
            raise Unread("%s: no DIEAREA" % path)
    if not units or len(points) < 2:
        raise Unread("%s: DIEAREA without units or corners" % path)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off lists the checksum of every input in its report, so a report of another layout is caught
# by the checksums rather than by file times. A stepping's report also lists its base's DEF, for
# [frozen], but only the judged layout's GDS.
def signoff_insertion(path, layout_files):
    with open(path) as handle:
        report = json.load(handle)
    for layout_file in layout_files:
        name = os.path.relpath(layout_file)
        listed = report.get("inputs", {}).get(name)
        if listed is None:
            raise Unread("%s lists no %s among its inputs, so it is of another layout" % (path, name))
        if listed != sha256(layout_file):
            raise Unread("%s is of another layout: its %s has sha256 %s..., the file %s..."
                         % (path, name, listed[:12], sha256(layout_file)[:12]))
    figures = report.get("figures", {})
    arrivals = []
    for clock in ("clk", "axi_clk"):
        name = "clock_arrival_%s_func_SS_ns" % clock
        if not isinstance(figures.get(name), (int, float)):
            raise Unread("%s: no figure %s" % (path, name))
        arrivals.append(figures[name] * 1000.0)
    return arrivals


def route_insertion(path):
    found = ROUTE_LOG_INSERTION.findall(read_text(path))
    if len(found) != 1:
        raise Unread("%s: %d lines 'route: clk slow registers N mean X ps', expected one" % (path, len(found)))
    return float(found[0])


def release_name(byte):
    return "%d.%d" % (byte >> 4, byte & 15)


def main():
    parser = argparse.ArgumentParser(description="the release and version byte of the Integration notes, the die of the "
                                     "Floorplan chapter and the insertion of the Clock tree chapter, against the build")
    parser.add_argument("--chapter", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file that holds the VERSION parameter")
    parser.add_argument("--design", action="append", required=True, help="design file whose bench runs give +version")
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration whose power workload gives version")
    parser.add_argument("--floorplan", required=True, help="Floorplan chapter, whose table gives the die")
    parser.add_argument("--lef", required=True, help="the build's abstract view")
    parser.add_argument("--def", dest="def_path", required=True, help="the build's final DEF")
    parser.add_argument("--gds", required=True, help="the build's final GDS")
    parser.add_argument("--clock-tree", required=True, help="Clock tree chapter, which gives the insertion")
    parser.add_argument("--signoff-report", required=True, help="report.json of the grade's whole sign-off")
    parser.add_argument("--route-log", required=True, help="the routing stage's log")
    args = parser.parse_args()

    try:
        release, byte = chapter_release(args.chapter)
        version = rtl_version(args.rtl)
        designs = {path: design_versions(path) for path in args.design}
        configs = {path: workload_version(path) for path in args.config}
        die = chapter_die(args.floorplan)
        lef = lef_size(args.lef)
        placed = def_die(args.def_path)
        clock_text = read_text(args.clock_tree)
        stated = [float(value) for value in one_sentence(args.clock_tree, clock_text, SIGNOFF_INSERTION, SIGNOFF_INSERTION_FIGURES,
                                                         SIGNOFF_INSERTION + " X ps on clk and Y ps on axi_clk")]
        routed = float(one_sentence(args.clock_tree, clock_text, ROUTED_INSERTION, ROUTED_INSERTION_FIGURE,
                                    ROUTED_INSERTION + " X ps"))
        signed = signoff_insertion(args.signoff_report, (args.def_path, args.gds))
        logged = route_insertion(args.route_log)
    except (Unread, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print("release_version: FAIL, %s" % error)
        return 2

    print("release_version: %s names release %s with version byte 0x%02x" % (args.chapter, release, byte))
    print("release_version: %s sets VERSION 0x%02x, release %s" % (args.rtl, version, release_name(version)))
    mismatches = []
    if release != release_name(version):
        mismatches.append("%s names release %s, the RTL's VERSION is release %s" % (args.chapter, release, release_name(version)))
    if byte != version:
        mismatches.append("%s names version byte 0x%02x, the RTL's VERSION is 0x%02x" % (args.chapter, byte, version))
    for path, versions in designs.items():
        others = sorted(set(versions) - {version})
        print("release_version: %s runs the bench with version %s in %d runs"
              % (path, ", ".join("0x%02x" % value for value in sorted(set(versions))), len(versions)))
        if others:
            mismatches.append("%s runs the bench with version %s, not 0x%02x"
                              % (path, ", ".join("0x%02x" % value for value in others), version))
    for path, value in configs.items():
        print("release_version: %s takes the power workload with version 0x%02x" % (path, value))
        if value != version:
            mismatches.append("%s takes the power workload with version 0x%02x, not 0x%02x" % (path, value, version))

    width, height, area = die
    print("release_version: %s gives a die of %.3f x %.3f um, %s um2" % (args.floorplan, width, height, format(area, ",")))
    for path, (built_width, built_height) in ((args.lef, lef), (args.def_path, placed)):
        print("release_version: %s gives %.3f x %.3f um" % (path, built_width, built_height))
        if abs(width - built_width) > DIE_ROUNDING or abs(height - built_height) > DIE_ROUNDING:
            mismatches.append("%s gives a die of %.3f x %.3f um, %s %.3f x %.3f um"
                              % (args.floorplan, width, height, path, built_width, built_height))
    if abs(area - lef[0] * lef[1]) > AREA_ROUNDING:
        mismatches.append("%s gives %s um2, %s %.1f um2" % (args.floorplan, format(area, ","), args.lef, lef[0] * lef[1]))

    print("release_version: %s gives sign-off's mean register arrival at SS as %.1f ps on clk and %.1f ps on axi_clk"
          % (args.clock_tree, stated[0], stated[1]))
    print("release_version: %s gives %.2f ps on clk and %.2f ps on axi_clk (func, SS)" % (args.signoff_report, signed[0], signed[1]))
    for clock, chapter_figure, report_figure in zip(("clk", "axi_clk"), stated, signed):
        if abs(chapter_figure - report_figure) > INSERTION_ROUNDING:
            mismatches.append("%s gives an insertion of %.1f ps on %s, sign-off's report %.2f ps"
                              % (args.clock_tree, chapter_figure, clock, report_figure))
    print("release_version: %s gives %.1f ps after routing, %s %.1f ps" % (args.clock_tree, routed, args.route_log, logged))
    if abs(routed - logged) > INSERTION_ROUNDING:
        mismatches.append("%s gives an insertion of %.1f ps after routing, the routing log %.1f ps" % (args.clock_tree, routed, logged))

    for line in mismatches:
        print("release_version: mismatch, %s" % line)
    if mismatches:
        print("release_version: FAIL, %d mismatches" % len(mismatches))
        return 1
    print("release_version: pass, release %s with version byte 0x%02x, die %.3f x %.3f um, insertion %.1f ps at SS"
          % (release, version, width, height, stated[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
