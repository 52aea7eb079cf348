import os
import random
import struct
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aru_model as model
from aru_protocol import ReducerModel

NEG_INF = 0xFF800000
POS_INF = 0x7F800000
ONE = 0x3F800000
BF16_ONE = 0x3F80
EXACT_ONE = (False, 0, -24, 1 << 24)


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def bf16(x):
    bits = f32(x)
    assert bits & 0xFFFF == 0, x
    return bits >> 16


def head(m_list, l_list, columns=None):
    columns = columns or [[0] * 128 for _ in range(8)]
    return [(d, m_list[d], l_list[d], columns[d]) for d in range(8)]


def single_column(values):
    columns = [[0] * 128 for _ in range(8)]
    for d, v in enumerate(values):
        columns[d][0] = v
    return columns


# EXP2 TABLE

def test_exp2_table_range_and_order():
    table = model.exp2_table()
    assert len(table) == 256
    assert table[0] == 0
    assert all(128 <= t <= 255 for t in table[1:])
    assert all(table[i] >= table[i + 1] for i in range(1, 255))


def test_exp2_table_values():
    table = model.exp2_table()
    assert table[1] == 255
    assert table[64] == 215
    assert table[128] == 181
    assert table[192] == 152
    assert table[255] == 128


def test_exp2_table_rounding_exact():
    # T - 1/2 < 128 * 2^(1 - i/256) < T + 1/2, raised to the 256th power
    table = model.exp2_table()
    for i in range(1, 256):
        scaled = 1 << (2048 - i + 256)
        assert (2 * table[i] - 1) ** 256 < scaled < (2 * table[i] + 1) ** 256, i


# SCALE FACTORS

def test_scale_factors_steps():
    m_list = [f32(x) for x in (3.0, 2.0, 2.5, 3.0 - 2 ** -16, 3.0 - 2 ** -8, 3.0 - 255 * 2 ** -16, -100.0, 3.0)]
    m_out, scales = model.scale_factors(m_list)
    assert m_out == f32(3.0)
    assert scales[0] == BF16_ONE
    assert scales[1] == 0x3F00
    assert scales[2] == 0x3F00 | (181 - 128)
    assert scales[3] == BF16_ONE
    assert scales[4] == 0x3F7F
    assert scales[5] == BF16_ONE
    assert scales[7] == BF16_ONE
    assert scales[6] == (127 - 103) << 7


def test_scale_factor_flush():
    assert model.scale_bf16(126 << 16) == 0x0080
    assert model.scale_bf16((126 << 16) + 0x100) == 0
    assert model.scale_bf16((125 << 16) + 0x100) == 0x0080 | (model.EXP2[1] - 128)
    assert model.scale_bf16(127 << 16) == 0
    m_list = [f32(20.0), f32(-120.0)] + [NEG_INF] * 6
    _, scales = model.scale_factors(m_list)
    assert scales[1] == 0


def test_scale_factor_low_bits_dropped():
    assert model.scale_bf16(0xFF) == BF16_ONE
    assert model.scale_bf16(0x100) == 0x3F00 | (model.EXP2[1] - 128)


def test_max_clamp_and_zero():
    m_list = [f32(1e10), f32(2e10)] + [NEG_INF] * 6
    m_out, scales = model.scale_factors(m_list)
    assert m_out == f32(2e10)
    assert scales[:2] == [BF16_ONE, BF16_ONE]
    m_list = [0x80000000, 0x00000001] + [f32(-1.0)] * 6
    m_out, scales = model.scale_factors(m_list)
    assert m_out == 0
    assert scales[:3] == [BF16_ONE, BF16_ONE, 0x3F00]


def test_m_minus_inf_some():
    columns = single_column([bf16(1.0), bf16(1000.0)] + [0] * 6)
    m_list = [f32(0.0), NEG_INF] + [NEG_INF] * 6
    l_list = [f32(2.0), f32(5.0)] + [0] * 6
    m_out, l_out, results = model.merge_head(head(m_list, l_list, columns))
    assert m_out == 0
    assert l_out == f32(2.0)
    assert results[0] == bf16(0.5)
    assert results[1] == 0


