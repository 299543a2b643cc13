# Lovebug-DPA reference model

FP32_NAN = 0x7FC00000
FP32_MIN_NORMAL_EXP = -126
ACC_MIN_EXP = -20
ACC_LIMIT_EXP = 128

ROWS = 8
COLUMNS = 4
TILES = 16
TILE_ROWS = 4
ELEMENTS = 16
PIPELINE_WRITE = 7

# Rounding statistics, read by the case generator
stats = {"adds": 0, "inexact": 0, "ties_down": 0, "ties_up": 0, "flushed": 0, "overflowed": 0}


def reset_stats():
    for key in stats:
        stats[key] = 0


# Decode an E2M1 element to twice its value
def e2m1_twice(nibble):
    sign = (nibble >> 3) & 1
    exponent = (nibble >> 1) & 3
    mantissa = nibble & 1
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (2 + mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


# Decode an E4M3 scale to (significand, exponent), or None for NaN
def e4m3_decode(byte):
    sign = (byte >> 7) & 1
    exponent = (byte >> 3) & 15
    mantissa = byte & 7
    if exponent == 15 and mantissa == 7:
        return None
    if exponent == 0:
        significand = mantissa
        power = -9
    else:
        significand = 8 + mantissa
        power = exponent - 10
    return (-significand if sign else significand, power)


def e4m3_is_nan(byte):
    return (byte & 0x7F) == 0x7F


# Split a 72-bit micro-block into elements and scale
def block_fields(block):
    elements = [(block >> (4 * i)) & 15 for i in range(ELEMENTS)]
    scale = (block >> 64) & 0xFF
    return elements, scale


def make_block(elements, scale):
    block = scale << 64
    for i, element in enumerate(elements):
        block |= (element & 15) << (4 * i)
    return block


# Integer block sum of (2a)(2b)
def block_sum(a_block, b_block):
    a_elements, _ = block_fields(a_block)
    b_elements, _ = block_fields(b_block)
    total = 0
    for a, b in zip(a_elements, b_elements):
        total += e2m1_twice(a) * e2m1_twice(b)
    assert -2304 <= total <= 2304
    return total


# Exact scaled block sum as (integer, exponent), or None for NaN
def scaled_block_sum(a_block, b_block):
    _, a_scale = block_fields(a_block)
    _, b_scale = block_fields(b_block)
    a = e4m3_decode(a_scale)
    b = e4m3_decode(b_scale)
    if a is None or b is None:
        return None
    total = block_sum(a_block, b_block)
    value = total * a[0] * b[0]
    if value == 0:
        return (0, 0)
    power = a[1] + b[1] - 2
    assert abs(value) * 2.0 ** power < 2.0 ** 27
    return (value, power)


# Decode FP32 bits to ('nan'|'inf'|'zero'|'finite', sign, integer, exponent)
def fp32_decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if exponent == 0:
        if fraction == 0:
            return ("zero", sign, 0, 0)
        return ("finite", sign, fraction, -149)
    return ("finite", sign, fraction | 0x800000, exponent - 150)


# Round an exact value to a 24-bit significand, nearest even, unbounded exponent
def round24(magnitude, power):
    assert magnitude > 0
    length = magnitude.bit_length()
    if length <= 24:
        return magnitude << (24 - length), power - (24 - length), False
    shift = length - 24
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)

    # Count ties by direction
    if rest == half:
        stats["ties_up" if kept & 1 else "ties_down"] += 1
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        shift += 1
    return kept, power + shift, rest != 0


# Pack a normal FP32 from sign, 24-bit significand and exponent
def fp32_pack(sign, significand, power):
    assert (1 << 23) <= significand < (1 << 24)
    biased = power + 150
    assert 1 <= biased <= 254
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


# Accumulate one scaled block sum into an FP32 accumulator
def accumulate(acc_bits, first, scaled):
    if first:
        acc_bits = 0
    if scaled is None or fp32_is_nan(acc_bits):
        return FP32_NAN
    kind, sign, integer, power = fp32_decode(acc_bits)
    assert kind in ("zero", "finite"), "accumulator holds %08x" % acc_bits
    assert acc_bits != 0x80000000, "accumulator holds -0"
    acc_value = -integer if sign else integer
    value, value_power = scaled
    stats["adds"] += 1

    # Align to the smaller exponent and add exactly
    if kind == "zero":
        total, total_power = value, value_power
    elif value == 0:
        total, total_power = acc_value, power
    else:
        total_power = min(power, value_power)
        total = (acc_value << (power - total_power)) + (value << (value_power - total_power))
    if total == 0:
        return 0

    # Round once and check the accumulator bounds
    significand, result_power, inexact = round24(abs(total), total_power)
    if inexact:
        stats["inexact"] += 1
    assert result_power + 23 >= ACC_MIN_EXP, "accumulator below 2^-20"
    assert result_power + 24 <= ACC_LIMIT_EXP, "accumulator at or above 2^128"
    assert result_power + 23 >= FP32_MIN_NORMAL_EXP
    return fp32_pack(1 if total < 0 else 0, significand, result_power)


