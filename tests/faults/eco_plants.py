#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# Each plant damages one input of the stepping's checks and must make that check fail with its
# own message: a pin moved that the patch does not name, a patch net that only a lone repair
# inverter drives, the count clear taken with the wrong polarity, and an RTL patch that leaves the
# version byte at release 3.0's.


def fail(text):
    print(f"eco_plants: {text}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                 env=dict(os.environ, **(env or {})))
    with open(log) as handle:
        return status, handle.read()


def patch_variant(patch, out, old, new):
    with open(patch) as handle:
        text = handle.read()
    lines = text.split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and words[3] == old:
            lines[index] = line.replace(old, new)
            changed += 1
    if changed != 1:
        fail(f"{patch} has {changed} connections to {old}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's build folder")
    parser.add_argument("--base-tree", required=True, help="the export of the base's commit")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--rtl-patch", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--synth", required=True, help="a synthesis of this checkout's RTL, with its stages")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--equivalence", required=True)
    parser.add_argument("--hooks", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    results = []

    def eco(name, patch, hooks):
        folder = os.path.join(args.work, name)
        os.makedirs(os.path.join(folder, "final"))
        status, log = run(f"{args.pnr} flow/eco_metal.tcl", os.path.join(folder, "eco.log"),
                          {"RESULTS": folder, "ECO_BASE": args.base, "ECO_PATCH": patch, "THREADS": "4",
                           "FLOW_HOOKS": hooks})
        return folder, status, log

    # a pin that the patch does not name moves in the route's hook
    hooks = os.path.join(args.work, "stray_hooks")
    os.makedirs(hooks)
    with open(os.path.join(hooks, "eco_metal_route.tcl"), "w") as handle:
        handle.write(f"source {args.hooks}/eco_metal_route.tcl\n"
                     "set stray_cell [[ord::get_db_block] findInst spare_select_nor_10]\n"
                     "$stray_cell setDoNotTouch 0\n"
                     "set stray [$stray_cell findITerm A]\n"
                     "$stray disconnect\n"
                     "$stray connect [[ord::get_db_block] findNet eco_proto_seen]\n")
    _, status, log = eco("stray_pin", args.patch, hooks)
    results.append(("stray_pin", status != 0 and "spare_select_nor_10/A is on eco_proto_seen" in log
                    and "pins off their expected nets" in log))

    # net914 is proto_error's complement behind one repair inverter, which synthesis never placed
    lone = os.path.join(args.work, "lone_inverter.txt")
    patch_variant(args.patch, lone, "net915", "net914")
    folder, status, log = eco("lone_inverter", lone, args.hooks)
    if status:
        fail(f"the stepping with {lone} did not route:\n{log[-2000:]}")
    status, log = run(f"python3 scripts/stepping_netlist.py --netlist {args.base}/synth/txd.v "
                      f"--final {folder}/final/txd.v --patch {lone} --out {folder}/reference.v",
                      os.path.join(folder, "reference.log"))
    results.append(("lone_inverter", status != 0 and "lone inverter rebuffer914" in log))

    # the flag cleared by the complement of count_clear[4]
    polarity = os.path.join(args.work, "clear_polarity.txt")
    patch_variant(args.patch, polarity, "_11322_", "_04066_")
    folder, status, log = eco("clear_polarity", polarity, args.hooks)
    if status:
        fail(f"the stepping with {polarity} did not route:\n{log[-2000:]}")
    status, log = run(f"python3 scripts/equivalence_names.py --netlist {folder}/final/txd_eq.v --synth {args.synth}/txd.v "
                      f"--registers {args.registers} --out {folder}/txd_eq.v", os.path.join(folder, "names.log"))
    if status:
        fail(f"no proof copy of {folder}/final/txd_eq.v:\n{log}")
    status, log = run(f"{args.equivalence} {folder}/proof {folder} 4 {' '.join(args.rtl)}",
                      os.path.join(folder, "equivalence.log"),
                      {"EQ_NETLIST": f"{folder}/txd_eq.v", "EQ_STAGES": f"{args.synth}/stages"})
    results.append(("clear_polarity", status != 0 and "equivalence: proved" not in log))

    # the RTL patch with the version byte left at release 3.0's
    with open(args.rtl_patch) as handle:
        text = handle.read()
    version = "+  localparam logic [7:0] VERSION = 8'h31;"
    if text.count(version) != 1:
        fail(f"{args.rtl_patch} does not set the version byte once")
    short = os.path.join(args.work, "no_version.patch")
    with open(short, "w") as handle:
        handle.write(text.replace(version, version.replace("8'h31", "8'h30")))
    copy = os.path.join(args.work, "rtl_copy")
    shutil.copytree(os.path.join(args.base_tree, "rtl"), os.path.join(copy, "rtl"))
    status, log = run(f"patch -p1 --no-backup-if-mismatch -d {copy} < {short}", os.path.join(args.work, "rtl_patch.log"))
    if status:
        fail(f"{short} does not apply:\n{log}")
    differ = [path for path in args.rtl if subprocess.call(["cmp", "-s", os.path.join(copy, path), path])]
    results.append(("rtl_patch", differ == ["rtl/txd_regs.sv"]))

    for name, caught in results:
        print(f"eco_plants: {name} {'caught' if caught else 'MISSED'}")
    if not all(caught for _, caught in results):
        fail("a plant was missed")
    print(f"eco_plants: pass, {len(results)} of {len(results)} plants caught")


if __name__ == "__main__":
    main()
