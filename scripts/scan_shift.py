#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from vt_mix import Netlist, NetlistError

CHAINS = 8
TOP = "scan_shift_tb"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests/netlist/scan_shift_tb.sv")


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def net_of(pins, pin):
    nets = pins.get(pin) or [None]
    return nets[0]


def family(master):
    return re.sub(r"(x[\dp].*)?_ASAP7_75t_\w+$", "", master)


class Structure:
    # drivers of every net, and the chains traced back from each scan_out

    def __init__(self, netlist, directions):
        self.driver = {}
        self.problems = []
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.driver[bit] = ("port", bit, None)
        for master, name, pins in netlist.instances:
            if master not in directions:
                if pins:
                    self.problems.append(f"no LEF view of {master} ({name})")
                continue
            for pin, nets in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    for net in nets:
                        self.driver[net] = (master, name, pins)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right, None)

    def through_buffers(self, net):
        # timing repair also buffers with pairs of inverters; an odd count names the net as inverted
        inverted = False
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                break
            if source[0] == "assign":
                net = source[1]
            elif family(source[0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = net_of(source[2], "A")
            elif family(source[0]) == "INV":
                net = net_of(source[2], "A")
                inverted = not inverted
            else:
                break
        return f"inverted {net}" if inverted else net

    def trace(self, chain):
        # scan flops from scan_in to scan_out, the inversions on the way, and the fault if any
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return flops, inversions, f"loop at net {net}"
            seen.add(net)
            source = self.driver.get(net)
            if net is None:
                return flops, inversions, "an open input pin"
            if net.startswith("const:"):
                return flops, inversions, f"ends at the constant {net[6:]}"
            if source is None:
                return flops, inversions, f"net {net} has no driver"
            kind, name, pins = source
            if kind == "port":
                if name != f"scan_in[{chain}]":
                    return flops, inversions, f"starts at port {name}"
                flops.reverse()
                return flops, inversions, None
            if kind == "assign":
                net = name
                continue
            cell = family(kind)
            if cell in ("SDFH", "SDFL"):
                flops.append(name)
                inversions += 1
                net = net_of(pins, "SI")
            elif cell in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = net_of(pins, "A")
            elif cell == "INV":
                inversions += 1
                net = net_of(pins, "A")
            elif cell in ("DLL", "DHL"):
                net = net_of(pins, "D")
            elif cell == "AND2" and not flops:
                chain_inputs = [pin for pin in ("A", "B")
                                if self.through_buffers(net_of(pins, pin)) != "scan_mode"]
                if len(chain_inputs) != 1:
                    return flops, inversions, f"{name} is not an AND of the chain with scan_mode"
                net = net_of(pins, chain_inputs[0])
            else:
                return flops, inversions, f"passes through {kind} {name}"


def stimulus(chain, window, seed):
    # 0011 pairs, a walking one, a walking zero, random bits and 0011 pairs again
    bits = []
    bits += [(cycle + chain) // 2 % 2 for cycle in range(window)]
    walking = [0] * window
    walking[1 + 7 * chain] = 1
    bits += walking
    walking = [1] * window
    walking[2 + 11 * chain] = 0
    bits += walking
    draw = random.Random(seed * 100 + chain)
    bits += [draw.randint(0, 1) for _ in range(window)]
    bits += [(cycle + chain) // 2 % 2 for cycle in range(window)]
    return bits


def delays(sent, seen, longest):
    # every delay up to the longest at which the output repeats the input exactly, for each
    # polarity, and the closest miss
    cycles = len(sent)
    sent_word = sum(bit << cycle for cycle, bit in enumerate(sent))
    one_word = sum(1 << cycle for cycle, value in enumerate(seen) if value == "1")
    known_word = sum(1 << cycle for cycle, value in enumerate(seen) if value in "01")
    full = (1 << cycles) - 1
    matches = {0: [], 1: []}
    closest = None
    for delay in range(1, longest + 1):
        window = full & ~((1 << delay) - 1)
        expected = (sent_word << delay) & window
        unknown = window & ~known_word
        for polarity in (0, 1):
            wanted = expected ^ (window if polarity else 0)
            wrong = (((one_word ^ wanted) & known_word) | unknown) & window
            count = wrong.bit_count()
            if count == 0:
                matches[polarity].append(delay)
            if closest is None or count < closest[0]:
                closest = (count, delay)
    return matches, closest


def judge(flops, inversions, fault, sent, seen, longest):
    # measured length of one chain, and what is wrong with it
    polarity = inversions % 2
    matches, closest = delays(sent, seen, longest)
    if matches[polarity]:
        measured = matches[polarity][0]
        if len(matches[polarity]) > 1:
            return measured, f"the output repeats the input at {len(matches[polarity])} delays"
        if fault is not None:
            return measured, "the output repeats the input, but the netlist trace broke"
        if measured != len(flops):
            return measured, f"{measured} cycles against {len(flops)} flops in the netlist"
        return measured, None
    if matches[1 - polarity]:
        inverted = "inverted" if polarity == 0 else "not inverted"
        return matches[1 - polarity][0], f"the output is {inverted}, unlike the netlist"
    count, delay = closest
    return None, f"no delay repeats the input; closest is {delay} cycles with {count} wrong or unknown"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--models", action="append", required=True, help="simulation models of cells and macros")
    parser.add_argument("--sim", required=True, help="simulator command for a netlist, before -f and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in [args.netlist, HARNESS] + args.lef + args.models:
        if not os.path.isfile(path):
            print(f"scan_shift: FAIL, {path} is missing")
            return 1
    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        print(f"scan_shift: FAIL, {error}")
        return 1
    structure = Structure(netlist, pin_directions(args.lef))
    failures = list(structure.problems)

    # chains in the netlist, which hold every scan flop, the spare flops too
    scan_flops = {name for master, name, _ in netlist.instances if family(master) in ("SDFH", "SDFL")}
    traced = []
    on_chains = set()
    for chain in range(CHAINS):
        flops, inversions, fault = structure.trace(chain)
        traced.append((flops, inversions, fault))
        if fault:
            failures.append(f"chain {chain}: {fault}, after {len(flops)} flops traced back from scan_out[{chain}]")
        on_chains.update(flops)
    if len(on_chains & scan_flops) != len(scan_flops):
        failures.append(f"{len(scan_flops) - len(on_chains & scan_flops)} of {len(scan_flops)} scan flops are on no chain")
    sound = all(fault is None for _, _, fault in traced)
    longest = max(len(flops) for flops, _, _ in traced) if sound else len(scan_flops)
    window = longest + 16 + 11 * CHAINS

    # shift
    os.makedirs(args.work, exist_ok=True)
    patterns = [stimulus(chain, window, args.seed) for chain in range(CHAINS)]
    cycles = len(patterns[0])
    stimulus_file = os.path.join(args.work, "stimulus.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([HARNESS, args.netlist] + args.models) + "\n")
    command = shlex.split(args.sim) + ["-f", file_list, "--top", TOP,
                                       f"+stimulus={stimulus_file}", f"+cycles={cycles}"]
    log_path = os.path.join(args.work, "shift.log")
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = run.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = str(error)

    seen = {}
    ended = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:2] == ["SHIFT", "END"]:
                ended = True
            elif len(words) == 3 and words[0] == "SHIFT" and re.fullmatch(r"[01xz]{8}", words[2].lower()):
                seen[int(words[1])] = words[2].lower()
    if status != 0 or not ended or len(seen) != cycles:
        failures.append(f"simulation ended with status {status} after {len(seen)} of {cycles} cycles, see {log_path}")
        for failure in failures:
            print(f"scan_shift: {failure}")
        print("scan_shift: FAIL")
        return 1

    # each chain's output against its input, at the polarity of the netlist
    print(f"scan_shift: {args.netlist}, {cycles} shift cycles, {len(scan_flops)} scan flops")
    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'measured':>8}  result")
    for chain in range(CHAINS):
        flops, inversions, fault = traced[chain]
        output = [seen[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        measured, wrong = judge(flops, inversions, fault, patterns[chain], output, window)
        if wrong:
            failures.append(f"chain {chain}: {wrong}")
        inverting = "yes" if inversions % 2 else "no"
        print(f"{chain:>5} {len(flops):>6} {inverting:>9} {measured if measured else '-':>8}  "
              f"{'FAIL' if wrong else 'pass'}")

    for failure in failures:
        print(f"scan_shift: {failure}")
    print(f"scan_shift: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
