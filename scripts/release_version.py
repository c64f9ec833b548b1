#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

STATEMENT = re.compile(r"The present release is (\d+)\.(\d+), with version byte 0x([0-9A-Fa-f]{2})\.")
RTL_VERSION = re.compile(r"localparam\s+logic\s*\[7:0\]\s*VERSION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;")
PLUSARG = re.compile(r"\+version=([0-9A-Fa-f]+)\b")
WORKLOAD = re.compile(r"(?:^|,)version=([0-9A-Fa-f]+)(?:,|$)")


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


def release_name(byte):
    return "%d.%d" % (byte >> 4, byte & 15)


def main():
    parser = argparse.ArgumentParser(description="the release and version byte that the Integration notes name, against the build's")
    parser.add_argument("--chapter", required=True)
    parser.add_argument("--rtl", required=True, help="RTL file that holds the VERSION parameter")
    parser.add_argument("--design", action="append", required=True, help="design file whose bench runs give +version")
    parser.add_argument("--config", action="append", required=True, help="sign-off configuration whose power workload gives version")
    args = parser.parse_args()

    try:
        release, byte = chapter_release(args.chapter)
        version = rtl_version(args.rtl)
        designs = {path: design_versions(path) for path in args.design}
        configs = {path: workload_version(path) for path in args.config}
    except (Unread, OSError, ValueError, tomllib.TOMLDecodeError) as error:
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

    for line in mismatches:
        print("release_version: mismatch, %s" % line)
    if mismatches:
        print("release_version: FAIL, %d mismatches" % len(mismatches))
        return 1
    print("release_version: pass, release %s with version byte 0x%02x" % (release, version))
    return 0


if __name__ == "__main__":
    sys.exit(main())
