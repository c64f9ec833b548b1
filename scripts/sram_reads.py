#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests/netlist/sram_reads_tb.sv")
TOP = "sram_reads_tb"
MACROS = ("u_inbuf0", "u_inbuf1", "u_lvl_dct", "u_lvl_idtx", "u_lvl_wht", "u_rec_dct", "u_rec_idtx")


def simulate(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return "timeout"
    except OSError as error:
        return str(error)


def read_log(log_path):
    lines = [line.rstrip("\n") for line in open(log_path)]
    result = {"passed": "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines),
              "reads": None, "data": {}, "unknown": [line for line in lines if line.startswith("UNKNOWN ")]}
    for line in lines:
        match = re.match(r"SRAMREADS rec (\d+) (\d+) ec (\d+) (\d+)$", line)
        if match:
            result["reads"] = tuple(int(value) for value in match.groups())
        match = re.match(r"SRAMDATA (\d+) (\d+) (\d+)$", line)
        if match:
            result["data"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return result


def bench_run(design, plusargs):
    # the bench's own entry for a run, so that it keeps every plusarg that the design file gives it
    words = shlex.split(plusargs)
    for entry in design["bench"]["plusargs"]:
        if shlex.split(entry)[:len(words)] == words:
            return entry
    raise ValueError(f"the design file has no bench run that starts with {plusargs}")

def main():
    parser = argparse.ArgumentParser(description="testbench runs on a netlist whose SRAM read data is unknown "
                                                 "outside the cycle after a read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command for a netlist, before -f and --top")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one testbench run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--design", default="design.json", help="design file whose bench runs and clock period are used")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    bench_files = design["bench"]["files"]
    period = design["clocks"][0]["period_ns"]
    try:
        runs = [bench_run(design, plusargs) for plusargs in args.run]
    except ValueError as error:
        print(f"sram_reads: FAIL, {error}")
        return 1
    for path in [args.netlist, HARNESS] + args.models + [os.path.join(ROOT, path) for path in bench_files]:
        if not os.path.isfile(path):
            print(f"sram_reads: FAIL, {path} is missing")
            return 1

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(bench_files + [HARNESS] + [os.path.abspath(path) for path in [args.netlist] + args.models])
                     + "\n")

    def run(plusargs):
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
        log_path = os.path.abspath(os.path.join(args.work, f"{name}.log"))
        command = shlex.split(args.sim) + ["-f", file_list, "--top", TOP] + shlex.split(plusargs) \
            + [f"+period_ns={period}"]
        return plusargs, simulate(command, log_path, args.timeout), log_path

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, runs))

    print(f"sram_reads: {args.netlist}, {args.design}, clk {period} ns")
    failed = False
    read_data = [0] * len(MACROS)
    expired = [0] * len(MACROS)
    for plusargs, status, log_path in results:
        result = read_log(log_path)
        for line in result["unknown"]:
            print(f"sram_reads: {plusargs}: {line}")
        if result["reads"] is None or len(result["data"]) != len(MACROS):
            print(f"sram_reads: {plusargs}: FAIL, the run ended with status {status} and no summary, see {log_path}")
            failed = True
            continue
        rec_beats, rec_unknown, ec_beats, ec_unknown = result["reads"]
        print(f"sram_reads: {plusargs}: {rec_beats} reconstruction beats, {rec_unknown} unknown; "
              f"{ec_beats} level beats, {ec_unknown} unknown; testbench {'passed' if result['passed'] else 'failed'}")
        for index, (known, ended) in result["data"].items():
            read_data[index] += known
            expired[index] += ended
        if status != 0 or not result["passed"]:
            print(f"sram_reads: {plusargs}: FAIL, status {status}, see {log_path}")
            failed = True
        if rec_unknown or ec_unknown:
            print(f"sram_reads: {plusargs}: FAIL, unknown output beats")
            failed = True
        if rec_beats == 0 or ec_beats == 0:
            print(f"sram_reads: {plusargs}: FAIL, no beats on one of the output ports")
            failed = True

    # every macro must be read, and its model must have ended the data of some of those reads
    print(f"sram_reads: {'macro':<12} {'cycles with read data':>22} {'reads expired':>14}")
    for index, macro in enumerate(MACROS):
        print(f"sram_reads: {macro:<12} {read_data[index]:>22} {expired[index]:>14}")
        if read_data[index] == 0 or expired[index] == 0:
            print(f"sram_reads: FAIL, {macro} {'was never read' if read_data[index] == 0 else 'had no read expire'}")
            failed = True
    print(f"sram_reads: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
