#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"stepping_netlist: {text}")
    sys.exit(1)


def verilog_name(name):
    # the patch names cells and nets as the DEF does, with brackets escaped
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description="the base's synthesized netlist with the patch's pin moves")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patch", required=True, help="pin moves, one a line: cell, pin, old net, new net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    moves = []
    with open(args.patch) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or "-" in words[2:]:
                fail(f"cannot read '{line.strip()}' in {args.patch}")
            moves.append(words)
    if not moves:
        fail(f"{args.patch} holds no pin move")

    for instance, pin, old, new in moves:
        if not re.search(r"\bwire\s+(\[[^]]*\]\s*)?" + re.escape(verilog_name(new).rstrip()) + r"\s*;", text):
            fail(f"{args.netlist} has no net {new}")
        head = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(instance)) + r"\s*\(", re.MULTILINE)
        found = list(head.finditer(text))
        if len(found) != 1:
            fail(f"{args.netlist} has {len(found)} cells {instance}")
        end = text.index(");", found[0].end())
        body = text[found[0].end():end]
        connection = re.compile(r"\." + re.escape(pin) + r"\(\s*" + re.escape(verilog_name(old)) + r"\s*\)")
        if len(connection.findall(body)) != 1:
            fail(f"{instance} pin {pin} is not on {old} in {args.netlist}")
        body = connection.sub(lambda match: f".{pin}({verilog_name(new)})", body)
        text = text[:found[0].end()] + body + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"stepping_netlist: {len(moves)} pins moved in a copy of {args.netlist}")


if __name__ == "__main__":
    main()
