#!/usr/bin/env python3
"""Self-test of the reference model and of the vectors in tests/cases/."""

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import txd_model as model

FLAT_TABLES = {lane: ([5] * 16, [5] * 16) for lane in model.LANES}
_built = {}


def _vector_files():
    if not _built:
        _built.update(gen_cases.build(report=lambda line: None))
    return _built


def _random_residual(rng):
    return [rng.randint(-255, 255) for _ in range(16)]


def _sign_patterns(count, rng):
    patterns = [[255] * 16, [-255] * 16]
    while len(patterns) < count:
        patterns.append([rng.choice((-255, 255)) for _ in range(16)])
    return patterns


def _near_identity(residual, forward, inverse, q):
    coef = forward(residual)
    fq = min(65536 // q, 0xFFFF)
    levels = model.quantize(coef, fq, fq, 128)
    return inverse(model.dequantize(levels, q, q))


# lossless round trip

def test_wht_round_trip_random():
    rng = random.Random(11)
    for _ in range(50000):
        residual = _random_residual(rng)
        levels = model.fwht2d(residual)
        deq = model.dequantize(levels, model.LOSSLESS_STEP, model.LOSSLESS_STEP)
        assert deq == [4 * level for level in levels]
        assert model.iwht2d(deq) == residual


def test_wht_round_trip_extremes():
    rng = random.Random(12)
    for residual in _sign_patterns(4000, rng):
        deq = model.dequantize(model.fwht2d(residual), 4, 4)
        assert model.iwht2d(deq) == residual


def test_wht_1d_inverse():
    rng = random.Random(13)
    for _ in range(20000):
        values = [rng.randint(-1020, 1020) for _ in range(4)]
        forward = model.fwht4(values)
        assert model.iwht4([4 * v for v in forward], 2) == values
        assert model.iwht4(forward, 0) == values


def test_wht_levels_in_range():
    rng = random.Random(14)
    peak = max(max(map(abs, model.fwht2d(r))) for r in _sign_patterns(4000, rng))
    assert peak == 1020


# lossy round trips

def test_dct_round_trip_near_identity():
    rng = random.Random(21)
    for q, limit in ((1, 1), (4, 1)):
        worst = 0
        for _ in range(3000):
            residual = _random_residual(rng)
            res = _near_identity(residual, model.fdct2d, model.idct2d, q)
            worst = max(worst, max(abs(a - b) for a, b in zip(res, residual)))
        assert worst <= limit, (q, worst)


def test_idtx_round_trip_near_identity():
    rng = random.Random(22)
    for q in (1, 4, 8):
        for _ in range(3000):
            residual = _random_residual(rng)
            res = _near_identity(residual, model.fidtx2d, model.iidtx2d, q)
            assert res == residual, (q, residual, res)


def test_dct_matches_orthonormal_scale():
    rng = random.Random(23)
    for _ in range(2000):
        values = [rng.randint(-1020, 1020) for _ in range(4)]
        exact = []
        for k in range(4):
            scale = math.sqrt(0.25 if k == 0 else 0.5)
            exact.append(math.sqrt(2) * scale * sum(
                v * math.cos((2 * n + 1) * k * math.pi / 8) for n, v in enumerate(values)))
        assert all(abs(a - b) <= 1.0 for a, b in zip(model.fdct4(values), exact))


def test_idct4_inverts_fdct4():
    rng = random.Random(24)
    for _ in range(5000):
        values = [rng.randint(-2000, 2000) for _ in range(4)]
        back = model.idct4(model.fdct4(values))
        assert all(abs(2 * v - b) <= 2 for v, b in zip(values, back)), (values, back)


def _cos128(angle):
    return round(4096 * math.cos(angle * math.pi / 128))


def _spec_idct4(values):
    # inverse DCT for n = 2 written as the array permutation, B and H steps
    t = [values[0], values[2], values[1], values[3]]

    def rotate(a, b, angle, flip):
        x = t[a] * _cos128(angle) - t[b] * _cos128(angle - 64)
        y = t[a] * _cos128(angle - 64) + t[b] * _cos128(angle)
        t[a] = model.round12(x)
        t[b] = model.round12(y)
        if flip:
            t[a], t[b] = t[b], t[a]

    def hadamard(a, b):
        t[a], t[b] = model.clip16(t[a] + t[b]), model.clip16(t[a] - t[b])

    rotate(0, 1, 32, True)
    rotate(2, 3, 48, False)
    hadamard(0, 3)
    hadamard(1, 2)
    return t


# known values

def test_constants_from_cosines():
    assert model.C16 == _cos128(16)
    assert model.C32 == _cos128(32)
    assert model.C48 == _cos128(48)
    assert model.S2 == round(4096 * math.sqrt(2))


def test_idct4_matches_spec_butterflies():
    rng = random.Random(25)
    for _ in range(20000):
        values = [rng.randint(-32768, 32767) for _ in range(4)]
        assert model.idct4(values) == _spec_idct4(values), values


def test_dc_only_block():
    for e, dc in ((10, 320), (1, 31), (-1, -31), (255, 8159), (-255, -8159)):
        coef = model.fdct2d([e] * 16)
        assert coef[0] == dc, (e, coef[0])
        assert coef[1:] == [0] * 15


def test_dc_only_inverse():
    deq = [320] + [0] * 15
    assert model.idct2d(deq) == [10] * 16


def test_identity_known_values():
    assert model.fidtx2d([1] * 16) == [8] * 16
    assert model.fidtx2d([255] * 16) == [2041] * 16
    assert model.iidtx2d([8] * 16) == [1] * 16


def test_all_zero_block():
    src = [93] * 16
    desc = model.pack_desc(4, 4, 16384, 16384, 128, 3, 7, 1, 0)
    result = model.process_block(src, list(src), desc, FLAT_TABLES)
    for lane in model.LANES:
        assert result[lane]["levels"] == [0] * 16
        assert result[lane]["rec"] == src
        assert result[lane]["dist"] == 0
        assert result[lane]["rate"] == 80
        assert result[lane]["j"] == 240
    assert result["type"] == model.DCT_DCT and not result["no_candidate"]


def test_lossless_candidate():
    rng = random.Random(31)
    src = [rng.randrange(256) for _ in range(16)]
    pred = [rng.randrange(256) for _ in range(16)]
    desc = model.pack_desc(4, 4, 16384, 16384, 128, 0, 7, 1, 0)
    result = model.process_block(src, pred, desc, FLAT_TABLES)
    assert result["wht"]["rec"] == src and result["wht"]["dist"] == 0
    assert result["wht"]["j"] == 0


# quantizer

def test_quantize_rounding():
    assert model.quantize([100] + [0] * 15, 16384, 16384, 128)[0] == 25
    assert model.quantize([102] + [0] * 15, 16384, 16384, 128)[0] == 26
    assert model.quantize([-102] + [0] * 15, 16384, 16384, 128)[0] == -26
    assert model.quantize([101] + [0] * 15, 16384, 16384, 0)[0] == 25
    assert model.quantize([8160] * 16, 0, 0, 255) == [0] * 16
    assert model.quantize([8160, -8160], 65535, 65535, 255) == [8160, -8160]
    assert model.quantize([8160, -8160], 65535, 65535, 0) == [8159, -8159]


def test_quantize_dc_and_ac_factors():
    levels = model.quantize([400] * 16, 8192, 4096, 128)
    assert levels[0] == 50 and levels[1:] == [25] * 15


# clamps

def test_clip_functions():
    assert model.clip16(40000) == 32767 and model.clip16(-40000) == -32768
    assert model.clip16(-32768) == -32768 and model.clip16(32767) == 32767
    assert model.clip8u(-3) == 0 and model.clip8u(300) == 255 and model.clip8u(7) == 7


def test_dequantize_mask_and_clip():
    model.coverage.clear()
    assert model.dequantize([4098, -4098], 4095, 4095) == [4094, -4094]
    assert model.coverage["dequant_mask_in_range"] == 2
    assert model.dequantize([1000, -1000, 33, -33], 1000, 1000) == [32767, -32768, 32767, -32768]
    assert model.dequantize([8160] * 2, 4095, 4095) == [32767] * 2
    assert model.dequantize([3, -3, 0], 0, 7) == [0, -21, 0]


def test_idct_butterfly_clip():
    assert model.idct4([32767, 32767, 0, 32767])[0] == 32767
    assert model.idct4([-32768, -32768, 0, -32768])[0] == -32768
    model.coverage.clear()
    res = model.idct2d([32767, 32767, 0, 32767] * 4)
    assert model.coverage["idct_row_clip16"] and model.coverage["idct_col_clip16"]
    assert max(res) <= (32767 + 8) >> 4


def test_idtx_middle_clip():
    model.coverage.clear()
    assert model.iidtx2d([32767] * 16) == [2896] * 16
    assert model.iidtx2d([-32768] * 16) == [-2896] * 16
    assert model.coverage["iidtx_mid_clip16"] == 32


def test_reconstruct_clip():
    assert model.reconstruct([250, 3] + [0] * 14, [10, -10] + [0] * 14)[:2] == [255, 0]


def test_range_assertions():
    for bad in ([256] + [0] * 15, [-256] + [0] * 15):
        for transform in (model.fdct2d, model.fidtx2d, model.fwht2d):
            try:
                transform(bad)
            except AssertionError:
                continue
            raise AssertionError("residual out of range accepted")
    try:
        model.rate([1] * 16, [256] * 16)
    except AssertionError:
        return
    raise AssertionError("table entry above 255 accepted")


def test_forward_ranges():
    rng = random.Random(41)
    peak_t = peak_coef = 0
    for residual in _sign_patterns(3000, rng):
        t = model._columns([e << 2 for e in residual], model.fdct4)
        peak_t = max(peak_t, max(map(abs, t)))
        peak_coef = max(peak_coef, max(map(abs, model.fdct2d(residual))))
    assert peak_t <= model.DCT_INTERMEDIATE_LIMIT and peak_coef <= model.DCT_COEF_LIMIT
    assert peak_coef == 8159


# rate

def test_rate_escape():
    table = list(range(100, 116))
    assert model.level_cost(0, table) == 100
    assert model.level_cost(-14, table) == 114
    assert model.level_cost(15, table) == 115 + 8
    assert model.level_cost(-16, table) == 115 + 24
    assert model.level_cost(17, table) == 115 + 24
    assert model.level_cost(18, table) == 115 + 40
    assert model.level_cost(8160, table) == 115 + 8 + 16 * 12
    assert model.rate([8160] * 16, [255] * 16) == 16 * (255 + 200)


def test_rate_uses_plane_half():
    tables = {lane: ([10] * 16, [2] * 16) for lane in model.LANES}
    src = [50] * 16
    for tag, expected in ((0, 160), (1, 32), (2, 32), (3, 160), (12, 160), (13, 32)):
        desc = model.pack_desc(4, 4, 16384, 16384, 128, 1, 7, 1, tag)
        assert model.process_block(src, list(src), desc, tables)["dct"]["rate"] == expected


# decision

def test_decide_ties():
    assert model.decide(5, 5, 5, 0b111) == (model.DCT_DCT, False)
    assert model.decide(6, 5, 5, 0b111) == (model.IDTX, False)
    assert model.decide(5, 6, 5, 0b111) == (model.DCT_DCT, False)
    assert model.decide(6, 6, 5, 0b111) == (model.WHT, False)
    assert model.decide(5, 5, 5, 0b110) == (model.IDTX, False)
    assert model.decide(5, 5, 5, 0b101) == (model.DCT_DCT, False)
    assert model.decide(0, 0, 0, 0b100) == (model.WHT, False)


def test_decide_eligibility():
    assert model.decide(0, 1, 2, 0b110) == (model.IDTX, False)
    assert model.decide(0, 1, 2, 0b100) == (model.WHT, False)
    assert model.decide(0, 1, 2, 0) == (model.DCT_DCT, True)
    assert model.decide(9, 1, 2, (False, True, True)) == (model.IDTX, False)


def test_eligibility_from_descriptor():
    src = [7] * 16
    for combination in range(16):
        for enables in range(8):
            allowed = combination & 7
            lossless = combination >> 3
            desc = model.pack_desc(4, 4, 16384, 16384, 128, 1, allowed, lossless, 0)
            result = model.process_block(src, list(src), desc, FLAT_TABLES, enables)
            expected = allowed & enables & (0b111 if lossless else 0b011)
            assert result["eligible"] == expected
            assert result["no_candidate"] == (expected == 0)


def test_j_width():
    src = [0, 255] * 8
    pred = [255, 0] * 8
    desc = model.pack_desc(4095, 4095, 65535, 65535, 255, 0xFFFFFF, 7, 1, 0)
    result = model.process_block(src, pred, desc, {lane: ([255] * 16,) * 2 for lane in model.LANES})
    assert max(result[lane]["j"] for lane in model.LANES) < 1 << 38


# descriptor and tables

def test_descriptor_fields():
    rng = random.Random(51)
    for _ in range(1000):
        fields = [rng.randrange(1 << w) for w in (12, 12, 16, 16, 8, 24, 3, 1, 4)]
        desc = model.pack_desc(*fields)
        unpacked = model.unpack_desc(desc)
        names = ("dc_q", "ac_q", "dc_fq", "ac_fq", "rnd", "lambda", "allowed", "lossless", "tag")
        assert [unpacked[name] for name in names] == fields
        assert unpacked["plane"] == fields[8] % 3
    assert model.unpack_desc(1 << 91)["lossless"] == 1
    assert model.unpack_desc(1 << 88)["allowed"] == 1
    assert model.unpack_desc(0xFFF << 12)["ac_q"] == 0xFFF


def test_table_word_layout():
    tables = {lane: (list(range(16 * k, 16 * k + 16)), list(range(100 + 16 * k, 116 + 16 * k)))
              for k, lane in enumerate(model.LANES)}
    words = model.tables_to_words(tables)
    assert words[0] == 0x03020100
    assert words[3] == 0x0F0E0D0C
    assert words[4] == 0x67666564
    assert words[8] == 0x13121110
    assert model.tables_from_words(words) == tables


# vectors

def test_reference_tables():
    sets = gen_cases.table_sets()
    for half in (0, 1):
        assert len({sets[0][lane][half][0] for lane in model.LANES}) == 1
        for lane in model.LANES:
            costs = sets[0][lane][half]
            assert all(a < b for a, b in zip(costs, costs[1:]))
    for lane in model.LANES:
        assert all(c <= l for l, c in zip(*sets[0][lane]))
    for alternate in sets[1:]:
        changes = sum(a != b for lane in model.LANES for half in (0, 1)
                      for a, b in zip(alternate[lane][half], sets[0][lane][half]))
        assert changes >= 3


def test_record_fields():
    rng = random.Random(61)
    tables = gen_cases.table_sets()[0]
    for _ in range(50):
        src = [rng.randrange(256) for _ in range(16)]
        pred = [rng.randrange(256) for _ in range(16)]
        desc = model.pack_desc(*[rng.randrange(1 << w) for w in (12, 12, 16, 16, 8, 24, 3, 1, 4)])
        result = model.process_block(src, pred, desc, tables)
        fields = gen_cases.unpack_record(gen_cases.pack_record(src, pred, desc, result))
        assert fields["desc"] == desc and fields["src"] == src and fields["pred"] == pred
        for lane in model.LANES:
            assert fields[lane + "_levels"] == result[lane]["levels"]
            assert fields[lane + "_rate"] == result[lane]["rate"]
        assert fields["dct_rec"] == result["dct"]["rec"]
        assert fields["idtx_sse"] == result["idtx"]["dist"]
        assert fields["type"] == result["type"] and fields["spare"] == 0
    record = gen_cases.pack_record([1] + [0] * 15, [0] * 16, 0, result)
    assert (record >> 96) & 0xFF == 1


def test_vectors_match_model():
    files = _vector_files()
    sets = [model.tables_from_words(gen_cases.read_hex_lines(files["tables.hex"])[24 * k:24 * k + 24])
            for k in range(4)]
    assert len(gen_cases.read_hex_lines(files["tables.hex"])) == 96
    for name in gen_cases.SET_NAMES:
        lines = files[name + ".hex"]
        assert lines[0] == gen_cases.HEADER
        assert all(len(line) == 384 for line in lines[1:])
        records = gen_cases.read_hex_lines(lines)
        assert records[-1] == gen_cases.SENTINEL
        assert gen_cases.SENTINEL not in records[:-1]
        for record in records[:-1]:
            fields = gen_cases.unpack_record(record)
            result = model.process_block(fields["src"], fields["pred"], fields["desc"], sets[0])
            assert gen_cases.pack_record(fields["src"], fields["pred"], fields["desc"], result) == record


def test_committed_vectors_current():
    files = _vector_files()
    for name, lines in files.items():
        path = os.path.join(gen_cases.CASES_DIR, name)
        assert os.path.exists(path), path
        with open(path) as handle:
            assert handle.read() == "\n".join(lines) + "\n", name + " is out of date"


# vectors at the rounding edges and escape boundaries

def _records(name):
    return [gen_cases.unpack_record(record)
            for record in gen_cases.read_hex_lines(_vector_files()[name + ".hex"])[:-1]]


def _moved_levels(residual, site, amount):
    # forward transform and identity quantizer with one product moved by amount before rounding
    def products(values, pass_name, index):
        result = gen_cases.fdct4_products(values)
        for k in range(4):
            if site == (pass_name, index, k):
                result[k] += amount
        return [model.round12(p) for p in result]

    if site[0] == "identity":
        levels = []
        for position, e in enumerate(residual):
            t = (e << 2) * model.S2 + (amount if site == ("identity", 1, position) else 0)
            coef = model.round12(model.round12(t) * model.S2 + (amount if site == ("identity", 2, position) else 0))
            levels.append(coef)
        return model.quantize(levels, 0xFFFF, 0xFFFF, 128)
    t = [0] * 16
    for c in range(4):
        values = products([residual[4 * r + c] << 2 for r in range(4)], "column", c)
        for r in range(4):
            t[4 * r + c] = values[r]
    coef = []
    for r in range(4):
        coef += products(t[4 * r:4 * r + 4], "row", r)
    return model.quantize(coef, 0xFFFF, 0xFFFF, 128)


def test_fdct4_products():
    rng = random.Random(71)
    for _ in range(5000):
        values = [rng.randint(-2885, 2885) for _ in range(4)]
        assert [model.round12(p) for p in gen_cases.fdct4_products(values)] == model.fdct4(values)


def test_edge_targets_reachable():
    assert gen_cases.EDGE_TARGETS[("column", 0)] == (-64, 0)
    for _, at in gen_cases.EDGE_TARGETS.values():
        assert at >= 0
    offsets = {gen_cases.edge_offset(4 * (model.C48 * d1 + model.C16 * d0))
               for d0 in range(-20, 21) for d1 in range(-510, 511)}
    assert {-4, 0} <= offsets and not any(-4 < o < 0 for o in offsets)


def test_rounding_edges_reach_levels():
    # every forward product, moved across its rounding point, changes a level of an extremes record
    # whose only allowed candidate carries it to ec_data
    missing = set(gen_cases.all_edges())
    for fields in _records("extremes"):
        desc = model.unpack_desc(fields["desc"])
        if not gen_cases._identity_levels(desc) or desc["allowed"] not in (0b001, 0b010):
            continue
        residual = model.residual_block(fields["src"], fields["pred"])
        lane = "dct" if desc["allowed"] == 0b001 else "idtx"
        levels = fields[lane + "_levels"]
        assert _moved_levels(residual, ("identity", 1, 0) if lane == "idtx" else ("row", 0, 0), 0) == levels
        for site, offset in gen_cases.forward_edges(residual).items():
            if (site[0] == "identity") != (lane == "idtx"):
                continue
            for side in gen_cases.EDGE_SIDES:
                if (site, side) in missing and offset == gen_cases._target(site, side):
                    amount = -offset if side == "below" else -offset - 1
                    if _moved_levels(residual, site, amount) != levels:
                        missing.discard((site, side))
    assert not missing, sorted(missing)


def _rate_with(levels, table16, magnitude_bit):
    # the rate with one bit of the magnitude taken as 0 in the escape compare
    total = 0
    for level in levels:
        m = abs(level)
        cost = table16[min(m, 15)]
        if (m & ~(1 << magnitude_bit)) >= 15:
            cost += 8 + 16 * ((m - 14).bit_length() - 1)
        total += cost
    return total


def test_escape_compare_bits_change_decisions():
    # for each lane and each magnitude bit that the lane reaches, a ties record whose decision
    # changes when that bit is lost in the escape compare
    tables = gen_cases.table_sets()[0]
    results = [model.process_block(f["src"], f["pred"], f["desc"], tables) for f in _records("ties")]
    for lane_index, lane in enumerate(model.LANES):
        for bit in range(13):
            if (1 << bit) + 14 > gen_cases.LEVEL_PEAKS[lane]:
                continue
            flipped = False
            for result in results:
                half = result["desc"]["chroma"]
                cost = [result[name]["j"] for name in model.LANES]
                wrong = _rate_with(result[lane]["levels"], tables[lane][half], bit)
                cost[lane_index] += result["desc"]["lambda"] * (wrong - result[lane]["rate"])
                if model.decide(*cost, result["eligible"])[0] != result["type"]:
                    flipped = True
                    break
            assert flipped, (lane, bit)


def test_rate_edges_flip_both_ways():
    tables = gen_cases.table_sets()[0]
    results = [model.process_block(f["src"], f["pred"], f["desc"], tables) for f in _records("ties")]
    assert gen_cases.escape_targets() <= gen_cases.rate_edge_coverage(results)
    for result in results:
        eligible = [k for k in range(3) if (result["eligible"] >> k) & 1]
        if len(eligible) != 2:
            continue
        for lane in eligible:
            for error in (-1, 1):
                cost = [result[name]["j"] for name in model.LANES]
                cost[lane] += result["desc"]["lambda"] * error
                changed = model.decide(*cost, result["eligible"])[0] != result["type"]
                gap = cost[lane] - cost[sum(eligible) - lane] - result["desc"]["lambda"] * error
                earlier = lane == min(eligible)
                expected = (gap == 0 and (error > 0) == earlier) or (gap == (1 if earlier else -1) and
                                                                     (error < 0) == earlier)
                if expected:
                    assert changed, (result["desc"], lane, error)


def test_id_versions():
    assert model.id_value("1.0") == 0x54584401
    assert model.id_value("1.1") == model.id_value("1.0")
    assert model.id_value("1.2") == 0x54584402
    assert model.id_value("2.0") == 0x54584420
    assert model.id_value("3.0") == 0x54584430
    assert model.id_value("3.1") == 0x54584431
    assert model.id_value("4.0") == 0x54584440
    assert model.id_value("4.1") == 0x54584441
    assert model.id_value() == model.id_value("4.1")
    assert model.VERSIONS["3.0"] >> 4 == 3 and model.VERSIONS["3.0"] & 0xF == 0
    assert model.VERSIONS["3.1"] >> 4 == 3 and model.VERSIONS["3.1"] & 0xF == 1
    assert model.VERSIONS["4.0"] >> 4 == 4 and model.VERSIONS["4.0"] & 0xF == 0
    assert model.VERSIONS["4.1"] >> 4 == 4 and model.VERSIONS["4.1"] & 0xF == 1


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
        else:
            print("pass " + name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
