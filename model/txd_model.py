"""Bit-exact reference model of the txd arithmetic.

Blocks are lists of 16 Python integers in raster order (index 4r + c).
"""

import collections

C16 = 3784
C32 = 2896
C48 = 1567
S2 = 5793

DCT_DCT = 0
IDTX = 1
WHT = 2
TYPE_NAMES = ("DCT_DCT", "IDTX", "WHT")
LANES = ("dct", "idtx", "wht")

LOSSLESS_STEP = 4
DCT_INTERMEDIATE_LIMIT = 2885
DCT_COEF_LIMIT = 8160
IDTX_COEF_LIMIT = 2041
RATE_LIMIT = 1 << 13
SSE_LIMIT = 1 << 20
J_LIMIT = 1 << 38

# clamp and escape points that acted, by name
coverage = collections.Counter()


def round12(x):
    return (x + 2048) >> 12


def round4(x):
    return (x + 8) >> 4


def clip16(x, point=None):
    y = min(max(x, -32768), 32767)
    if point is not None and y != x:
        coverage[point] += 1
    return y


def clip8u(x, point=None):
    y = min(max(x, 0), 255)
    if point is not None and y != x:
        coverage[point + ("_low" if x < 0 else "_high")] += 1
    return y


def sgn(x):
    return -1 if x < 0 else 1


def fits_signed(x, bits):
    return -(1 << (bits - 1)) <= x < (1 << (bits - 1))


def _check_block(block, low, high):
    assert len(block) == 16, "a block has 16 values"
    assert all(isinstance(v, int) and low <= v <= high for v in block), block


def _columns(block, transform):
    out = [0] * 16
    for c in range(4):
        values = transform([block[4 * r + c] for r in range(4)])
        for r in range(4):
            out[4 * r + c] = values[r]
    return out


def _rows(block, transform):
    out = []
    for r in range(4):
        out += transform(block[4 * r:4 * r + 4])
    return out


# residual

def residual_block(src, pred):
    _check_block(src, 0, 255)
    _check_block(pred, 0, 255)
    return [s - p for s, p in zip(src, pred)]


# forward DCT_DCT

def fdct4(a):
    s0 = a[0] + a[3]
    d0 = a[0] - a[3]
    s1 = a[1] + a[2]
    d1 = a[1] - a[2]
    return [
        round12(C32 * (s0 + s1)),
        round12(C48 * d1 + C16 * d0),
        round12(C32 * (s0 - s1)),
        round12(C48 * d0 - C16 * d1),
    ]


def fdct2d(residual):
    _check_block(residual, -255, 255)
    x = [e << 2 for e in residual]
    t = _columns(x, fdct4)
    assert all(abs(v) <= DCT_INTERMEDIATE_LIMIT for v in t), t
    coef = _rows(t, fdct4)
    assert all(abs(v) <= DCT_COEF_LIMIT for v in coef), coef
    return coef


# forward IDTX

def fidtx2d(residual):
    _check_block(residual, -255, 255)
    coef = []
    for e in residual:
        t = round12((e << 2) * S2)
        coef.append(round12(t * S2))
    assert all(abs(v) <= IDTX_COEF_LIMIT for v in coef), coef
    return coef


# quantization

def quantize(coef, dc_fq, ac_fq, rnd):
    assert 0 <= dc_fq <= 0xFFFF and 0 <= ac_fq <= 0xFFFF and 0 <= rnd <= 0xFF
    levels = []
    for i, value in enumerate(coef):
        fq = dc_fq if i == 0 else ac_fq
        magnitude = (abs(value) * fq + (rnd << 8)) >> 16
        assert magnitude <= abs(value)
        levels.append(sgn(value) * magnitude)
    assert all(fits_signed(v, 16) for v in levels), levels
    return levels


# lossless Walsh-Hadamard transform

def fwht4(values):
    a, b, c, d = values
    a = a + b
    d = d - c
    h = (a - d) >> 1
    b = h - b
    c = h - c
    a = a - c
    d = d + b
    return [a, c, d, b]


def fwht2d(residual):
    _check_block(residual, -255, 255)
    levels = _rows(_columns(residual, fwht4), fwht4)
    assert all(fits_signed(v, 16) for v in levels), levels
    return levels


def iwht4(values, shift):
    a = values[0] >> shift
    c = values[1] >> shift
    d = values[2] >> shift
    b = values[3] >> shift
    a += c
    d -= b
    e = (a - d) >> 1
    b = e - b
    c = e - c
    a -= b
    d += c
    return [a, b, c, d]


