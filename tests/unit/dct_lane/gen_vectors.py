#!/usr/bin/env python3
"""Writes the block records and the rate table for the DCT_DCT lane testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import txd_model as model

# record fields: name, low bit, width, kept in step with tb_dct_lane.sv
FIELDS = (
    ("src", 0, 128),
    ("pred", 128, 128),
    ("dc_q", 256, 12),
    ("ac_q", 268, 12),
    ("dc_fq", 280, 16),
    ("ac_fq", 296, 16),
    ("rnd", 312, 8),
    ("chroma", 320, 1),
    ("read_after", 321, 1),
    ("read_delay", 322, 2),
    ("slot", 324, 6),
    ("start", 330, 20),
    ("reset_at", 350, 20),
    ("levels", 370, 256),
    ("rec", 626, 128),
    ("rate", 754, 13),
    ("dist", 767, 20),
)
RECORD_BITS = 800
FIRST_START = 30
RESET_CYCLES = 16


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def samples(rng, kind):
    if kind == "uniform":
        return [rng.randrange(256) for _ in range(16)], [rng.randrange(256) for _ in range(16)]
    if kind == "positive":
        return [255] * 16, [0] * 16
    if kind == "negative":
        return [0] * 16, [255] * 16
    if kind == "checker":
        phase = rng.randrange(2)
        src = [255 if (i // 4 + i % 4 + phase) % 2 == 0 else 0 for i in range(16)]
        return src, [255 - s for s in src]
    if kind == "corner":
        src = [rng.choice((0, 255)) for _ in range(16)]
        pred = [rng.choice((0, 255)) for _ in range(16)]
        return src, pred
    if kind == "smooth":
        base = rng.randrange(256)
        pred = [min(255, max(0, base + rng.randrange(-6, 7))) for _ in range(16)]
        src = [min(255, max(0, p + rng.randrange(-4, 5))) for p in pred]
        return src, pred
    raise ValueError(kind)


def quantizer(rng, kind):
    if kind == "extreme":
        return 4095, 4095, 65535, 65535, 255
    if kind == "fine":
        return 4, 4, 65535, 65535, rng.randrange(256)
    if kind == "matched":
        dc_q = rng.randrange(4, 4096)
        ac_q = rng.randrange(4, 4096)
        return dc_q, ac_q, min(65535, 65536 // dc_q), min(65535, 65536 // ac_q), rng.choice((128, 85, 64, rng.randrange(256)))
    return rng.randrange(4096), rng.randrange(4096), rng.randrange(65536), rng.randrange(65536), rng.randrange(256)


def block_record(rng, table, slot, start, reset_at, steady):
    kind = rng.choices(("uniform", "positive", "negative", "checker", "corner", "smooth"), (50, 5, 5, 8, 12, 20))[0]
    src, pred = samples(rng, kind)
    qkind = rng.choices(("extreme", "fine", "matched", "random", "wrap"), (15, 10, 35, 30, 10))[0]
    if qkind == "wrap":
        kind = rng.choice(("positive", "negative", "checker", "corner"))
        src, pred = samples(rng, kind)
    dc_q, ac_q, dc_fq, ac_fq, rnd = quantizer(rng, "extreme" if qkind == "wrap" else qkind)
    chroma = rng.randrange(2)

    residual = model.residual_block(src, pred)
    coef = model.fdct2d(residual)
    levels = model.quantize(coef, dc_fq, ac_fq, rnd)

    # a step that takes the largest level just past the 24-bit mask, so the
    # masked product falls back inside the 16-bit range
    largest = max(range(16), key=lambda i: abs(levels[i]))
    if qkind == "wrap" and abs(levels[largest]) > 4096:
        wrap_q = -(-(1 << 24) // abs(levels[largest])) + rng.randrange(2)
        if largest == 0:
            dc_q = min(wrap_q, 4095)
        else:
            ac_q = min(wrap_q, 4095)
    cost = model.rate(levels, table[chroma], "dct")
    deq = model.dequantize(levels, dc_q, ac_q)
    rec = model.reconstruct(pred, model.idct2d(deq))
    dist = model.sse(src, rec)

    values = {
        "src": pack(src, 8),
        "pred": pack(pred, 8),
        "dc_q": dc_q,
        "ac_q": ac_q,
        "dc_fq": dc_fq,
        "ac_fq": ac_fq,
        "rnd": rnd,
        "chroma": chroma,
        "read_after": 1 if steady else int(rng.random() < 0.8),
        "read_delay": 1 if steady else rng.randrange(4),
        "slot": slot,
        "start": start,
        "reset_at": reset_at,
        "levels": pack(levels, 16),
        "rec": pack(rec, 8),
        "rate": cost,
        "dist": dist,
    }
    word = 0
    for name, low, width in FIELDS:
        assert 0 <= values[name] < (1 << width), name
        word |= values[name] << low
    return word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", type=int, default=3, help="core resets in mid-traffic")
    parser.add_argument("--steady", action="store_true",
                        help="blocks 8 cycles apart, each read back one cycle after its decision, no resets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.steady:
        args.resets = 0

    rng = random.Random(args.seed)
    table = ([rng.randrange(256) for _ in range(16)], [rng.randrange(256) for _ in range(16)])
    reset_blocks = set(rng.sample(range(20, args.blocks), args.resets))

    records = []
    start = FIRST_START
    slot = 0
    for index in range(args.blocks):
        reset_at = 0
        if index > 0:
            gap = 8 if args.steady else rng.choices((8, rng.randrange(9, 17), rng.randrange(17, 90)), (65, 25, 10))[0]
            if index in reset_blocks:
                reset_at = start + rng.randrange(1, 46)
                slot = 0
                start = max(start + gap, reset_at + RESET_CYCLES + 1)
            else:
                start += gap
        records.append(block_record(rng, table, slot, start, reset_at, args.steady))
        slot = (slot + 1) % 64

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "blocks.hex"), "w") as out:
        for word in records:
            out.write("%0*x\n" % (RECORD_BITS // 4, word))
    with open(os.path.join(args.out, "table.hex"), "w") as out:
        for entry in table[0] + table[1]:
            out.write("%02x\n" % entry)
    print("%d blocks, last start at cycle %d" % (len(records), start))
    print("clamps that acted: " + ", ".join("%s %d" % item for item in sorted(model.coverage.items())))


if __name__ == "__main__":
    main()
