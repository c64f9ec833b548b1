#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests/netlist/reset_xcheck_tb.sv")
TOP = "reset_xcheck_tb"


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of a netlist through both resets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command for a netlist, before -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist, HARNESS] + args.models:
        if not os.path.isfile(path):
            print(f"reset_xcheck: FAIL, {path} is missing")
            return 1

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([HARNESS, args.netlist] + args.models) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", TOP]
    log_path = os.path.join(args.work, "xcheck.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = str(error)

    summary = None
    unknown_cycles = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"UNKNOWN (\S+) (\d+)$", line)
            if match:
                unknown_cycles.setdefault(match.group(1), []).append(int(match.group(2)))
            match = re.match(r"XCHECK (\d+) cycles, (\d+) unknown, (\d+) unknown during the reset", line)
            if match:
                summary = tuple(int(value) for value in match.groups())

    print(f"reset_xcheck: {args.netlist}")
    for name, cycles in unknown_cycles.items():
        print(f"reset_xcheck: {name} unknown in {len(cycles)} cycles, from cycle {cycles[0]} after release")
    if status != 0 or summary is None:
        print(f"reset_xcheck: FAIL, simulation ended with status {status} and no summary, see {log_path}")
        return 1
    cycles, unknown, unknown_in_reset = summary
    print(f"reset_xcheck: {unknown_in_reset} unknown control output samples while the pins were low")
    print(f"reset_xcheck: {unknown} unknown control output samples in {cycles} clk cycles after release")

    # a run with no unknown anywhere did not start from an unknown state, so it proves nothing
    failed = unknown > 0 or cycles == 0 or unknown_in_reset == 0
    if unknown_in_reset == 0:
        print("reset_xcheck: no output was unknown at the start, so the run did not start from X")
    print(f"reset_xcheck: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