def test_all_devices_absent():
    m_out, l_out, results = model.merge_head(head([NEG_INF] * 8, [f32(1.0)] * 8, single_column([BF16_ONE] * 8)))
    assert m_out == NEG_INF
    assert l_out == 0
    assert results == [model.BF16_NAN] * 128


# HEAD INVALID

def test_head_invalid_cases():
    base_m = [f32(1.0)] * 8
    base_l = [f32(1.0)] * 8
    for d, m, l in ((3, 0x7FC00000, None), (0, POS_INF, None), (5, 0x7F800001, None), (4, 0xFFC00001, None),
                    (7, None, 0x7FC00000), (2, None, POS_INF), (1, None, NEG_INF)):
        m_list = list(base_m)
        l_list = list(base_l)
        if m is not None:
            m_list[d] = m
        if l is not None:
            l_list[d] = l
        m_out, l_out, results = model.merge_head(head(m_list, l_list, single_column([BF16_ONE] * 8)))
        assert (m_out, l_out) == (model.FP32_NAN, model.FP32_NAN)
        assert results == [model.BF16_NAN] * 128
    m_list = list(base_m)
    m_list[4] = NEG_INF
    m_out, _, results = model.merge_head(head(m_list, base_l, single_column([BF16_ONE] * 8)))
    assert m_out == ONE and results[0] != model.BF16_NAN


# SUM L

def test_sum_fp32_ties_to_even():
    s_list = [BF16_ONE, BF16_ONE] + [0] * 6
    assert model.sum_l(s_list, [ONE, f32(2 ** -24)] + [0] * 6) == ONE
    assert model.sum_l(s_list, [ONE, f32(3 * 2 ** -24)] + [0] * 6) == ONE + 2
    assert model.sum_l(s_list, [ONE, f32(-(2 ** -25))] + [0] * 6) == ONE
    assert model.sum_l(s_list, [ONE, f32(-(3 * 2 ** -25))] + [0] * 6) == 0x3F7FFFFE
    assert model.sum_l(s_list, [ONE, f32(2 ** -24 + 2 ** -40)] + [0] * 6) == ONE + 1


def test_sum_fused_single_rounding():
    # s * l alone rounds to 2^-24, which would make a tie with 1.0 and give 1.0
    s_list = [BF16_ONE, 0x3F81] + [0] * 6
    assert model.round_exact(129 * 0xFE03F9, -55, 23) == 0x33800000
    assert model.sum_l(s_list, [ONE, 0x337E03F9] + [0] * 6) == ONE + 1


def test_sum_device_order():
    s_list = [BF16_ONE] * 3 + [0] * 5
    forward = model.sum_l(s_list, [f32(1.0), f32(2 ** -24), f32(2 ** -24)] + [0] * 5)
    backward = model.sum_l(s_list, [f32(2 ** -24), f32(2 ** -24), f32(1.0)] + [0] * 5)
    assert forward == ONE
    assert backward == ONE + 1


def test_sum_subnormal_and_flush():
    # the flushed step is the last one, so no later step can hide it
    s_list = [BF16_ONE] * 8
    assert model.sum_l(s_list, [0x00400000] * 8) == 0
    assert model.sum_l([0] * 7 + [0x0080], [0] * 7 + [f32(0.75)]) == 0
    assert model.sum_l([0] * 7 + [0x0080], [0] * 7 + [f32(-0.75)]) == 0
    assert model.sum_l([0] * 7 + [0x0081], [0] * 7 + [(126 << 23) | 0x7E03F8]) == 0x00800000
    assert model.sum_l([0] * 7 + [0x0080], [0] * 7 + [0x3F7FFFFF]) == 0
    assert model.sum_l(s_list, [f32(1.0), f32(-1.0)] + [0] * 6) == 0
    assert model.sum_l(s_list, [f32(-1.0), f32(1.0)] + [0] * 6) == 0


