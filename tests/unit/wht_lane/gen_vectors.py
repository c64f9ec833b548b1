#!/usr/bin/env python3
"""Writes random lossless lane blocks and their expected results from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import txd_model as model


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def random_block(rng):
    kind = rng.choices(("random", "extreme", "mixed", "small", "flat"), (40, 20, 15, 15, 10))[0]
    if kind == "random":
        src = [rng.randint(0, 255) for _ in range(16)]
        pred = [rng.randint(0, 255) for _ in range(16)]
    elif kind == "extreme":
        pattern = rng.choice(("plus", "minus", "signs"))
        signs = [{"plus": 1, "minus": 0}.get(pattern, rng.randint(0, 1)) for _ in range(16)]
        src = [255 if sign else 0 for sign in signs]
        pred = [0 if sign else 255 for sign in signs]
    elif kind == "mixed":
        src = []
        pred = []
        for _ in range(16):
            if rng.random() < 0.5:
                sign = rng.choice((0, 1))
                src.append(255 if sign else 0)
                pred.append(0 if sign else 255)
            else:
                src.append(rng.randint(0, 255))
                pred.append(rng.randint(0, 255))
    elif kind == "small":
        pred = [rng.randint(0, 255) for _ in range(16)]
        src = [min(max(p + rng.randint(-9, 9), 0), 255) for p in pred]
    else:
        pred = [rng.randint(0, 255) for _ in range(16)]
        src = list(pred)
    return src, pred


def random_table(rng):
    table = [rng.randint(0, 255) for _ in range(16)]
    table[rng.randint(0, 15)] = 0
    table[rng.randint(0, 15)] = 255
    return table


def random_gap(rng):
    kind = rng.random()
    if kind < 0.7:
        return 8
    if kind < 0.9:
        return rng.randint(9, 16)
    return rng.randint(17, 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tables = (random_table(rng), random_table(rng))
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write("%032x %032x\n" % (pack(tables[0], 8), pack(tables[1], 8)))

    lines = []
    largest = 0
    for number in range(args.blocks):
        src, pred = random_block(rng)
        chroma = rng.randint(0, 1)
        gap = random_gap(rng)
        reset_delay = 0
        reset_length = 0
        if number > 0 and rng.random() < 0.015:
            reset_delay = rng.randint(1, 16)
            reset_length = rng.randint(1, 20)

        residual = model.residual_block(src, pred)
        levels = model.fwht2d(residual)
        cost = model.rate(levels, tables[chroma], "wht")
        largest = max([largest] + [abs(level) for level in levels])

        lines.append("%x %x %x %032x %032x %x %064x %04x\n" % (
            gap, reset_delay, reset_length, pack(src, 8), pack(pred, 8), chroma, pack(levels, 16), cost))

    with open(os.path.join(args.out, "vectors.txt"), "w") as handle:
        handle.writelines(lines)

    points = ", ".join("%s %d" % item for item in sorted(model.coverage.items()))
    print("%d blocks, seed %d; largest level %d; escapes: %s" % (args.blocks, args.seed, largest, points))


if __name__ == "__main__":
    main()
