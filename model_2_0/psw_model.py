import math

LINES = 16
TONES = 32
SLOTS = 4
ROW_BEATS = LINES // SLOTS
INPUT_BEATS = TONES * LINES * ROW_BEATS
PAIRS = 32
POSITIONS = 2 * PAIRS
ENTRY_BITS = 32
PART_BITS = 16
ACCUMULATOR_BITS = 40
ROUND_BIT = 12  # Q5.27 products against Q1.15 results
RESULT_MIN = -(1 << (PART_BITS - 1))
RESULT_MAX = (1 << (PART_BITS - 1)) - 1
ZERO = (0, 0)


# ENTRIES AND BEATS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack_entry(entry):
    real, imag = entry
    for part in entry:
        if not RESULT_MIN <= part <= RESULT_MAX:
            raise ValueError(f"part {part} outside 16 bits")
    mask = (1 << PART_BITS) - 1
    return (real & mask) << PART_BITS | (imag & mask)


def unpack_entry(word):
    return to_signed(word >> PART_BITS, PART_BITS), to_signed(word, PART_BITS)


def pack_beat(entries):
    if len(entries) > SLOTS:
        raise ValueError("a beat carries four entries")
    word = 0
    for slot, entry in enumerate(entries):
        word |= pack_entry(entry) << (ENTRY_BITS * slot)
    return word


def unpack_beat(word):
    return [unpack_entry(word >> (ENTRY_BITS * slot)) for slot in range(SLOTS)]


# LINES AND POSITIONS

def active_lines(mask):
    if not 0 < mask < 1 << LINES:
        raise ValueError(f"mask {mask:#x} starts no rebuild")
    return [n for n in range(LINES) if mask >> n & 1]


def inactive_lines(mask):
    active = active_lines(mask)
    return [n for n in range(LINES) if n not in active]


def position(inactive_index, active_index, active_count):
    return inactive_index * active_count + active_index


def correction_positions(matrix, active_count):
    positions = [ZERO] * POSITIONS
    for i, row in enumerate(matrix):
        for u, entry in enumerate(row):
            positions[position(i, u, active_count)] = entry
    return positions


def correction_address(pattern, tone, pair):
    return (pattern & 1) << 10 | (tone & 31) << 5 | (pair & 31)


def correction_writes(corrections, pattern):
    writes = []
    for tone, positions in enumerate(corrections):
        for pair in range(PAIRS):
            low = pack_entry(positions[2 * pair])
            high = pack_entry(positions[2 * pair + 1])
            writes.append((correction_address(pattern, tone, pair), high << ENTRY_BITS | low))
    return writes


# ARITHMETIC

def check_accumulator(value):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"accumulator {value:#x} wraps in {ACCUMULATOR_BITS} bits")
    return value


def complex_product(operand, correction):
    operand_real, operand_imag = operand
    correction_real, correction_imag = correction
    real = operand_real * correction_real - operand_imag * correction_imag
    imag = operand_real * correction_imag + operand_imag * correction_real
    return real, imag


def accumulate(start, terms):
    real = check_accumulator(start[0] << ROUND_BIT)
    imag = check_accumulator(start[1] << ROUND_BIT)

    for operand, correction in terms:
        product_real, product_imag = complex_product(operand, correction)
        real = check_accumulator(real - product_real)
        imag = check_accumulator(imag - product_imag)

    return real, imag


def round_half_even(accumulator):
    value = accumulator >> ROUND_BIT
    fraction = accumulator & ((1 << ROUND_BIT) - 1)
    half = 1 << (ROUND_BIT - 1)
    if fraction > half or (fraction == half and value & 1):
        value += 1
    return value


def saturate(value):
    return max(RESULT_MIN, min(RESULT_MAX, value))


def finish(accumulator):
    return saturate(round_half_even(accumulator))


def saturated(accumulator):
    return not RESULT_MIN <= round_half_even(accumulator) <= RESULT_MAX


# TONE AND SLICE

def tone_accumulators(inverse, positions, mask):
    active = active_lines(mask)
    inactive = inactive_lines(mask)
    active_count = len(active)

    rows = []
    for r in active:
        row = []
        for u, c in enumerate(active):
            terms = [(inverse[r][k], positions[position(i, u, active_count)])
                     for i, k in enumerate(inactive)]
            row.append(accumulate(inverse[r][c], terms))
        rows.append(row)
    return rows


def rebuild_tone(inverse, positions, mask):
    return [[(finish(real), finish(imag)) for real, imag in row]
            for row in tone_accumulators(inverse, positions, mask)]


def rebuild_slice(inverse, corrections, mask):
    return [rebuild_tone(inverse[tone], corrections[tone], mask) for tone in range(TONES)]


# SATURATION EVENT
# Every entry that a rebuild computes is sent, so the event is raised when any of them saturates.

def rebuild_saturated(inverse, corrections, mask):
    return any(saturated(part)
               for tone in range(TONES)
               for row in tone_accumulators(inverse[tone], corrections[tone], mask)
               for entry in row
               for part in entry)


# STREAMS

def input_beats(inverse):
    beats = []
    for tone in inverse:
        for row in tone:
            for b in range(ROW_BEATS):
                beats.append(pack_beat(row[SLOTS * b:SLOTS * (b + 1)]))
    return beats


def inverse_from_beats(beats):
    if len(beats) != INPUT_BEATS:
        raise ValueError(f"a rebuild takes {INPUT_BEATS} beats")
    entries = [entry for beat in beats for entry in unpack_beat(beat)]
    return [[entries[(tone * LINES + r) * LINES:(tone * LINES + r + 1) * LINES]
             for r in range(LINES)] for tone in range(TONES)]


def output_beats(results):
    beats = []
    for tone in results:
        active_count = len(tone)
        row_beats = math.ceil(active_count / SLOTS)
        for j, row in enumerate(tone):
            for b in range(row_beats):
                last = j == active_count - 1 and b == row_beats - 1
                beats.append((last, pack_beat(row[SLOTS * b:SLOTS * (b + 1)])))
    return beats


# SCHEDULE

def tone_cycles(active_count, lanes):
    steps = max(LINES - active_count, 1)
    return math.ceil(active_count * active_count / lanes) * steps


def rebuild_cycles(active_count, lanes):
    return TONES * tone_cycles(active_count, lanes)


if __name__ == "__main__":
    lane_counts = (3, 4, 5)
    print("ideal rebuild cycles, before stalls")
    print("active  inactive" + "".join(f"  {'L=' + str(lanes):>5}" for lanes in lane_counts))
    for active_count in range(1, LINES + 1):
        counts = "".join(f"  {rebuild_cycles(active_count, lanes):5d}" for lanes in lane_counts)
        print(f"{active_count:6d}  {LINES - active_count:8d}{counts}")