def test_sum_negative_and_overflow():
    s_list = [BF16_ONE] * 8
    assert model.sum_l(s_list, [f32(-3.0)] + [0] * 7) == f32(-3.0)
    big = f32(3.0e38)
    assert model.sum_l(s_list, [big, big] + [0] * 6) == POS_INF
    assert model.sum_l(s_list, [big, big, f32(-3.0e38)] + [0] * 5) == POS_INF
    assert model.sum_l(s_list, [f32(-3.0e38)] * 2 + [big] * 6) == NEG_INF


def test_l_zero_gives_nan_elements():
    m_list = [f32(1.0)] * 8
    l_list = [0] * 8
    m_out, l_out, results = model.merge_head(head(m_list, l_list, single_column([BF16_ONE] * 8)))
    assert m_out == ONE and l_out == 0
    assert results == [model.BF16_NAN] * 128


def test_l_negative_result_sign():
    m_list = [f32(0.0)] + [NEG_INF] * 7
    l_list = [f32(-2.0)] + [0] * 7
    _, l_out, results = model.merge_head(head(m_list, l_list, single_column([bf16(3.0)] + [0] * 7)))
    assert l_out == f32(-2.0)
    assert results[0] == bf16(-1.5)
    assert results[1] == 0


def test_l_overflow_inf():
    m_list = [f32(0.0)] * 8
    l_list = [f32(3.0e38)] * 8
    _, l_out, results = model.merge_head(head(m_list, l_list, single_column([BF16_ONE] * 8)))
    assert l_out == POS_INF
    assert results == [model.BF16_NAN] * 128


# RECIPROCAL

def test_reciprocal_invalid():
    for bits in (0, 0x80000000, 0x00000005, POS_INF, NEG_INF, model.FP32_NAN):
        assert model.reciprocal(bits)[0] is True


def test_reciprocal_seed():
    # 2^17 / 129 = 1016.06, 2^17 / 131 = 1000.55, 2^17 / 255 = 514.01
    assert model.reciprocal_seed(0) == 1016
    assert model.reciprocal_seed(1) == 1001
    assert model.reciprocal_seed(63) == 514
    for index in range(64):
        exact = Fraction(2 ** 17, 129 + 2 * index)
        assert exact - Fraction(1, 2) <= model.reciprocal_seed(index) < exact + Fraction(1, 2)


def test_reciprocal_known():
    assert model.reciprocal(ONE) == (False, 0, -24, 0xFFFFFF)
    assert model.reciprocal(f32(-2.0)) == (False, 1, -25, 0xFFFFFF)
    assert model.reciprocal(0x3F810204) == (False, 0, -24, 127 << 17)


def test_reciprocal_error_bound():
    # an exhaustive sweep of the fraction gives 1 - 2^-22 < R * L < 1 + 2^-30
    rng = random.Random(7)
    samples = [rng.getrandbits(23) for _ in range(20000)] + [0, 1, (1 << 23) - 1, 1 << 22]
    samples += [(idx << 17) + delta for idx in range(64) for delta in (0, 1, (1 << 17) - 1)]
    for frac in samples:
        exponent = rng.randrange(1, 255)
        sign = rng.getrandbits(1)
        bits = sign << 31 | exponent << 23 | frac
        invalid, r_sign, r_exp, r_man = model.reciprocal(bits)
        assert not invalid and r_sign == sign
        assert (1 << 23) <= r_man <= (1 << 24)
        product = Fraction(r_man) * Fraction(2) ** r_exp * abs(model.to_fraction(bits, 23))
        assert 1 - Fraction(1, 2 ** 22) < product < 1 + Fraction(1, 2 ** 30), hex(bits)


# LANE

def lane(values, recip=EXACT_ONE, scales=None):
    scales = scales or [BF16_ONE] * 8
    padded = list(values) + [0] * (8 - len(values))
    return model.lane_element(scales, padded, recip)


def test_lane_simple():
    assert lane([bf16(1.0), bf16(2.0), bf16(-0.5)]) == bf16(2.5)
    assert lane([bf16(1.0)], scales=[0x3F00] + [BF16_ONE] * 7) == bf16(0.5)
    assert lane([]) == 0
    assert lane([bf16(1.0), bf16(-1.0)]) == 0