def iwht2d(deq):
    # row pass with shift 2, column pass with shift 0, no clamps and no final rounding
    rows = _rows(deq, lambda values: iwht4(values, 2))
    return _columns(rows, lambda values: iwht4(values, 0))


# rate estimate

def level_cost(level, table16, lane=None):
    magnitude = abs(level)
    if magnitude < 15:
        return table16[magnitude]
    if lane is not None:
        coverage["escape_" + lane] += 1
    return table16[15] + 8 + 16 * ((magnitude - 14).bit_length() - 1)


def rate(levels, table16, lane=None):
    assert len(table16) == 16 and all(0 <= v <= 255 for v in table16)
    total = sum(level_cost(level, table16, lane) for level in levels)
    assert 0 <= total < RATE_LIMIT, total
    return total


# dequantization

def dequantize(levels, dc_q, ac_q):
    assert 0 <= dc_q <= 0xFFF and 0 <= ac_q <= 0xFFF
    deq = []
    for i, level in enumerate(levels):
        q = dc_q if i == 0 else ac_q
        product = abs(level) * q
        dq = product & 0xFFFFFF
        if dq != product:
            coverage["dequant_mask"] += 1
            if dq < 32768:
                coverage["dequant_mask_in_range"] += 1
        deq.append(clip16(sgn(level) * dq, "dequant_clip16"))
    return deq


# inverse DCT_DCT

def idct4(values, point=None):
    b0 = round12(C32 * values[0] + C32 * values[2])
    b1 = round12(C32 * values[0] - C32 * values[2])
    b2 = round12(C48 * values[1] - C16 * values[3])
    b3 = round12(C16 * values[1] + C48 * values[3])
    return [
        clip16(b0 + b3, point),
        clip16(b1 + b2, point),
        clip16(b1 - b2, point),
        clip16(b0 - b3, point),
    ]


def idct2d(deq):
    # the input and middle clamps never act here, because dequantization and
    # the row butterflies already clamp to 16 bits, but they are kept as written
    x = [clip16(v, "idct_input_clip16") for v in deq]
    u = _rows(x, lambda values: idct4(values, "idct_row_clip16"))
    v = [clip16(value, "idct_mid_clip16") for value in u]
    w = _columns(v, lambda values: idct4(values, "idct_col_clip16"))
    return [round4(value) for value in w]


# inverse IDTX

def iidtx2d(deq):
    res = []
    for value in deq:
        u = round12(clip16(value, "iidtx_input_clip16") * S2)
        v = clip16(u, "iidtx_mid_clip16")
        w = round12(v * S2)
        res.append(round4(w))
    return res


# reconstruction and distortion

def reconstruct(pred, res):
    _check_block(pred, 0, 255)
    return [clip8u(p + r, "rec_clip") for p, r in zip(pred, res)]


def sse(src, rec):
    total = sum((s - r) ** 2 for s, r in zip(src, rec))
    assert total < SSE_LIMIT, total
    return total


# decision

def decide(j_dct, j_idtx, j_wht, eligible3):
    if not isinstance(eligible3, int):
        eligible3 = sum(1 << k for k, flag in enumerate(eligible3) if flag)
    chosen = None
    best = None
    for kind, j in enumerate((j_dct, j_idtx, j_wht)):
        if (eligible3 >> kind) & 1 and (best is None or j < best):
            chosen = kind
            best = j
    if chosen is None:
        return DCT_DCT, True
    return chosen, False


# descriptor

def unpack_desc(desc96):
    assert 0 <= desc96 < (1 << 96)
    tag = (desc96 >> 92) & 0xF
    return {
        "dc_q": desc96 & 0xFFF,
        "ac_q": (desc96 >> 12) & 0xFFF,
        "dc_fq": (desc96 >> 24) & 0xFFFF,
        "ac_fq": (desc96 >> 40) & 0xFFFF,
        "rnd": (desc96 >> 56) & 0xFF,
        "lambda": (desc96 >> 64) & 0xFFFFFF,
        "allowed": (desc96 >> 88) & 0x7,
        "lossless": (desc96 >> 91) & 0x1,
        "tag": tag,
        "plane": tag % 3,
        "chroma": int(tag % 3 != 0),
    }