# Per-tensor multiply at the drain
def tensor_scale(acc_bits, scale_bits):
    a_kind, a_sign, a_integer, a_power = fp32_decode(acc_bits)
    s_kind, s_sign, s_integer, s_power = fp32_decode(scale_bits)
    sign = a_sign ^ s_sign
    if a_kind == "nan" or s_kind == "nan":
        return FP32_NAN
    if (a_kind == "inf" and s_kind == "zero") or (a_kind == "zero" and s_kind == "inf"):
        return FP32_NAN
    if a_kind == "inf" or s_kind == "inf":
        return (sign << 31) | 0x7F800000
    if a_kind == "zero" or s_kind == "zero":
        return sign << 31

    # Round the exact product, then overflow or flush
    significand, power, _ = round24(a_integer * s_integer, a_power + s_power)
    if power + 24 > ACC_LIMIT_EXP:
        stats["overflowed"] += 1
        return (sign << 31) | 0x7F800000
    if power + 23 < FP32_MIN_NORMAL_EXP:
        stats["flushed"] += 1
        return sign << 31
    return fp32_pack(sign, significand, power)


# Accumulators of one column over a job
def column_accumulators(a_blocks, b_blocks):
    rows = len(a_blocks[0])
    accs = []
    for row in range(rows):
        acc = 0
        for chunk in range(len(a_blocks)):
            acc = accumulate(acc, chunk == 0, scaled_block_sum(a_blocks[chunk][row], b_blocks[chunk]))
        accs.append(acc)
    return accs


# Full job of the array: a_blocks[chunk][row], b_blocks[chunk][column]
def job_accumulators(a_blocks, b_blocks):
    columns = len(b_blocks[0])
    result = [[0] * columns for _ in range(ROWS)]
    for column in range(columns):
        accs = column_accumulators(a_blocks, [chunk[column] for chunk in b_blocks])
        for row in range(ROWS):
            result[row][column] = accs[row]
    return result


# Operand beats of a job, as the source sends them
def job_beats(a_blocks, b_blocks, filler):
    chunks = len(a_blocks)
    beats = []
    for beat in range(8 * (chunks + 1)):
        group = beat // 8
        index = beat % 8
        if group < chunks:
            pair_b = b_blocks[group][8 * index:8 * index + 8]
            b_field = 0
            for column, block in enumerate(pair_b):
                b_field |= block << (72 * column)
        else:
            b_field = filler() & ((1 << 576) - 1)
        if group >= 1:
            a_field = a_blocks[group - 1][index]
        else:
            a_field = filler() & ((1 << 72) - 1)
        beats.append(a_field | (b_field << 72))
    return beats


# Result beats in drain order
def result_beats(accs, scale_bits):
    beats = []
    for y in range(TILE_ROWS):
        for q in range(16):
            for x in (3, 2, 1, 0):
                tile = 4 * y + x
                row = q >> 1
                column = 4 * tile + 2 * (q & 1)
                low = tensor_scale(accs[row][column], scale_bits)
                high = tensor_scale(accs[row][column + 1], scale_bits)
                beats.append(low | (high << 32))
    return beats


class TileModel:
    """Cycle model of dpa_tile at its pins; None marks a value the bench must not check."""

    def __init__(self, reset_delay=0):
        self.reset_delay = reset_delay
        self.shadow = None
        self.active = None
        self.acc = [[None] * COLUMNS for _ in range(ROWS)]
        self.drain = [None, None]
        self.index = 0
        self.flight = []
        self.edge = 0
        self.reset_edges = set()
        self.last_row_beat = {}

    # Apply the inputs sampled at one rising edge, return drain_out after it
    def step(self, pins):
        edge = self.edge
        if not pins["rst_n"]:
            self.reset_edges.add(edge + self.reset_delay)
        in_reset = edge in self.reset_edges

        # Find the rows written at this edge
        writes = {}
        remaining = []
        for beat in self.flight:
            if beat["edge"] + PIPELINE_WRITE == edge:
                writes[beat["row"]] = beat
            else:
                remaining.append(beat)
        self.flight = remaining

        # Load, shift or hold the drain register
        if in_reset:
            new_drain = [None, None]
        elif pins["drain_load"]:
            # A load takes the pair index of the cycle before it
            row = self.index >> 1
            half = self.index & 1
            if row in writes:
                new_drain = [None, None]
            else:
                new_drain = [self.acc[row][2 * half], self.acc[row][2 * half + 1]]
        elif pins["drain_shift"]:
            new_drain = [pins["drain_in"] & 0xFFFFFFFF, pins["drain_in"] >> 32]
        else:
            new_drain = self.drain

        # Write the accumulator rows
        for row, beat in writes.items():
            for column in range(COLUMNS):
                if in_reset:
                    self.acc[row][column] = None
                    continue
                b_block = None if beat["b"] is None else (beat["b"] >> (72 * column)) & ((1 << 72) - 1)
                previous = self.acc[row][column]
                if b_block is None or (previous is None and not beat["first"]):
                    self.acc[row][column] = None
                    continue
                scaled = scaled_block_sum(beat["a"], b_block)
                self.acc[row][column] = accumulate(previous, beat["first"], scaled)

        # Drop beats in flight on a reset edge
        if in_reset:
            self.flight = []

        # Swap and load the B registers, take the A beat
        a_beat = pins["a_valid"]
        swap = a_beat and pins["a_row"] == 0
        if in_reset:
            if swap:
                self.active = None
            if pins["b_load"]:
                self.shadow = None
        else:
            if swap:
                self.active = self.shadow
            if pins["b_load"]:
                self.shadow = pins["b_data"]
            if a_beat:
                row = pins["a_row"]
                for beat in self.flight:
                    assert beat["row"] != row, "row %d issued again within 8 cycles" % row
                self.flight.append({"edge": edge, "row": row, "first": pins["a_first"],
                                    "a": pins["a_data"], "b": self.active})

        self.drain = new_drain
        self.index = pins["drain_index"]
        self.edge += 1
        return list(self.drain)