def test_lane_bf16_ties_to_even():
    assert lane([bf16(1.0), bf16(2 ** -8)]) == BF16_ONE
    assert lane([bf16(1.0), bf16(3 * 2 ** -8)]) == 0x3F82
    assert lane([bf16(1.0), bf16(2 ** -8), bf16(2 ** -20)]) == 0x3F81
    assert lane([bf16(-1.0), bf16(-(2 ** -8))]) == 0xBF80


def test_lane_fp32_tie_before_bf16():
    assert lane([bf16(1.5), bf16(2 ** -24)], recip=model.reciprocal(0x3F810204)) == 0x3FBE
    assert lane([bf16(1.5), bf16(3 * 2 ** -24)], recip=model.reciprocal(0x3F810204)) == 0x3FBF
    assert lane([bf16(1.0), bf16(2 ** -8), bf16(2 ** -24)]) == BF16_ONE


def test_lane_truncates_magnitude():
    # the negative term is 16.125 units; truncation keeps 16, a floor would give 17
    assert lane([0x3F81, 0x3B80, 0xB381]) == 0x3F82
    assert lane([bf16(1.0), bf16(2 ** -29)]) == BF16_ONE
    assert lane([bf16(2 ** -30), bf16(2 ** -30)], recip=EXACT_ONE) == bf16(2 ** -29)
    assert lane([bf16(1.0), bf16(1.0 * 2 ** -30)] * 4) == bf16(4.0)


def test_lane_truncation_spread():
    recip = model.reciprocal(ONE)
    assert lane([bf16(2.0 ** 40), bf16(2.0 ** 9)]) == bf16(2.0 ** 40)
    assert lane([bf16(1.0), bf16(-(2 ** -29))], recip=EXACT_ONE) == 0x3F80
    assert lane([bf16(1.0), bf16(-(2 ** -22))], recip=recip) == 0x3F80
    # a shift of 29 still leaves one unit, which breaks an FP32 tie upwards
    scales = [BF16_ONE] * 3 + [0x3F7F] + [BF16_ONE] * 4
    assert lane([bf16(1.0), bf16(2 ** -8), bf16(2 ** -24)], scales=scales) == BF16_ONE
    assert lane([bf16(1.0), bf16(2 ** -8), bf16(2 ** -24), 0x31FF], scales=scales) == 0x3F81


def test_lane_subnormal_flush():
    assert lane([0x0040]) == 0
    assert lane([0x8001, bf16(1.0)]) == BF16_ONE
    assert lane([0x0080], recip=(False, 0, -25, 1 << 24)) == 0
    assert lane([0x00FF], recip=(False, 0, -25, 1 << 24)) == 0
    assert lane([0x00FF], recip=(False, 0, -24, (1 << 23) + (1 << 15))) == 0x0080
    assert lane([0x0081], recip=(False, 0, -25, 1 << 24)) == 0
    assert lane([0x0080], recip=(False, 0, -25, (1 << 24) - 1)) == 0
    assert lane([0x8080], recip=(False, 0, -25, (1 << 24) - 1)) == 0
    assert lane([0x0080], recip=(False, 1, -25, (1 << 24) - 1)) == 0


def test_lane_inf_nan_inputs():
    assert lane([0x7F80]) == model.BF16_NAN
    assert lane([bf16(1.0), 0xFF80]) == model.BF16_NAN
    assert lane([bf16(1.0), 0x7F81]) == model.BF16_NAN
    assert lane([bf16(1.0), 0x7F80], scales=[BF16_ONE, 0] + [BF16_ONE] * 6) == model.BF16_NAN
    assert lane([bf16(1.0)], recip=(True, 0, 0, 0)) == model.BF16_NAN


def test_lane_overflow():
    biggest = 0x7F7F
    assert lane([biggest] * 8) == 0x7F80
    assert lane([biggest | 0x8000] * 8) == 0xFF80
    assert lane([biggest] * 8, recip=(False, 1, -24, 1 << 24)) == 0xFF80
    assert lane([biggest]) == biggest
    assert lane([bf16(2.0 ** 100)], recip=(False, 0, 30 - 24, 1 << 24)) == 0x7F80
    assert lane([bf16(1.0)], recip=(False, 0, 127 - 24, 1 << 24)) == 0x7F00


