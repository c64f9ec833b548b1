#!/usr/bin/env python3
"""Writes random IDTX lane blocks and their expected results from the reference model."""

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
    kind = rng.choices(("random", "extreme", "mixed", "small", "flat"), (40, 15, 15, 20, 10))[0]
    if kind == "random":
        src = [rng.randint(0, 255) for _ in range(16)]
        pred = [rng.randint(0, 255) for _ in range(16)]
    elif kind == "extreme":
        signs = [rng.choice((0, 1)) for _ in range(16)]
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
        src = [min(max(p + rng.randint(-4, 4), 0), 255) for p in pred]
    else:
        value = rng.randint(0, 255)
        pred = [rng.randint(0, 255) for _ in range(16)]
        src = [value] * 16
    return src, pred


def random_step(rng):
    kind = rng.random()
    if kind < 0.25:
        return rng.choice((0, 1, 4, 512, 1024, 2048, 4095))
    if kind < 0.5:
        return rng.randint(1, 64)
    return rng.randint(1, 4095)


def random_factor(rng, step):
    kind = rng.random()
    if kind < 0.15:
        return rng.choice((0, 1, 65535))
    if kind < 0.6 and step > 0:
        return min(65536 // step, 65535)
    return rng.randint(0, 65535)


def random_rounding(rng):
    if rng.random() < 0.3:
        return rng.choice((0, 128, 255))
    return rng.randint(0, 255)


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
    for number in range(args.blocks):
        src, pred = random_block(rng)
        dc_q = random_step(rng)
        ac_q = random_step(rng)
        dc_fq = random_factor(rng, dc_q)
        ac_fq = random_factor(rng, ac_q)
        rnd = random_rounding(rng)
        chroma = rng.randint(0, 1)
        gap = random_gap(rng)
        reset_delay = 0
        reset_length = 0
        if number > 0 and rng.random() < 0.015:
            reset_delay = rng.randint(1, 24)
            reset_length = rng.randint(1, 20)

        residual = model.residual_block(src, pred)
        coef = model.fidtx2d(residual)
        levels = model.quantize(coef, dc_fq, ac_fq, rnd)
        cost = model.rate(levels, tables[chroma], "idtx")
        deq = model.dequantize(levels, dc_q, ac_q)
        res = model.iidtx2d(deq)
        rec = model.reconstruct(pred, res)
        error = model.sse(src, rec)

        lines.append("%x %x %x %032x %032x %03x %03x %04x %04x %02x %x %064x %032x %04x %05x\n" % (
            gap, reset_delay, reset_length, pack(src, 8), pack(pred, 8), dc_q, ac_q, dc_fq, ac_fq, rnd,
            chroma, pack(levels, 16), pack(rec, 8), cost, error))

    with open(os.path.join(args.out, "vectors.txt"), "w") as handle:
        handle.writelines(lines)

    points = ", ".join("%s %d" % item for item in sorted(model.coverage.items()))
    print("%d blocks, seed %d; clamps and escapes that acted: %s" % (args.blocks, args.seed, points))


if __name__ == "__main__":
    main()
