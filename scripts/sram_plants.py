#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPERS = {
    "u_inbuf0": "txd_sram_256x64", "u_inbuf1": "txd_sram_256x64", "u_lvl_dct": "txd_sram_256x64",
    "u_lvl_idtx": "txd_sram_256x64", "u_lvl_wht": "txd_sram_256x64", "u_rec_dct": "txd_sram_256x32",
    "u_rec_idtx": "txd_sram_256x32",
}
KINDS = {
    "early_close": "read data used after an edge that the clock gate held back",
    "late_use": "read data used after an edge that was not a read",
}

# each plant is a text edit of one wrapper, switched on for one instance by a parameter: the gate
# closing early holds back a read that directly follows another access, and the late use takes
# the read data one cycle after the edge at which the user takes it
GATE_LINE = "  assign gate_enable = ce;\n"
EARLY_CLOSE = """  logic plant_access;

  always_ff @(posedge clk) begin
    plant_access <= ce;
  end

  assign gate_enable = ce && !(PLANT && plant_access && !we);
"""
USE_CHECKS = "rdata_used |->"
LATE_USE = """  logic plant_used;

  always_ff @(posedge clk) begin
    plant_used <= rdata_used;
  end

"""


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise ValueError(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def plant(rtl_dir, instance, kind):
    module = WRAPPERS[instance]
    wrapper_path = os.path.join(rtl_dir, module + ".sv")
    text = open(wrapper_path).read()
    text = replace_once(text, f"module {module} (", f"module {module} #(\n  parameter bit PLANT = 1'b0\n) (", module)
    if kind == "early_close":
        text = replace_once(text, GATE_LINE, EARLY_CLOSE, module)
    else:
        if text.count(USE_CHECKS) != 2:
            raise ValueError(f"{module}: expected two read-use checks")
        text = text.replace(USE_CHECKS, "(PLANT ? plant_used : rdata_used) |->")
        text = replace_once(text, "  // read data use, on the ungated clock\n",
                            LATE_USE + "  // read data use, on the ungated clock\n", module)
    open(wrapper_path, "w").write(text)
    top_path = os.path.join(rtl_dir, "txd.sv")
    text = open(top_path).read()
    text = replace_once(text, f"  {module} {instance} (", f"  {module} #(.PLANT(1'b1)) {instance} (", "txd")
    open(top_path, "w").write(text)


def run_bench(name, sources, args):
    work = os.path.join(args.work, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", args.top] + shlex.split(args.run)
    log_path = os.path.join(work, "bench.log")
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return code, open(log_path).read()


def bench_run(design, plusargs):
    # the bench's own entry for a run, so that it keeps every plusarg that the design file gives it
    words = shlex.split(plusargs)
    for entry in design["bench"]["plusargs"]:
        if shlex.split(entry)[:len(words)] == words:
            return entry
    raise ValueError(f"the design file has no bench run that starts with {plusargs}")

def main():
    parser = argparse.ArgumentParser(description="SRAM read checks of the wrappers against planted faults")
    parser.add_argument("--sim", required=True, help="simulator command, before -f and --top")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the testbench run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design file whose sources and bench runs are used")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    args.top = design["bench"]["top"]
    try:
        args.run = bench_run(design, args.run)
    except ValueError as error:
        print(f"sram_plants: FAIL, {error}")
        return 1
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    for path in args.models + bench_files:
        if not os.path.isfile(path):
            print(f"sram_plants: FAIL, {path} is missing")
            return 1

    jobs = {"clean": None}
    for instance in WRAPPERS:
        for kind in KINDS:
            jobs[f"{kind}.{instance}"] = (instance, kind)
    sources_of = {}
    for name, job in jobs.items():
        rtl_dir = os.path.join(args.work, name, "rtl")
        shutil.rmtree(rtl_dir, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
        if job:
            plant(rtl_dir, *job)
        sources_of[name] = [os.path.join(rtl_dir, os.path.basename(path)) for path in design["files"]] \
            + args.models + bench_files

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_bench, name + "/sim", sources_of[name], args) for name in jobs}
        results = {name: future.result() for name, future in futures.items()}

    lines = [f"# generated by scripts/sram_plants.py from {args.design}, testbench run {args.run}"]
    failed = []
    code, log = results["clean"]
    messages = [line for line in log.splitlines() if any(text in line for text in KINDS.values())]
    clean_ok = code == 0 and "BENCH PASS" in log and not messages
    lines.append(f"clean {'pass' if clean_ok else 'FAIL'} exit {code}, {len(messages)} read-check messages")
    if not clean_ok:
        failed.append("clean")
    for name, job in jobs.items():
        if not job:
            continue
        instance, kind = job
        code, log = results[name]
        hits = [line for line in log.splitlines() if KINDS[kind] in line and instance in line]
        others = [line for line in log.splitlines()
                  if any(text in line for text in KINDS.values()) and instance not in line]
        fired = bool(hits) and code not in (0, "timeout")
        state = "fired" if fired else "NOT FIRED"
        lines.append(f"{kind} {instance} {state} exit {code}, {len(hits)} messages of the kind, "
                     f"{len(others)} from other wrappers")
        if not fired:
            failed.append(name)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    if failed:
        print(f"sram_plants: FAIL, {len(failed)} runs did not give the expected result: {' '.join(failed)}")
        return 1
    print(f"sram_plants: PASS, both kinds fired in each of {len(WRAPPERS)} wrappers, clean run silent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