def test_lane_matches_exact_quotient():
    # with exact arithmetic the result is within one BF16 unit of sum / L
    rng = random.Random(3)
    for _ in range(300):
        m_list = [f32(rng.uniform(-20, 20)) for _ in range(8)]
        l_list = [f32(rng.uniform(0.5, 100)) for _ in range(8)]
        columns = [[bf16_near(rng.gauss(0, 1)) for _ in range(128)] for _ in range(8)]
        m_out, l_out, results = model.merge_head(head(m_list, l_list, columns))
        _, scales = model.scale_factors(m_list)
        big_l = model.to_fraction(l_out, 23)
        for e in range(0, 128, 17):
            exact = sum(model.to_fraction(scales[d], 7) * model.to_fraction(columns[d][e], 7) for d in range(8)) / big_l
            got = model.to_fraction(results[e], 7)
            assert abs(got - exact) <= abs(exact) * Fraction(1, 2 ** 7) + Fraction(1, 2 ** 40)


def bf16_near(x):
    return f32(x) >> 16


def test_head_order_independent():
    rng = random.Random(5)
    m_list = [f32(rng.uniform(-5, 5)) for _ in range(8)]
    l_list = [f32(rng.uniform(1, 4)) for _ in range(8)]
    columns = [[bf16_near(rng.gauss(0, 2)) for _ in range(128)] for _ in range(8)]
    packets = head(m_list, l_list, columns)
    reference = model.merge_head(packets)
    for _ in range(10):
        rng.shuffle(packets)
        assert model.merge_head(packets) == reference


def test_packing():
    elements = list(range(0x100, 0x180))
    words = model.pack_groups(elements)
    assert words[0] == 0x0103010201010100
    assert model.unpack_groups(words) == elements


# SLOT PROTOCOL

def random_head(rng, spread=10.0):
    m_list = [f32(rng.uniform(-spread, spread)) for _ in range(8)]
    l_list = [f32(rng.uniform(0.5, 50.0)) for _ in range(8)]
    columns = [[bf16_near(rng.gauss(0, 1)) for _ in range(128)] for _ in range(8)]
    return head(m_list, l_list, columns)


def started(base_tag=0, **options):
    reducer = ReducerModel(**options)
    reducer.set_base_tag(base_tag)
    reducer.set_enable(True)
    return reducer


def send(reducer, tag, packet):
    device, max_bits, sum_bits, elements = packet
    reducer.send_packet(tag, device, max_bits, sum_bits, elements)


def legal_order(rng, tags, heads):
    # every packet of tag t before any packet of tag t + 8: shuffle within groups of eight tags
    order = []
    for start in range(0, len(tags), 4):
        batch = [(tag, packet) for tag in tags[start:start + 4] for packet in heads[tag]]
        rng.shuffle(batch)
        order += batch
    return order


def test_protocol_shuffled_arrivals():
    rng = random.Random(11)
    tags = [(250 + n) & 0xFF for n in range(12)]
    heads = {tag: random_head(rng) for tag in tags}
    expected = [(tag,) + model.merge_head(heads[tag]) for tag in tags]
    for _ in range(6):
        reducer = started(250)
        for tag, packet in legal_order(rng, tags, heads):
            send(reducer, tag, packet)
        assert reducer.pop_heads() == expected
        assert (reducer.dup_count, reducer.range_count, reducer.frame_count) == (0, 0, 0)
        assert reducer.buffer_empty and not reducer.stalled


def test_protocol_duplicate_dropped():
    rng = random.Random(12)
    packets = random_head(rng)
    reducer = started(5)
    other = (packets[2][0], packets[2][1], packets[2][2], [bf16(1.0)] * 128)
    for packet in packets[:4]:
        send(reducer, 5, packet)
    send(reducer, 5, other)
    send(reducer, 5, packets[3])
    for packet in packets[4:]:
        send(reducer, 5, packet)
    assert reducer.pop_heads() == [(5,) + model.merge_head(packets)]
    assert reducer.dup_count == 2 and reducer.range_count == 0


