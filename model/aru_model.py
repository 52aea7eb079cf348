"""Bit-exact reference model of the Rethel-ARU partial-output reducer."""

from fractions import Fraction

DEVICES = 8
ELEMENTS = 128
GROUPS = 32

BF16_NAN = 0x7FC0
FP32_NAN = 0x7FC00000
FP32_NEG_INF = 0xFF800000

MQ_MIN = -(1 << 24)
MQ_MAX = (1 << 24) - 1


# FORMATS

def decode(bits, frac_bits):
    """Split an 8-bit-exponent float into (kind, sign, significand, exponent).

    The value of a normal number is significand * 2^(exponent - frac_bits),
    with the hidden bit in the significand. Subnormals decode as zero.
    """
    sign = bits >> (frac_bits + 8) & 1
    field = bits >> frac_bits & 0xFF
    frac = bits & ((1 << frac_bits) - 1)
    if field == 0:
        return ("zero", 0, 0, 0)
    if field == 0xFF:
        return ("inf", sign, 0, 0) if frac == 0 else ("nan", 0, 0, 0)
    return ("normal", sign, frac | (1 << frac_bits), field - 127)


def decode_bf16(bits):
    """Decode a BF16 word."""
    return decode(bits, 7)


def decode_fp32(bits):
    """Decode an FP32 word."""
    return decode(bits, 23)


def is_finite(bits, frac_bits):
    """True for zero, subnormal and normal encodings."""
    return decode(bits, frac_bits)[0] in ("zero", "normal")


def exact(bits, frac_bits):
    """Finite value as (integer, exponent), value = integer * 2^exponent."""
    kind, sign, sig, exp = decode(bits, frac_bits)
    if kind == "zero":
        return 0, 0
    assert kind == "normal"
    return (-sig if sign else sig), exp - frac_bits


def to_fraction(bits, frac_bits):
    """Finite value as a Fraction."""
    value, exp = exact(bits, frac_bits)
    return Fraction(value) * Fraction(2) ** exp


def round_float(sign, magnitude, exp, frac_bits):
    """Round sign * magnitude * 2^exp once to nearest even.

    The significand has frac_bits + 1 bits and the exponent is unbounded while
    rounding. A rounded magnitude below 2^-126 gives +0, one of 2^128 or more
    gives infinity.
    """
    if magnitude == 0:
        return 0
    width = frac_bits + 1
    length = magnitude.bit_length()
    if length > width:
        shift = length - width
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exp += shift
        if kept >> width:
            kept >>= 1
            exp += 1
    else:
        kept = magnitude << (width - length)
        exp -= width - length

    leading = exp + frac_bits
    top = sign << (frac_bits + 8)
    if leading < -126:
        return 0
    if leading > 127:
        return top | (0xFF << frac_bits)
    return top | ((leading + 127) << frac_bits) | (kept - (1 << frac_bits))


def round_exact(value, exp, frac_bits):
    """Round a signed integer times 2^exp."""
    return round_float(1 if value < 0 else 0, abs(value), exp, frac_bits)


# EXP2 TABLE

def exp2_table():
    """T[i] = 128 * 2^(1 - i/256) rounded to nearest, i = 1..255 (T[0] = 0)."""
    table = [0] * 256
    for index in range(1, 256):
        # T^256 against 128^256 * 2^(256 - index) = 2^(2048 - index)
        power = 1 << (2048 - index)
        candidate = 255
        while candidate ** 256 > power:
            candidate -= 1
        if (2 * candidate + 1) ** 256 < power << 256:
            candidate += 1
        table[index] = candidate
    return table


EXP2 = exp2_table()


# SCALAR UNIT

def head_invalid(m_list, l_list):
    """Any m NaN or +inf, or any l NaN or infinite."""
    for m in m_list:
        kind, sign, _, _ = decode_fp32(m)
        if kind == "nan" or (kind == "inf" and not sign):
            return True
    return any(not is_finite(l, 23) for l in l_list)


def fixed_max(m):
    """floor(m * 2^16) clamped to the 25-bit signed range."""
    value, exp = exact(m, 23)
    shift = exp + 16
    fixed = value << shift if shift >= 0 else value >> -shift
    return max(MQ_MIN, min(MQ_MAX, fixed))


def scale_bf16(t):
    """BF16 of 2^(-t / 2^16) by the table method, t >= 0."""
    k = t >> 16
    index = t >> 8 & 0xFF
    if index == 0:
        exp = -k
        frac = 0
    else:
        exp = -k - 1
        frac = EXP2[index] - 128
    if exp < -126:
        return 0
    return (exp + 127) << 7 | frac


def scale_factors(m_list):
    """Global max encoding and the eight BF16 scale factors of a valid head."""
    finite = [m for m in m_list if is_finite(m, 23)]
    if not finite:
        return FP32_NEG_INF, [0] * len(m_list)

    top = max(finite, key=lambda m: to_fraction(m, 23))
    m_encoding = top if decode_fp32(top)[0] == "normal" else 0
    top_fixed = fixed_max(top)

    scales = []
    for m in m_list:
        if is_finite(m, 23):
            scales.append(scale_bf16(top_fixed - fixed_max(m)))
        else:
            scales.append(0)
    return m_encoding, scales


