#!/usr/bin/env python3
import argparse
import re

# M1 and M2 tracks of the kit are 18 nm wide
WIDTH = 0.018


def fail(text):
    raise SystemExit(f"stepping_wires: {text}")


def read_patch(path):
    nets = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4:
                    fail(f"cannot read '{line.strip()}' in {path}")
                if words[3] != "-" and words[3] not in nets:
                    nets.append(words[3])
    except OSError as error:
        fail(error)
    return nets


def net_entries(lines, names):
    # first and last line of each named net's entry in the NETS section
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS \d+ ;", stripped):
            inside = True
            continue
        if not inside:
            continue
        if stripped.startswith("END NETS"):
            break
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            if name in names:
                entries[name] = (start, index)
            start = None
    return entries


def statements(lines, first, last):
    text = " ".join(line.strip() for line in lines[first:last + 1]).rstrip(" ;")
    if "+ ROUTED" not in text:
        return []
    routed = text.split("+ ROUTED", 1)[1]
    routed = re.split(r"\+ [A-Z]", routed)[0]
    return [part.strip() for part in routed.split(" NEW ")]


def m2_shapes(lines, units):
    # every M2 rectangle of the signal and supply nets, with its net: wires, patches, follow rails and
    # the M2 pads of vias to M1 and M3
    half = round(WIDTH * units / 2)
    pad = round(0.014 * units)
    shapes = []
    section = None
    net = None
    point = r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
    for line in lines:
        stripped = line.strip()
        match = re.match(r"^(NETS|SPECIALNETS) \d+ ;", stripped)
        if match:
            section = match.group(1)
            continue
        if section is None:
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if stripped.startswith("- "):
            net = stripped.split()[1]
        match = re.search(r"(?:ROUTED|NEW) (M[123]) (?:(\d+) \+ SHAPE \w+ )?" + point + r" (.*)$", stripped)
        if not match:
            continue
        layer, width, x, y, rest = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        side = round(int(width) / 2) if width and int(width) else half
        end = re.match(r"\( (\S+) (\S+)(?: -?\d+)? \)", rest)
        patch = re.match(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        via = re.match(r"([A-Za-z]\w*)", rest)
        if layer == "M2" and end:
            x2 = x if end.group(1) == "*" else int(end.group(1))
            y2 = y if end.group(2) == "*" else int(end.group(2))
            shapes.append((net, min(x, x2) - side, min(y, y2) - side, max(x, x2) + side, max(y, y2) + side))
        elif layer == "M2" and patch:
            left, bottom, right, top = (int(value) for value in patch.groups())
            shapes.append((net, x + left, y + bottom, x + right, y + top))
        elif via and not patch and re.search(r"(?i)via_?(1_?2|2_?3)", via.group(1)):
            shapes.append((net, x - pad, y - pad, x + pad, y + pad))
    return shapes


def add_wiring(lines, last, wiring):
    # the new statements go before the entry's closing semicolon
    line = lines[last].rstrip("\n")
    if not line.rstrip().endswith(";"):
        fail(f"line {last + 1} does not end the net")
    body = line.rstrip()[:-1].rstrip()
    lines[last] = body + "".join(f"\n      NEW {statement}" for statement in wiring) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description="copies a stepping's final DEF with a wire fault on a net of its patch")
    parser.add_argument("kind", choices=("jog", "close-pair"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reroute", help="nets that the stepping routes again, one a line with its keep-out box")
    parser.add_argument("--out", required=True)
    parser.add_argument("--length", type=float, default=0.144, help="um of the M1 jog")
    parser.add_argument("--gap", type=float, default=0.010, help="um between the M2 wire and the planted one")
    args = parser.parse_args()

    nets = read_patch(args.patch)
    if args.reroute:
        try:
            with open(args.reroute) as handle:
                for line in handle:
                    words = line.split("#")[0].split()
                    if words and words[0] not in nets:
                        nets.append(words[0])
        except OSError as error:
            fail(error)
    try:
        with open(args.def_file) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(error)
    units = next((int(match.group(1)) for match in (re.match(r"^UNITS DISTANCE MICRONS (\d+)", line) for line in lines)
                  if match), None)
    if units is None:
        fail(f"{args.def_file} has no UNITS DISTANCE")
    entries = net_entries(lines, set(nets))
    routed = [net for net in nets if net in entries and statements(lines, *entries[net])]
    if len(routed) < 2:
        fail(f"fewer than two nets of {args.patch} are routed in {args.def_file}")

    def microns(value):
        return f"{value / units:.3f}"

    if args.kind == "jog":
        # An M1 wire from the first V1 of a patch net, ending in a V1 of its own: a jog that leaves the pin
        # under the first via and puts M1 where the base has none.
        for net in routed:
            for statement in statements(lines, *entries[net]):
                match = re.fullmatch(r"M1 \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    x, y, via = int(match.group(1)), int(match.group(2)), match.group(3)
                    end = x + round(args.length * units)
                    add_wiring(lines, entries[net][1], [f"M1 ( {x} {y} ) ( {end} * )", f"M1 ( {end} {y} ) {via}"])
                    print(f"stepping_wires: M1 jog of {args.length:.3f} um on {net} from its {via} at "
                          f"({microns(x)}, {microns(y)}) um, with a {via} at ({microns(end)}, {microns(y)}) um")
                    break
            else:
                continue
            break
        else:
            fail(f"no net of {args.patch} has a via on M1")
    else:
        # An M2 wire of one track's width on a second patch net, the gap beside an M2 wire of the patch,
        # the longest first, on a side where no other net's M2 lies within the spacing of the kit, so that
        # the pair is the only fault.
        segments = []
        for net in routed:
            for statement in statements(lines, *entries[net]):
                match = re.fullmatch(r"M2 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", statement)
                if match:
                    x1, y, x2 = int(match.group(1)), int(match.group(2)), int(match.group(3))
                    segments.append((abs(x2 - x1), net, min(x1, x2), max(x1, x2), y))
        if not segments:
            fail(f"no net of {args.patch} has a horizontal M2 wire")
        shapes = m2_shapes(lines, units)
        half = round(WIDTH * units / 2)
        spacing = round(WIDTH * units)
        offset = round((WIDTH + args.gap) * units)
        for run, victim, left, right, y in sorted(segments, key=lambda segment: -segment[0]):
            other = next(net for net in routed if net != victim)
            span = min(run, round(0.4 * units))
            start = (left + right - span) // 2
            for sign in (1, -1):
                centre = y + sign * offset
                box = (start - half - spacing, centre - half - spacing, start + span + half + spacing, centre + half + spacing)
                near = [shape for shape in shapes if shape[0] not in (victim, other) and shape[1] < box[2]
                        and shape[3] > box[0] and shape[2] < box[3] and shape[4] > box[1]]
                if not near:
                    break
            else:
                continue
            break
        else:
            fail(f"no M2 wire of {args.patch} has a side clear of other nets")
        add_wiring(lines, entries[other][1], [f"M2 ( {start} {centre} ) ( {start + span} * )"])
        print(f"stepping_wires: M2 wire of {other} from ({microns(start)}, {microns(centre)}) to "
              f"({microns(start + span)}, {microns(centre)}) um, {args.gap * 1000:.0f} nm beside the M2 wire of "
              f"{victim} from ({microns(left)}, {microns(y)}) to ({microns(right)}, {microns(y)}) um")

    with open(args.out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