def test_protocol_late_copy():
    rng = random.Random(13)
    packets = random_head(rng)
    reducer = started(0)
    for packet in packets:
        send(reducer, 0, packet)
    send(reducer, 0, packets[0])
    send(reducer, 0x81, packets[1])
    assert reducer.range_count == 2 and reducer.dup_count == 0
    assert len(reducer.pop_heads()) == 1 and reducer.buffer_empty


def test_protocol_copy_before_retire_is_duplicate():
    rng = random.Random(14)
    packets = random_head(rng)
    reducer = started(0, hold_retire=True)
    for packet in packets:
        send(reducer, 0, packet)
    send(reducer, 0, packets[6])
    assert reducer.dup_count == 1 and reducer.pop_heads() == []
    assert reducer.drain() == 1
    assert reducer.pop_heads()[0][0] == 0


def test_protocol_wait_ahead():
    rng = random.Random(15)
    first = random_head(rng)
    ahead = random_head(rng)
    reducer = started(0, hold_retire=True)
    for packet in first:
        send(reducer, 0, packet)
    send(reducer, 8, ahead[0])
    send(reducer, 1, ahead[1])
    assert reducer.waiting and reducer.occupied == 0x01
    assert reducer.range_count == 0
    reducer.drain()
    assert not reducer.waiting
    assert reducer.occupied == 0x03
    assert reducer.arrived[0][0] and reducer.arrived[1][1]


def test_protocol_stall_when_rule_broken():
    rng = random.Random(16)
    packets = random_head(rng)
    reducer = started(0)
    send(reducer, 8, packets[0])
    send(reducer, 0, packets[1])
    assert reducer.waiting and reducer.stalled and reducer.occupied == 0
    reducer.core_reset()
    assert not reducer.waiting and reducer.stalled
    reducer.set_enable(True)
    assert not reducer.stalled and reducer.frame_count == 0
    assert reducer.occupied == 0x01


def test_protocol_framing():
    rng = random.Random(17)
    packets = random_head(rng)
    reducer = started(0)
    send(reducer, 0, packets[1])
    for _ in range(3):
        reducer.send_beat(False)
    assert reducer.frame_count == 1

    device, max_bits, sum_bits, elements = packets[0]
    reducer.send_beat(True, 0, device, max_bits, sum_bits, [bf16(1.0)] * 32)
    reducer.send_beat(False, 0, device, max_bits, sum_bits, [bf16(1.0)] * 32)
    assert reducer.frame_count == 1
    send(reducer, 0, packets[0])
    assert reducer.frame_count == 2 and reducer.arrived[0][device]

    reducer.send_beat(True, 0, 7, 0, 0)
    send(reducer, 0, packets[6])
    assert reducer.frame_count == 3 and reducer.arrived[0][6] and not reducer.arrived[0][7]

    for _ in range(2):
        reducer.send_beat(False)
    assert reducer.frame_count == 4
    for packet in packets[2:6] + packets[7:]:
        send(reducer, 0, packet)
    assert reducer.pop_heads() == [(0,) + model.merge_head(packets)]


def test_protocol_reset_discard_silent():
    reducer = ReducerModel()
    reducer.set_enable(True)
    reducer.send_beat(False)
    reducer.send_beat(False)
    assert reducer.frame_count == 0
    reducer.send_beat(True, 3, 0, 0, 0)
    reducer.core_reset()
    reducer.set_base_tag(3)
    reducer.set_enable(True)
    reducer.send_beat(False)
    reducer.send_beat(False)
    reducer.send_beat(False)
    assert reducer.frame_count == 0 and reducer.occupied == 0
    reducer.send_packet(3, 0, 0, 0, [0] * 128)
    reducer.send_beat(False)
    reducer.send_beat(False)
    assert reducer.frame_count == 1 and reducer.occupied == 1 << 3


