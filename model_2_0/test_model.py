import argparse
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import psw_model as model

HALF = 1 << (model.ROUND_BIT - 1)


def scaled(value):
    return value << model.ROUND_BIT


def single_term_tone(start, operand, correction):
    inverse = [[model.ZERO] * model.LINES for _ in range(model.LINES)]
    inverse[0][0] = start
    inverse[0][15] = operand
    positions = model.correction_positions([[correction] + [model.ZERO] * 14], 15)
    return model.rebuild_tone(inverse, positions, 0x7FFF)


def random_part(rng, bits=16):
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def random_entry(rng, bits=16):
    return random_part(rng, bits), random_part(rng, bits)


def random_mask(rng, active_count):
    return sum(1 << n for n in rng.sample(range(model.LINES), active_count))


def random_inverse(rng):
    return [[[random_entry(rng) for _ in range(model.LINES)] for _ in range(model.LINES)]
            for _ in range(model.TONES)]


# ENTRIES AND STREAMS

def test_entry_layout():
    assert model.pack_entry((1, 0)) == 0x0001_0000
    assert model.pack_entry((0, -1)) == 0x0000_FFFF
    assert model.pack_entry((-32768, 32767)) == 0x8000_7FFF
    for entry in [(-32768, -32768), (32767, 32767), (-1, 1), (0, 0)]:
        assert model.unpack_entry(model.pack_entry(entry)) == entry


def test_entry_range_rejected():
    for entry in [(32768, 0), (0, -32769)]:
        try:
            model.pack_entry(entry)
        except ValueError:
            continue
        raise AssertionError(f"{entry} was packed")


def test_input_stream_order():
    rng = random.Random(11)
    inverse = random_inverse(rng)
    beats = model.input_beats(inverse)
    assert len(beats) == model.INPUT_BEATS

    tone, r, b, slot = 7, 9, 2, 3
    word = beats[(tone * model.LINES + r) * model.ROW_BEATS + b]
    assert model.unpack_entry(word >> (32 * slot)) == inverse[tone][r][4 * b + slot]
    assert model.inverse_from_beats(beats) == inverse