def sum_l(s_list, l_list):
    """L = sum of s_d * l_d in device order, one FP32 rounding per step."""
    if any(not is_finite(l, 23) for l in l_list):
        return FP32_NAN
    acc = 0
    for s, l in zip(s_list, l_list):
        if decode_fp32(acc)[0] == "inf":
            continue
        acc_value, acc_exp = exact(acc, 23)
        s_value, s_exp = exact(s, 7)
        l_value, l_exp = exact(l, 23)
        term_value = s_value * l_value
        term_exp = s_exp + l_exp
        if acc_value == 0:
            total, exp = term_value, term_exp
        elif term_value == 0:
            total, exp = acc_value, acc_exp
        else:
            exp = min(acc_exp, term_exp)
            total = (acc_value << (acc_exp - exp)) + (term_value << (term_exp - exp))
        acc = round_exact(total, exp, 23)
    return acc


def reciprocal_seed(index):
    """2^17 / (129 + 2 * index) rounded half up, 10 fraction bits."""
    divisor = 129 + 2 * index
    return ((1 << 18) + divisor) // (2 * divisor)


def reciprocal(l_bits):
    """1/L as (invalid, sign, exponent, mantissa), R = mantissa * 2^exponent."""
    kind, sign, x, e_l = decode_fp32(l_bits)
    if kind != "normal":
        return (True, 0, 0, 0)

    big_x = x << 7
    y = reciprocal_seed((x - (1 << 23)) >> 17) << 20
    for _ in range(2):
        p = (big_x * y) >> 30
        e = (1 << 31) - p
        y = (y * e) >> 30

    return (False, sign, -24 - e_l, y >> 6)


# LANE

def lane_element(s_list, o_list, recip):
    """One BF16 result from eight scale factors, eight elements and 1/L.

    recip[0] is the merged invalid flag (head invalid or 1/L invalid).
    """
    invalid, recip_sign, recip_exp, recip_man = recip
    if invalid:
        return BF16_NAN
    if any(decode_bf16(o)[0] in ("inf", "nan") for o in o_list):
        return BF16_NAN

    products = []
    for s, o in zip(s_list, o_list):
        s_kind, _, s_sig, s_exp = decode_bf16(s)
        o_kind, o_sign, o_sig, o_exp = decode_bf16(o)
        if s_kind == "zero" or o_kind == "zero":
            continue
        products.append((o_sign, s_sig * o_sig, s_exp + o_exp))
    if not products:
        return 0

    e_max = max(p[2] for p in products)
    s_fixed = 0
    for sign, sig16, exp in products:
        shift = e_max - exp
        aligned = (sig16 << 14) >> shift if shift < 30 else 0
        s_fixed += -aligned if sign else aligned

    s_bits = round_exact(s_fixed, e_max - 28, 23)
    s_kind, s_sign, s_sig, s_exp = decode_fp32(s_bits)
    if s_kind == "zero":
        return 0
    sign = s_sign ^ recip_sign
    if s_kind == "inf":
        return sign << 15 | 0x7F80
    return round_float(sign, s_sig * recip_man, s_exp - 23 + recip_exp, 7)


# HEAD

def head_params(packets):
    """Scalar results of a head: the fields of head_params_t as a dict."""
    ordered = sorted(packets, key=lambda p: p[0])
    assert [p[0] for p in ordered] == list(range(DEVICES))
    m_list = [p[1] for p in ordered]
    l_list = [p[2] for p in ordered]

    if head_invalid(m_list, l_list):
        return {"scale": [0] * DEVICES, "invalid": True, "recip_sign": 0,
                "recip_exp": 0, "recip_man": 0, "m_out": FP32_NAN, "l_out": FP32_NAN}

    m_out, scales = scale_factors(m_list)
    l_out = sum_l(scales, l_list)
    invalid, sign, exp, man = reciprocal(l_out)
    return {"scale": scales, "invalid": invalid, "recip_sign": sign,
            "recip_exp": exp, "recip_man": man, "m_out": m_out, "l_out": l_out}


def merge_head(packets):
    """Merge eight (device, max, sum, elements) packets into (M, L, results)."""
    params = head_params(packets)
    ordered = sorted(packets, key=lambda p: p[0])
    recip = (params["invalid"], params["recip_sign"], params["recip_exp"], params["recip_man"])
    results = []
    for e in range(ELEMENTS):
        column = [p[3][e] for p in ordered]
        results.append(lane_element(params["scale"], column, recip))
    return params["m_out"], params["l_out"], results


# PACKING

def pack_groups(elements):
    """128 BF16 elements as 32 words of four, element 4g+k in bits 16k+15:16k."""
    words = []
    for g in range(GROUPS):
        word = 0
        for k in range(4):
            word |= elements[4 * g + k] << (16 * k)
        words.append(word)
    return words


def unpack_groups(words):
    """Inverse of pack_groups."""
    return [word >> (16 * k) & 0xFFFF for word in words for k in range(4)]
