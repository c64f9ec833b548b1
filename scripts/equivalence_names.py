#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"equivalence_names: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="a copy of a netlist in which spare flops that a stepping "
                                     "connected carry the names that synthesis gives the RTL's registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True, help="a synthesis of the stepping's RTL")
    parser.add_argument("--registers", required=True, help="one a line: spare flop, RTL register")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.synth) as handle:
        synth = handle.read()
    pairs = []
    with open(args.registers) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2:
                fail(f"cannot read '{line.strip()}' in {args.registers}")
            pairs.append(words)
    if not pairs:
        fail(f"{args.registers} names no flop")

    for flop, register in pairs:
        names = re.findall(r"^\s*\w+\s+\\?(" + re.escape(register) + r"\$\S*)\s+\(", synth, re.MULTILINE)
        if len(names) != 1:
            fail(f"{args.synth} has {len(names)} registers {register}")
        head = re.compile(r"^(\s*\w+\s+)\\?" + re.escape(flop) + r"\s+\(", re.MULTILINE)
        if len(head.findall(text)) != 1:
            fail(f"{args.netlist} has {len(head.findall(text))} cells {flop}")
        text = head.sub(lambda match: match.group(1) + "\\" + names[0] + "  (", text)
        print(f"equivalence_names: {flop} named {names[0]}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
