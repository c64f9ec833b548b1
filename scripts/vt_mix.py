#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_MAX_PCT = 25.0
RVT_MIN_PCT = 35.0

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SPARE_PREFIX = "spare_"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind != "space":
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.items.append((kind, value, line))
            line += value.count("\n") if kind == "space" else 0
            position = match.end()
        self.items.append(("end", "", line))
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index]

    def take(self, expected=None):
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def name(self):
        kind, value, line = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value


class Netlist:
    # one flat module: ports, vectors, instances and assigns, with nets as bit names

    def __init__(self, path):
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        tokens = Tokens(path)
        tokens.take("module")
        self.top = tokens.name()
        tokens.take("(")
        while tokens.peek()[1] != ")":
            tokens.take()
        tokens.take(")")
        tokens.take(";")
        while True:
            kind, value, line = tokens.peek()
            if value == "endmodule":
                break
            if kind == "end":
                raise NetlistError(f"{path}:{line}: no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self.declaration(tokens)
            elif value == "assign":
                tokens.take()
                left = self.expression(tokens)
                tokens.take("=")
                right = self.expression(tokens)
                tokens.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}:{line}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(tokens)
            else:
                raise NetlistError(f"{path}:{line}: unexpected {value!r}")

    def declaration(self, tokens):
        _, direction, _ = tokens.take()
        bits = None
        if tokens.peek()[1] == "[":
            tokens.take()
            high = int(tokens.take()[1])
            tokens.take(":")
            low = int(tokens.take()[1])
            tokens.take("]")
            bits = (high, low)
        while True:
            name = tokens.name()
            if bits:
                step = -1 if bits[0] >= bits[1] else 1
                self.vectors[name] = [f"{name}[{i}]" for i in range(bits[0], bits[1] + step, step)]
            if direction != "wire":
                self.ports[name] = direction
            if tokens.take()[1] == ";":
                break

    def expression(self, tokens):
        kind, value, line = tokens.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(tokens))
                if tokens.take()[1] == "}":
                    return bits
        if kind == "number":
            return [f"const:{value}"]
        if kind != "name":
            raise NetlistError(f"{tokens.path}:{line}: unexpected {value!r} in a connection")
        if tokens.peek()[1] == "[":
            tokens.take()
            index = tokens.take()[1]
            tokens.take("]")
            return [f"{value}[{index}]"]
        return list(self.vectors.get(value, [value]))

    def instance(self, tokens):
        master = tokens.name()
        name = tokens.name()
        pins = {}
        tokens.take("(")
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.name()
            tokens.take("(")
            pins[pin] = [] if tokens.peek()[1] == ")" else self.expression(tokens)
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        self.instances.append((master, name, pins))

    def port_bits(self, name):
        return list(self.vectors.get(name, [name]))


def classify(master, macros):
    if any(re.fullmatch(pattern, master) for pattern in macros):
        return "macro"
    if PHYSICAL_ONLY.match(master):
        return "physical"
    match = STANDARD_CELL.match(master)
    if not match:
        return None
    return THRESHOLDS[match.group(1)]


def main():
    parser = argparse.ArgumentParser(description="standard cells of a netlist by threshold voltage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", default=["fakeram\\w*"],
                        help="regular expression of a macro master, left out of the count")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"vt_mix: FAIL, {error}")
        return 1

    counts = collections.Counter()
    unknown = collections.Counter()
    spares = collections.Counter()
    for master, name, _ in netlist.instances:
        group = classify(master, args.macro)
        if group is None:
            unknown[master] += 1
        else:
            counts[group] += 1
            if name.startswith(SPARE_PREFIX) and group in THRESHOLDS.values():
                spares["tie" if master.startswith("TIE") else "gate"] += 1

    cells = sum(counts[vt] for vt in THRESHOLDS.values())
    print(f"vt_mix: {args.netlist}")
    print(f"{'threshold':<10} {'cells':>8} {'share':>8}")
    for vt in THRESHOLDS.values():
        share = 100.0 * counts[vt] / cells if cells else 0.0
        print(f"{vt:<10} {counts[vt]:>8} {share:>7.1f}%")
    print(f"{'total':<10} {cells:>8}")
    print(f"counted in the total: {spares['gate']} spare gates and {spares['tie']} tie cells of their inputs ({SPARE_PREFIX}*)")
    print(f"left out: {counts['physical']} tap, fill and decap cells, {counts['macro']} macros")

    failures = []
    for master, count in sorted(unknown.items()):
        failures.append(f"{count} instances of {master}, which is neither a kit cell nor a macro")
    if cells == 0:
        failures.append("no standard cells")
    else:
        slvt = 100.0 * counts["SLVT"] / cells
        rvt = 100.0 * counts["RVT"] / cells
        if slvt > SLVT_MAX_PCT:
            failures.append(f"SLVT {slvt:.1f}% is over {SLVT_MAX_PCT:.0f}%")
        if rvt < RVT_MIN_PCT:
            failures.append(f"RVT {rvt:.1f}% is under {RVT_MIN_PCT:.0f}%")
    for failure in failures:
        print(f"vt_mix: {failure}")
    print(f"vt_mix: {'FAIL' if failures else 'pass'} (SLVT at most {SLVT_MAX_PCT:.0f}%, RVT at least {RVT_MIN_PCT:.0f}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
