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
REPORTED = 3

# the scoreboard's line for each planted output, after "ERROR cycle N: "
PLANT_LINES = {
    "rec_data": "record 0 row 0: reconstruction ebebebeX, expected ebebebeb (type 1)",
    "ec_data": "record 0 row 0: levels 000000000000000X, expected 0000000000000000 (type 1)",
    "axi_rdata": "register 010 reads 000000aX, expected 000000a9 under mask ffffffff",
}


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


# a plant counts as caught only when its run ends with exactly the one scoreboard error that
# names the planted output; a time-out, a crash or any other error is a failure of the check
def judge_plant(plant, status, log_path):
    lines = [line.rstrip("\n") for line in open(log_path)] if os.path.isfile(log_path) else []
    scoreboard = [re.sub(r"^ERROR cycle \d+: ", "", line) for line in lines if re.match(r"ERROR cycle \d+: ", line)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    problems = []
    if not isinstance(status, int) or status == 0:
        problems.append(f"the simulator ended with status {status}")
    if not any(line.startswith(f"plant: {plant}[0] unknown from ") for line in lines):
        problems.append("the plant was not applied")
    if len(verdicts) != 1 or not re.fullmatch(r"BENCH FAIL: 1 errors in \S+", verdicts[0]):
        problems.append(f"verdict {verdicts or 'missing'}, expected one BENCH FAIL with 1 error")
    if scoreboard != [PLANT_LINES[plant]]:
        problems.append(f"scoreboard errors {scoreboard[:REPORTED]}, expected ['{PLANT_LINES[plant]}']")
    return not problems, problems


def main():
    parser = argparse.ArgumentParser(description="the testbench's runs on the RTL in the four-state simulator")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command, before -f and --top")
    parser.add_argument("--work", required=True)
    plants = parser.add_mutually_exclusive_group()
    plants.add_argument("--plant", choices=PLANT_LINES, help="output whose bit 0 is forced unknown in the workload run")
    plants.add_argument("--plants", action="store_true",
                        help="the workload run clean and with each plant, each plant failing with its line")
    parser.add_argument("--bench", action="append", help="testbench files in place of those of the design file")
    parser.add_argument("--design", default="design.json",
                        help="design file of the configuration, whose bench runs and clk period are taken")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design_path = os.path.join(ROOT, args.design)
    if not os.path.isfile(design_path):
        print(f"four_state: FAIL, {design_path} is missing")
        return 1
    with open(design_path) as handle:
        design = json.load(handle)
    print(f"four_state: {args.design}, clk period {design['clocks'][0]['period_ns']} ns")
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    bench_files = args.bench or [os.path.join(ROOT, path) for path in bench["files"]]
    sources = [os.path.join(ROOT, path) for path in design["files"]] + args.models + bench_files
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
    if args.plants:
        runs = [runs[0]] + [f"{runs[0]} +plant_unknown={plant}" for plant in PLANT_LINES]

    def run(plusargs):
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
        log_path = os.path.abspath(os.path.join(args.work, f"{name}.log"))
        command = shlex.split(args.sim) + ["-f", file_list, "--top", bench["top"]] + shlex.split(plusargs) \
            + [f"+period_ns={period}"]
        return plusargs, log_path, simulate(command, log_path, args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, runs))

    if args.plants:
        return report_plants(results)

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


def report_plants(results):
    failed = 0
    plusargs, log_path, status = results[0]
    passed, errors = judge(status, log_path)
    if passed:
        print(f"unknown_plants: clean {plusargs}: pass")
    else:
        failed += 1
        print(f"unknown_plants: clean {plusargs}: FAIL, status {status}, see {log_path}")
        for line in errors[:REPORTED]:
            print(f"unknown_plants: clean: {line}")
    for (plusargs, log_path, status), plant in zip(results[1:], PLANT_LINES):
        caught, problems = judge_plant(plant, status, log_path)
        if caught:
            print(f"unknown_plants: {plant}: failed as expected, {PLANT_LINES[plant]}")
            continue
        failed += 1
        print(f"unknown_plants: {plant}: FAIL, not the expected failure, see {log_path}")
        for line in problems:
            print(f"unknown_plants: {plant}: {line}")
    if failed:
        print(f"unknown_plants: FAIL, {failed} of {len(results)} runs not as expected")
        return 1
    print(f"unknown_plants: pass, clean run passed and {len(PLANT_LINES)} of {len(PLANT_LINES)} plants failed with their lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