def test_correction_image():
    rng = random.Random(12)
    mask = 0xFC1F
    active_count = len(model.active_lines(mask))
    matrices = [[[random_entry(rng) for _ in range(active_count)] for _ in range(5)]
                for _ in range(model.TONES)]
    corrections = [model.correction_positions(matrix, active_count) for matrix in matrices]
    writes = model.correction_writes(corrections, 1)
    assert len(writes) == model.TONES * model.PAIRS

    tone, i, u = 3, 2, 7
    q = i * active_count + u
    address, data = writes[tone * model.PAIRS + q // 2]
    assert address == 1 << 10 | tone << 5 | q // 2
    assert model.unpack_entry(data >> (32 * (q % 2))) == matrices[tone][i][u]

    used_pairs = (5 * active_count + 1) // 2
    assert writes[used_pairs - 1][1] >> 32 == 0
    assert all(data == 0 for _, data in writes[used_pairs:model.PAIRS])


# ROUNDING

def test_round_ties_to_even():
    cases = [
        (scaled(4) + HALF, 4),
        (scaled(5) + HALF, 6),
        (scaled(-4) + HALF, -4),
        (scaled(-5) + HALF, -4),
        (scaled(-1) + HALF, 0),
        (scaled(0) + HALF, 0),
    ]
    for accumulator, expected in cases:
        assert model.round_half_even(accumulator) == expected, hex(accumulator)


def test_round_near_ties():
    for value in (-6, -5, 4, 5):
        assert model.round_half_even(scaled(value) + HALF - 1) == value
        assert model.round_half_even(scaled(value) + HALF + 1) == value + 1
        assert model.round_half_even(scaled(value) + 1) == value
        assert model.round_half_even(scaled(value) - 1) == value


def test_round_through_tone():
    # One inactive column, operand 1 LSB and correction 0.5, so each result is start - 0.5
    half_correction = 1 << 11
    for start, expected in [(3, 2), (4, 4), (-3, -4), (-4, -4)]:
        results = single_term_tone((start, start), (1, 0), (half_correction, half_correction))
        assert results[0][0] == (expected, expected), results[0][0]

    results = single_term_tone((3, -3), (1, 0), (half_correction + 1, half_correction - 1))
    assert results[0][0] == (2, -3), results[0][0]


# SATURATION

def test_saturation():
    assert model.finish(scaled(32767)) == 32767
    assert model.finish(scaled(32767) + HALF - 1) == 32767
    assert model.finish(scaled(32767) + HALF) == 32767
    assert model.finish(scaled(32768)) == 32767
    assert model.finish(scaled(-32768)) == -32768
    assert model.finish(scaled(-32768) - HALF) == -32768
    assert model.finish(scaled(-32768) - HALF - 1) == -32768

    results = single_term_tone((32767, -32768), (-32768, 0), (32767, -32768))
    assert results[0][0] == (32767, -32768), results[0][0]
    results = single_term_tone((-32768, 32767), (32767, 0), (32767, -32768))
    assert results[0][0] == (-32768, 32767), results[0][0]


def test_saturation_flag():
    assert not model.saturated(scaled(32767))
    assert not model.saturated(scaled(32767) + HALF - 1)
    assert model.saturated(scaled(32767) + HALF)
    assert model.saturated(scaled(32768))
    assert not model.saturated(scaled(-32768))
    assert not model.saturated(scaled(-32768) - HALF)
    assert model.saturated(scaled(-32768) - HALF - 1)
    assert model.saturated(scaled(-32769))

    # Inverse -32768 less one term of 2047 x 1 LSB truncates to -32769 and rounds up to -32768.
    assert not model.saturated(scaled(-32768) - 2047)
    assert model.saturated(scaled(-32768) - 2049)


def test_rebuild_saturated():
    mask = 0xFFFE
    inverse = [[[model.ZERO] * model.LINES for _ in range(model.LINES)] for _ in range(model.TONES)]
    corrections = [[model.ZERO] * model.POSITIONS for _ in range(model.TONES)]
    assert not model.rebuild_saturated(inverse, corrections, mask)

    tone = inverse[model.TONES - 1]
    tone[1][1] = (-32768, 0)
    tone[1][0] = (2047, 0)
    corrections[model.TONES - 1][0] = (1, 0)
    assert not model.rebuild_saturated(inverse, corrections, mask)

    tone[1][0] = (2049, 0)
    assert model.rebuild_saturated(inverse, corrections, mask)

    tone[1][1] = (0, -32768)
    tone[1][0] = (0, 2049)
    assert model.rebuild_saturated(inverse, corrections, mask)

    # Rows of inactive lines are not sent.
    tone[1][0] = model.ZERO
    tone[0][0] = (-32768, -32768)
    tone[0][1] = (32767, 32767)
    assert not model.rebuild_saturated(inverse, corrections, mask)


def test_accumulator_bound():
    # A real product peaks at 2^31 - 2^15 in magnitude, so fifteen of them stay inside 36 bits
    peak = (1 << 31) - (1 << 15)
    extreme = -(1 << 15)
    inverse = [[(extreme, extreme)] * model.LINES for _ in range(model.LINES)]
    for start, correction, expected in [(32767, (32767, -32768), scaled(32767) + 15 * peak),
                                        (-32768, (-32768, 32767), scaled(-32768) - 15 * peak)]:
        inverse[0][0] = (start, start)
        corrections = model.correction_positions([[correction] for _ in range(15)], 1)
        accumulator = model.tone_accumulators(inverse, corrections, 0x0001)[0][0]
        assert accumulator[0] == expected
        assert -(1 << 35) <= expected < 1 << 35
        assert model.finish(accumulator[0]) == start

    for value in (1 << 39, -(1 << 39) - 1):
        try:
            model.check_accumulator(value)
        except OverflowError:
            continue
        raise AssertionError(f"{value:#x} passed the accumulator check")
    model.check_accumulator(-(1 << 39))


# SHAPES

def test_full_mask_passes_through():
    rng = random.Random(16)
    inverse = random_inverse(rng)
    corrections = [[random_entry(rng) for _ in range(model.POSITIONS)]
                   for _ in range(model.TONES)]
    results = model.rebuild_slice(inverse, corrections, 0xFFFF)
    beats = model.output_beats(results)

    assert [data for _, data in beats] == model.input_beats(inverse)
    assert [index for index, (last, _) in enumerate(beats) if last] == \
        [64 * tone + 63 for tone in range(model.TONES)]


def test_single_line_shape():
    rng = random.Random(1)
    inverse = random_inverse(rng)
    corrections = [model.correction_positions([[random_entry(rng, 8)] for _ in range(15)], 1)
                   for _ in range(model.TONES)]
    mask = 1 << 6
    beats = model.output_beats(model.rebuild_slice(inverse, corrections, mask))

    assert len(beats) == model.TONES
    for tone, (last, data) in enumerate(beats):
        assert last
        assert data >> 32 == 0
        expected = model.rebuild_tone(inverse[tone], corrections[tone], mask)[0][0]
        assert model.unpack_entry(data) == expected


def test_fifteen_line_shape():
    rng = random.Random(15)
    inverse = random_inverse(rng)
    corrections = [model.correction_positions([[random_entry(rng, 10) for _ in range(15)]], 15)
                   for _ in range(model.TONES)]
    mask = 0xFFFF & ~(1 << 9)
    results = model.rebuild_slice(inverse, corrections, mask)
    beats = model.output_beats(results)

    assert len(results[0]) == 15 and all(len(row) == 15 for row in results[0])
    assert len(beats) == model.TONES * 15 * 4
    assert [index for index, (last, _) in enumerate(beats) if last] == \
        [60 * tone + 59 for tone in range(model.TONES)]
    for index in range(3, len(beats), 4):
        assert beats[index][1] >> 96 == 0

    tone, j, u = 5, 12, 14
    data = beats[tone * 60 + j * 4 + u // 4][1]
    assert model.unpack_entry(data >> (32 * (u % 4))) == results[tone][j][u]


def test_mask_zero_rejected():
    try:
        model.active_lines(0)
    except ValueError:
        return
    raise AssertionError("mask 0 was accepted")


# FLOAT REFERENCE

def float_tone(inverse, corrections, mask):
    active = [n for n in range(16) if mask & (1 << n)]
    inactive = [n for n in range(16) if not mask & (1 << n)]

    def value(entry, fraction_bits):
        return complex(entry[0], entry[1]) / 2 ** fraction_bits

    rows = []
    for r in active:
        row = []
        for u, c in enumerate(active):
            total = value(inverse[r][c], 15)
            for i, k in enumerate(inactive):
                total -= value(inverse[r][k], 15) * value(corrections[i * len(active) + u], 12)
            row.append(total * 2 ** 15)
        rows.append(row)
    return rows


def test_against_float():
    rng = random.Random(27)
    inverse = random_inverse(rng)
    compared = 0
    unsaturated = 0

    for tone in range(model.TONES):
        active_count = rng.randint(1, 16)
        mask = random_mask(rng, active_count)
        correction_bits = rng.randint(4, 16)
        corrections = [random_entry(rng, correction_bits) for _ in range(model.POSITIONS)]
        results = model.rebuild_tone(inverse[tone], corrections, mask)
        reference = float_tone(inverse[tone], corrections, mask)

        for result_row, reference_row in zip(results, reference):
            for result, exact in zip(result_row, reference_row):
                for part, exact_part in zip(result, (exact.real, exact.imag)):
                    bounded = min(max(exact_part, model.RESULT_MIN), model.RESULT_MAX)
                    assert abs(part - bounded) <= 0.5 + 1e-6, (part, exact_part)
                    compared += 1
                    unsaturated += model.RESULT_MIN <= exact_part <= model.RESULT_MAX

    assert unsaturated > compared // 4, (unsaturated, compared)


# SCHEDULE

def test_cycle_counts():
    assert model.rebuild_cycles(11, 4) == 4960
    assert model.rebuild_cycles(11, 3) == 6560
    assert model.rebuild_cycles(11, 5) == 4000
    assert model.tone_cycles(10, 4) == 150
    assert model.tone_cycles(9, 4) == 147
    assert model.tone_cycles(16, 4) == 64

    worst = max(range(1, 17), key=lambda active_count: model.rebuild_cycles(active_count, 4))
    assert worst == 11
    assert max(model.rebuild_cycles(a, 5) for a in range(1, 17)) == 4000
    assert max(model.rebuild_cycles(a, 3) for a in range(1, 17)) > 5520


# FAULTS

def round_half_up(accumulator):
    return (accumulator + HALF) >> model.ROUND_BIT


FAULTS = {"round_half_up": round_half_up}

TESTS = [
    test_entry_layout,
    test_entry_range_rejected,
    test_input_stream_order,
    test_correction_image,
    test_round_ties_to_even,
    test_round_near_ties,
    test_round_through_tone,
    test_saturation,
    test_saturation_flag,
    test_rebuild_saturated,
    test_accumulator_bound,
    test_full_mask_passes_through,
    test_single_line_shape,
    test_fifteen_line_shape,
    test_mask_zero_rejected,
    test_against_float,
    test_cycle_counts,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="swap in a wrong rounder and expect the tests to catch it")
    arguments = parser.parse_args()

    if arguments.fault:
        model.round_half_even = FAULTS[arguments.fault]

    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            if not arguments.fault:
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")

    print(f"{passed} passed, {failed} failed")

    if arguments.fault:
        detected = failed > 0
        print(f"fault {arguments.fault} {'detected' if detected else 'NOT detected'}")
        return 0 if detected else 1
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
