#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

# Each plant damages one input of the stepping's checks and must make that check fail with its
# own message: a pin moved that the patch does not name, a version bit moved that the RTL does not
# change, and an RTL patch that leaves the version byte at the base release's.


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
    parser.add_argument("--reroute", default="", help="the stepping's nets routed again")
    parser.add_argument("--version", required=True, help="version byte of the stepping, such as 41")
    parser.add_argument("--base-version", required=True, help="version byte of the base, such as 40")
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
                           "FLOW_HOOKS": hooks, "ECO_REROUTE": args.reroute, "ECO_SUPPLY": ""})
        return folder, status, log

    # a pin that the patch does not name moves in the route's hook
    hooks = os.path.join(args.work, "stray_hooks")
    os.makedirs(hooks)
    with open(os.path.join(hooks, "eco_metal_route.tcl"), "w") as handle:
        handle.write(f"source {args.hooks}/eco_metal_route.tcl\n"
                     "set stray_cell [[ord::get_db_block] findInst spare_select_nor_10]\n"
                     "$stray_cell setDoNotTouch 0\n"
                     "set stray [$stray_cell findITerm A]\n"
                     "[$stray getNet] setDoNotTouch 0\n"
                     "$stray disconnect\n"
                     "$stray connect [[ord::get_db_block] findNet {u_regs.g_version[0].u_tie.high}]\n")
    _, status, log = eco("stray_pin", args.patch, hooks)
    results.append(("stray_pin", status != 0 and "spare_select_nor_10/A is on u_regs.g_version" in log
                    and "pins off their expected nets" in log))

    # version bit 1 moved to its tie-high net as well, which the RTL does not set
    wrong_bit = os.path.join(args.work, "wrong_bit.txt")
    with open(args.patch) as handle:
        text = handle.read()
    line = "u_regs.g_version\\[0\\].u_tie.u_buffer  A  u_regs.g_version\\[0\\].u_tie.low  u_regs.g_version\\[0\\].u_tie.high"
    if text.count(line) != 1:
        fail(f"{args.patch} does not move version bit 0 once")
    with open(wrong_bit, "w") as handle:
        handle.write(text + line.replace("[0", "[1") + "\n")
    folder, status, log = eco("wrong_bit", wrong_bit, args.hooks)
    if status:
        fail(f"the stepping with {wrong_bit} did not route:\n{log[-2000:]}")
    status, log = run(f"{args.equivalence} {folder}/proof {folder} 4 {' '.join(args.rtl)}",
                      os.path.join(folder, "equivalence.log"),
                      {"EQ_NETLIST": f"{folder}/final/txd_eq.v", "EQ_STAGES": f"{args.synth}/stages"})
    results.append(("wrong_bit", status != 0 and "equivalence: proved" not in log))

    # the RTL patch with the version byte left at the base release's
    with open(args.rtl_patch) as handle:
        text = handle.read()
    version = f"+  localparam logic [7:0] VERSION = 8'h{args.version};"
    if text.count(version) != 1:
        fail(f"{args.rtl_patch} does not set the version byte once")
    short = os.path.join(args.work, "no_version.patch")
    with open(short, "w") as handle:
        handle.write(text.replace(version, version.replace(f"8'h{args.version}", f"8'h{args.base_version}")))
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