def pack_desc(dc_q, ac_q, dc_fq, ac_fq, rnd, lam, allowed, lossless, tag):
    fields = ((dc_q, 0, 12), (ac_q, 12, 12), (dc_fq, 24, 16), (ac_fq, 40, 16),
              (rnd, 56, 8), (lam, 64, 24), (allowed, 88, 3), (lossless, 91, 1),
              (tag, 92, 4))
    desc = 0
    for value, low, width in fields:
        assert 0 <= value < (1 << width), (value, low, width)
        desc |= value << low
    return desc


# ID register: "TXD" in bits 31:8, the release's version byte in bits 7:0
BLOCK_ID = 0x545844

# from 2.0 on, the base-layer stepping in bits 7:4 and the metal stepping in bits 3:0
VERSIONS = {"1.0": 0x01, "1.1": 0x01, "1.2": 0x02, "2.0": 0x20, "3.0": 0x30, "3.1": 0x31, "4.0": 0x40, "4.1": 0x41}


def id_value(release="4.1"):
    return (BLOCK_ID << 8) | VERSIONS[release]


# rate tables

def tables_from_words(words):
    # 24 register words: RATE_DCT 0..7, RATE_IDTX 0..7, RATE_WHT 0..7
    assert len(words) == 24
    tables = {}
    for lane_index, lane in enumerate(LANES):
        entries = []
        for word in words[8 * lane_index:8 * lane_index + 8]:
            entries += [(word >> (8 * e)) & 0xFF for e in range(4)]
        tables[lane] = (entries[:16], entries[16:])
    return tables


def tables_to_words(tables):
    tables = normalize_tables(tables)
    words = []
    for lane in LANES:
        entries = list(tables[lane][0]) + list(tables[lane][1])
        for k in range(8):
            words.append(sum(entries[4 * k + e] << (8 * e) for e in range(4)))
    return words


def normalize_tables(tables):
    if isinstance(tables, dict):
        for lane in LANES:
            luma, chroma = tables[lane]
            assert len(luma) == 16 and len(chroma) == 16
        return tables
    return tables_from_words(list(tables))


# whole block

def _candidate(levels, rec, dist, cost, lam, **intermediates):
    j = dist + lam * cost
    assert j < J_LIMIT, j
    result = dict(intermediates)
    result.update(levels=levels, rec=rec, dist=dist, rate=cost, j=j)
    return result


def process_block(src, pred, desc96, tables, enables3=0b111):
    """Every result of one block. enables3 holds CTRL bits 3:1 (bit 0 DCT_EN)."""
    desc = unpack_desc(desc96)
    lanes = normalize_tables(tables)
    half = desc["chroma"]
    lam = desc["lambda"]
    residual = residual_block(src, pred)

    eligible = desc["allowed"] & enables3
    if not desc["lossless"]:
        eligible &= 0b011

    coef = fdct2d(residual)
    levels = quantize(coef, desc["dc_fq"], desc["ac_fq"], desc["rnd"])
    deq = dequantize(levels, desc["dc_q"], desc["ac_q"])
    res = idct2d(deq)
    rec = reconstruct(pred, res)
    dct = _candidate(levels, rec, sse(src, rec), rate(levels, lanes["dct"][half], "dct"), lam,
                     coef=coef, deq=deq, res=res)

    coef = fidtx2d(residual)
    levels = quantize(coef, desc["dc_fq"], desc["ac_fq"], desc["rnd"])
    deq = dequantize(levels, desc["dc_q"], desc["ac_q"])
    res = iidtx2d(deq)
    rec = reconstruct(pred, res)
    idtx = _candidate(levels, rec, sse(src, rec), rate(levels, lanes["idtx"][half], "idtx"), lam,
                      coef=coef, deq=deq, res=res)

    levels = fwht2d(residual)
    deq = dequantize(levels, LOSSLESS_STEP, LOSSLESS_STEP)
    res = iwht2d(deq)
    assert res == residual, "lossless round trip failed"
    wht = _candidate(levels, list(src), 0, rate(levels, lanes["wht"][half], "wht"), lam,
                     deq=deq, res=res)

    kind, no_candidate = decide(dct["j"], idtx["j"], wht["j"], eligible)
    return {
        "desc": desc,
        "residual": residual,
        "eligible": eligible,
        "dct": dct,
        "idtx": idtx,
        "wht": wht,
        "type": kind,
        "no_candidate": no_candidate,
        "rec": [dct, idtx, wht][kind]["rec"],
        "levels": [dct, idtx, wht][kind]["levels"],
    }