def test_protocol_enable_and_base_tag():
    rng = random.Random(18)
    packets = random_head(rng)
    reducer = ReducerModel()
    reducer.set_base_tag(40)
    send(reducer, 40, packets[0])
    assert reducer.stalled and reducer.occupied == 0
    reducer.set_enable(True)
    assert not reducer.stalled and reducer.occupied == 1 << 0
    reducer.set_enable(False)
    reducer.set_base_tag(90)
    reducer.set_enable(True)
    assert reducer.retire_tag == 40
    for packet in packets[1:]:
        send(reducer, 40, packet)
    assert [h[0] for h in reducer.pop_heads()] == [40]
    reducer.set_enable(False)
    send(reducer, 90, packets[0])
    assert reducer.occupied == 0
    reducer.set_enable(True)
    assert reducer.retire_tag == 90 and reducer.occupied == 1 << 2


def test_protocol_enable_low_finishes_packet():
    rng = random.Random(19)
    packets = random_head(rng)
    reducer = started(0)
    device, max_bits, sum_bits, elements = packets[0]
    reducer.send_beat(True, 0, device, max_bits, sum_bits, elements[:32])
    reducer.set_enable(False)
    for beat in range(1, 4):
        reducer.send_beat(False, 0, device, max_bits, sum_bits, elements[32 * beat:32 * beat + 32])
    assert reducer.arrived[0][device] and not reducer.stalled


def test_protocol_counter_saturation():
    rng = random.Random(20)
    packets = random_head(rng)
    reducer = started(0)
    send(reducer, 0, packets[0])
    reducer.dup_count = 0xFFFE
    for _ in range(3):
        send(reducer, 0, packets[0])
    assert reducer.dup_count == 0xFFFF
    send(reducer, 0x80, packets[1])
    reducer.send_beat(False)
    assert (reducer.range_count, reducer.frame_count) == (1, 1)
    reducer.clear_counters()
    assert (reducer.dup_count, reducer.range_count, reducer.frame_count) == (0, 0, 0)


def test_protocol_reset_loses_buffer():
    rng = random.Random(21)
    packets = random_head(rng)
    reducer = started(0)
    for packet in packets[:7]:
        send(reducer, 0, packet)
    send(reducer, 0, packets[0])
    reducer.core_reset()
    assert reducer.occupied == 0 and reducer.dup_count == 0
    reducer.set_base_tag(0)
    reducer.set_enable(True)
    send(reducer, 0, packets[7])
    assert reducer.occupied == 1 and reducer.pop_heads() == []


def test_protocol_fab_reset_keeps_core():
    rng = random.Random(22)
    packets = random_head(rng)
    reducer = started(9)
    for packet in packets[:5]:
        send(reducer, 9, packet)
    reducer.send_beat(False)
    reducer.fab_reset()
    assert not reducer.enable and reducer.base_tag == 0
    assert reducer.frame_count == 1 and reducer.occupied == 1 << 1
    send(reducer, 9, packets[5])
    assert reducer.occupied == 1 << 1 and reducer.stalled
    reducer.set_enable(True)
    for packet in packets[6:]:
        send(reducer, 9, packet)
    assert reducer.pop_heads() == [(9,) + model.merge_head(packets)]


# STORED VECTORS

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def check_vector_file(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by tests/cases/gen_vectors.py")
    words = [int(line, 16) for line in lines[1:]]
    assert len(words) == 56 * 297
    for start in range(0, len(words), 297):
        block = words[start:start + 297]
        packets = []
        for d in range(8):
            scalars = block[33 * d + 32]
            packets.append((d, scalars >> 32, scalars & 0xFFFFFFFF, model.unpack_groups(block[33 * d:33 * d + 32])))
        m_out, l_out, results = model.merge_head(packets)
        assert model.pack_groups(results) == block[264:296], (name, start // 297)
        assert block[296] == m_out << 32 | l_out, (name, start // 297)


def test_vectors_random():
    check_vector_file("heads_random.memh")


def test_vectors_corner():
    check_vector_file("heads_corner.memh")


def main():
    tests = [(name, func) for name, func in globals().items() if name.startswith("test_") and callable(func)]
    if not tests:
        print("no tests found")
        return 1
    failed = 0
    for name, func in tests:
        try:
            func()
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
