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
PLANTS = ("rec_data", "ec_data", "axi_rdata")
REPORTED = 3


def simulate(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return "timeout"
    except OSError as error:
        return str(error)


def judge(status, log_path):
    lines = [line.rstrip("\n") for line in open(log_path)] if os.path.isfile(log_path) else []
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    passed = status == 0 and verdicts == ["BENCH PASS"] and not errors
    if not verdicts:
        errors.append(f"no BENCH line, the simulator ended with status {status}")
    return passed, errors + [line for line in verdicts if line != "BENCH PASS"]


def main():
    parser = argparse.ArgumentParser(description="the testbench's runs on the RTL in the four-state simulator")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command, before -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=PLANTS, help="output whose bit 0 is forced unknown in the workload run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    sources = [os.path.join(ROOT, path) for path in design["files"]] + args.models \
        + [os.path.join(ROOT, path) for path in bench["files"]]
    for path in sources:
        if not os.path.isfile(path):
            print(f"four_state: FAIL, {path} is missing")
            return 1

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.abspath(os.path.join(args.work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    runs = bench["plusargs"]
    if args.plant:
        runs = [f"{runs[0]} +plant_unknown={args.plant}"]

    def run(plusargs):
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
        log_path = os.path.abspath(os.path.join(args.work, f"{name}.log"))
        command = shlex.split(args.sim) + ["-f", file_list, "--top", bench["top"]] + shlex.split(plusargs) \
            + [f"+period_ns={period}"]
        return plusargs, log_path, simulate(command, log_path, args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, runs))

    failed = 0
    for plusargs, log_path, status in results:
        passed, errors = judge(status, log_path)
        if passed:
            print(f"four_state: {plusargs}: pass")
            continue
        failed += 1
        print(f"four_state: {plusargs}: FAIL, status {status}, see {log_path}")
        for line in errors[:REPORTED]:
            print(f"four_state: {plusargs}: {line}")
    if failed:
        print(f"four_state: FAIL, {failed} of {len(results)} runs failed")
        return 1
    print(f"four_state: pass, {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
