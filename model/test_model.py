# Reference model self-checks

import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpa_model as m

results = {"passed": 0, "failed": 0}


def check(name, function):
    try:
        function()
    except AssertionError as error:
        results["failed"] += 1
        print("FAIL %s: %s" % (name, error))
        return
    results["passed"] += 1
    print("pass %s" % name)


def fp32(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    kind, sign, integer, power = m.fp32_decode(bits)
    assert kind in ("zero", "finite")
    value = Fraction(integer) * Fraction(2) ** power
    return -value if sign else value


# Round a rational to FP32 with the per-tensor rules, written independently of the model
def fraction_to_fp32(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    power = 0
    while magnitude >= 2 ** 24:
        magnitude /= 2
        power += 1
    while magnitude < 2 ** 23:
        magnitude *= 2
        power -= 1
    whole = magnitude.numerator // magnitude.denominator
    rest = magnitude - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** 24:
        whole //= 2
        power += 1
    if power + 24 > 128:
        return (sign << 31) | 0x7F800000
    if power + 23 < -126:
        return sign << 31
    return (sign << 31) | ((power + 150) << 23) | (whole - 2 ** 23)


def elements_from(values):
    table = {0: 0, 0.5: 1, 1: 2, 1.5: 3, 2: 4, 3: 5, 4: 6, 6: 7}
    nibbles = []
    for value in values:
        nibble = table[abs(value)]
        if value < 0:
            nibble |= 8
        nibbles.append(nibble)
    return nibbles


# Check every E2M1 code
def test_e2m1():
    expected = [0, 1, 2, 3, 4, 6, 8, 12]
    for code in range(8):
        assert m.e2m1_twice(code) == expected[code], code
        assert m.e2m1_twice(code | 8) == -expected[code], code
    assert m.e2m1_twice(0x8) == 0


# Check hand-worked E4M3 codes
def test_e4m3():
    def value(code):
        decoded = m.e4m3_decode(code)
        return Fraction(decoded[0]) * Fraction(2) ** decoded[1]
    assert value(0x38) == 1
    assert value(0xB8) == -1
    assert value(0x7E) == 448
    assert value(0xFE) == -448
    assert value(0x77) == 240
    assert value(0x08) == Fraction(1, 64)
    assert value(0x01) == Fraction(1, 512)
    assert value(0x07) == Fraction(7, 512)
    assert value(0x00) == 0
    assert value(0x80) == 0
    assert value(0x3C) == Fraction(3, 2)
    assert m.e4m3_decode(0x7F) is None
    assert m.e4m3_decode(0xFF) is None
    assert m.e4m3_decode(0x7E) is not None


# Check block sums and scaled block sums
def test_block_sum():
    six = m.make_block([7] * 16, 0x7E)
    minus_six = m.make_block([15] * 16, 0x7E)
    assert m.block_sum(six, six) == 2304
    assert m.block_sum(six, minus_six) == -2304
    value, power = m.scaled_block_sum(six, six)
    assert Fraction(value) * Fraction(2) ** power == 576 * 448 * 448
    assert m.accumulate(0, True, (value, power)) == 0x4CDC8000
    a = m.make_block(elements_from([0.5, 1, -1.5, 0] + [0] * 12), 0x38)
    b = m.make_block(elements_from([4, -2, 2, 6] + [0] * 12), 0x40)
    assert m.block_sum(a, b) == 1 * 8 + 2 * -4 + -3 * 4
    value, power = m.scaled_block_sum(a, b)
    assert Fraction(value) * Fraction(2) ** power == Fraction(-12, 4) * 2
    assert m.scaled_block_sum(m.make_block([1] * 16, 0x7F), b) is None
    assert m.scaled_block_sum(a, m.make_block([1] * 16, 0xFF)) is None
    assert m.scaled_block_sum(m.make_block([8] * 16, 0x38), b) == (0, 0)


# Check exact sums and nearest-even ties in the accumulator
def test_accumulate_rounding():
    one = (1, 0)
    assert m.accumulate(0x12345678, True, one) == 0x3F800000
    assert m.accumulate(0x3F800000, False, one) == 0x40000000
    assert m.accumulate(fp32(2.0 ** 24), False, one) == fp32(2.0 ** 24)
    assert m.accumulate(fp32(2.0 ** 24 + 2), False, one) == fp32(2.0 ** 24 + 4)
    assert m.accumulate(fp32(2.0 ** 24), False, (3, -1)) == fp32(2.0 ** 24 + 2)
    assert m.accumulate(fp32(2.0 ** 24), False, (1, -1)) == fp32(2.0 ** 24)
    assert m.accumulate(fp32(-2.0 ** 25), False, (-2, 0)) == fp32(-2.0 ** 25)
    assert m.accumulate(fp32(-2.0 ** 25), False, (-6, 0)) == fp32(-2.0 ** 25 - 8)
    assert m.accumulate(fp32(2.0 ** 24), False, (-1, 0)) == fp32(2.0 ** 24 - 1)


# Check zero results, NaN and the restart
def test_accumulate_special():
    assert m.accumulate(0x3F800000, False, (-1, 0)) == 0
    assert m.accumulate(0xBF800000, False, (1, 0)) == 0
    assert m.accumulate(0, True, (0, 0)) == 0
    assert m.accumulate(0xC0000000, False, (0, 0)) == 0xC0000000
    assert m.accumulate(0x3F800000, False, None) == m.FP32_NAN
    assert m.accumulate(m.FP32_NAN, False, (1, 0)) == m.FP32_NAN
    assert m.accumulate(m.FP32_NAN, True, (1, 0)) == 0x3F800000
    assert m.accumulate(0, True, (1, -20)) == 0x35800000


# Check that the bound assertions fire on values the format can't reach
def test_accumulate_bounds():
    for scaled, acc in (((1, -21), 0), ((1, 128), 0), ((-3, -22), 0)):
        try:
            m.accumulate(acc, True, scaled)
        except AssertionError:
            continue
        raise AssertionError("bound not asserted for %s" % (scaled,))
    try:
        m.accumulate(0x80000000, False, (1, 0))
    except AssertionError:
        return
    raise AssertionError("-0 accumulator not asserted")


# Check the per-tensor multiply rules
def test_tensor_scale_rules():
    nan = m.FP32_NAN
    inf = 0x7F800000
    assert m.tensor_scale(nan, 0x3F800000) == nan
    assert m.tensor_scale(0x3F800000, 0xFFC00001) == nan
    assert m.tensor_scale(0x3F800000, 0x7F800001) == nan
    assert m.tensor_scale(0, inf) == nan
    assert m.tensor_scale(0, 0xFF800000) == nan
    assert m.tensor_scale(0x40000000, inf) == inf
    assert m.tensor_scale(0xC0000000, inf) == 0xFF800000
    assert m.tensor_scale(0x40000000, 0xFF800000) == 0xFF800000
    assert m.tensor_scale(0, 0xBF800000) == 0x80000000
    assert m.tensor_scale(0, 0x80000000) == 0x80000000
    assert m.tensor_scale(0x3F800000, 0x80000000) == 0x80000000
    assert m.tensor_scale(0xBF800000, 0x80000000) == 0
    assert m.tensor_scale(0xBF800000, 0) == 0x80000000
    assert m.tensor_scale(0x3F800000, 0x00000001) == 0
    assert m.tensor_scale(0xBF800000, 0x00000001) == 0x80000000


# Check overflow and flush at the range ends
def test_tensor_scale_range():
    two127 = 0x7F000000
    assert m.tensor_scale(fp32(1.5), two127) == 0x7F400000
    assert m.tensor_scale(fp32(2.0), two127) == 0x7F800000
    assert m.tensor_scale(fp32(-2.0), two127) == 0xFF800000
    assert m.tensor_scale(0x3FFFFFFF, two127) == 0x7F7FFFFF
    half_min = 0x00400000
    assert m.tensor_scale(fp32(2.0), half_min) == 0x00800000
    assert m.tensor_scale(fp32(1.0), half_min) == 0
    assert m.tensor_scale(fp32(-1.0), half_min) == 0x80000000
    assert m.tensor_scale(fp32(3.0), half_min) == 0x00C00000
    assert m.tensor_scale(fp32(1.0), 0x00000003) == 0
    assert m.tensor_scale(fp32(2.0 ** 100), 0x00000003) == fp32(3 * 2.0 ** -49)
    assert m.tensor_scale(fp32(1.5), fp32(1.5)) == fp32(2.25)


# Check tininess after rounding: a product just below 2^-126 that rounds up stays normal
def test_tensor_scale_tininess():
    found_up = 0
    found_down = 0
    generator = random.Random(7)
    while found_up < 3 or found_down < 3:
        acc = (127 << 23) | generator.getrandbits(23)
        acc_value = fp32_value(acc)
        candidate = (Fraction(2) ** -126 / acc_value) / Fraction(2) ** -149
        scale_integer = candidate.numerator // candidate.denominator
        if scale_integer >= 2 ** 23:
            continue
        product = acc_value * scale_integer * Fraction(2) ** -149
        if product >= Fraction(2) ** -126:
            continue
        result = m.tensor_scale(acc, scale_integer)
        assert result == fraction_to_fp32(product)
        if result == 0x00800000:
            found_up += 1
        else:
            assert result == 0
            found_down += 1


# Compare random multiplies with an independent rational reference
def test_tensor_scale_random():
    generator = random.Random(11)
    for _ in range(20000):
        acc = generator.getrandbits(32)
        if (acc >> 23) & 0xFF in (0, 0xFF):
            continue
        exponent = generator.choice([0, 1, 2, generator.randrange(0, 255), 254, 200, 60])
        scale = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        expected = fraction_to_fp32(fp32_value(acc) * fp32_value(scale))
        assert m.tensor_scale(acc, scale) == expected, (hex(acc), hex(scale))


# Compare random accumulations with an independent rational reference
def test_accumulate_random():
    generator = random.Random(13)
    for _ in range(20000):
        a = m.make_block([generator.randrange(16) for _ in range(16)], generator.choice([generator.randrange(0x7F), 0x80 | generator.randrange(0x7F)]))
        b = m.make_block([generator.randrange(16) for _ in range(16)], generator.choice([generator.randrange(0x7F), 0x80 | generator.randrange(0x7F)]))
        acc = generator.choice([0, fp32(generator.uniform(-2.0 ** 30, 2.0 ** 30)), fp32(generator.uniform(-4, 4))])
        scaled = m.scaled_block_sum(a, b)
        exact = fp32_value(acc) + Fraction(scaled[0]) * Fraction(2) ** scaled[1]
        if exact != 0 and abs(exact) < Fraction(2) ** -20:
            continue
        assert m.accumulate(acc, False, scaled) == fraction_to_fp32(exact), (hex(acc), hex(a), hex(b))


# Check the tile cycle model against the job model, with bubbles
def test_tile_model():
    generator = random.Random(17)
    chunks = 3
    a_blocks = [[generator.getrandbits(64) | (generator.randrange(0x7F) << 64) for _ in range(8)] for _ in range(chunks)]
    b_blocks = [[generator.getrandbits(64) | (generator.randrange(0x7F) << 64) for _ in range(4)] for _ in range(chunks)]
    expected = m.job_accumulators(a_blocks, b_blocks)
    tile = m.TileModel()
    idle = {"rst_n": 1, "a_valid": 0, "a_first": 0, "a_row": 0, "a_data": 0, "b_load": 0, "b_data": 0,
            "drain_load": 0, "drain_shift": 0, "drain_index": 0, "drain_in": 0}
    for beat in range(8 * (chunks + 1)):
        for _ in range(generator.randrange(3)):
            tile.step(dict(idle))
        pins = dict(idle)
        if beat < 8 and beat == 0 or (beat >= 8 and beat < 8 * chunks and beat % 8 == 0):
            b_field = 0
            for column, block in enumerate(b_blocks[beat // 8]):
                b_field |= block << (72 * column)
            pins.update(b_load=1, b_data=b_field)
        if beat >= 8:
            pins.update(a_valid=1, a_row=beat % 8, a_first=int(beat < 16), a_data=a_blocks[beat // 8 - 1][beat % 8])
        tile.step(pins)
    for _ in range(8):
        tile.step(dict(idle))
    # Each load takes the pair index given in the cycle before it
    tile.step(dict(idle, drain_index=0))
    for q in range(16):
        pins = dict(idle)
        pins.update(drain_load=1, drain_index=(q + 1) % 16)
        out = tile.step(pins)
        assert out == [expected[q >> 1][2 * (q & 1)], expected[q >> 1][2 * (q & 1) + 1]], q


for name, function in list(globals().items()):
    if name.startswith("test_") and callable(function):
        check(name, function)

print("%d passed, %d failed" % (results["passed"], results["failed"]))
sys.exit(1 if results["failed"] else 0)
