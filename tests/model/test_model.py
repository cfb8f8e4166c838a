# ==============================================================================
# test_model.py
# Self-checks of the reference model
# ==============================================================================

import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model.wgu_arith import (  # noqa: E402
    QUIET_NAN,
    accumulate,
    bf16_from_parts,
    bf16_power_of_two,
    dot_accumulate,
    fp32_power_of_two,
    product_tree,
)
from model.wgu_model import (  # noqa: E402
    KIND_ACTIVATIONS,
    KIND_COLUMN_INDICES,
    KIND_ROW_OPERANDS,
    KIND_ROW_POINTERS,
    OP_CLEAR,
    OP_DRAIN,
    OP_NONE,
    OP_PASS,
    REGISTER_COMMAND,
    REGISTER_ID,
    REGISTER_STATUS,
    UndefinedContentError,
    WguModel,
    command_word,
    load_header,
    pack_fields,
    pack_samples,
    unpack_fields,
)
from model.wgu_throughput import (  # noqa: E402
    BEAT_STORE_LATENCY,
    DONE_LATENCY,
    FULL_LIMIT,
    LANE_START_LATENCY,
    LAST_BEAT_LATENCY,
    LOAD_ORDERS,
    PIPELINE_LATENCY,
    REQUEST_LATENCY,
    ROW_COMMAND_LATENCY,
    SHORT_ROWS_PER_WORD,
    SINGLE_BEAT_LATENCY,
    START_LATENCY,
    STORE_PORT_CYCLES,
    STORE_ROW_LATENCY,
    TABLE_LATENCY,
    TABLE_OPEN_LATENCY,
    WRITE_ROW_LATENCY,
    Settings,
    TableLoad,
    banks_of,
    make_columns,
    make_mask,
    read_mask,
    simulate,
    write_mask,
)

ONE = bf16_power_of_two(0)
FP32_ONE = 0x3F800000


def pad(values):
    return list(values) + [0] * (8 - len(values))


def flags(overflow=False, invalid=False, inexact=False):
    return {"overflow": overflow, "invalid": invalid, "inexact": inexact}


# ------------------------------------------------------------------------------
# Independent oracle with rational arithmetic
# ------------------------------------------------------------------------------

def bf16_value(bits):
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction(0x80 | (bits & 0x7F), 128) * Fraction(2) ** (exponent - 127)
    return -value if bits & 0x8000 else value


def fp32_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (bits & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if bits >> 31 else value


def oracle(accumulator, row, column, rounding):
    operands = list(row) + list(column)
    if any((bits >> 7) & 0xFF == 255 for bits in operands):
        return QUIET_NAN, flags(invalid=True)
    if (accumulator >> 23) & 0xFF == 255:
        return accumulator, flags()

    # Window truncation as a floor of each magnitude to the window LSB
    pairs = [(row[s], column[s]) for s in range(8)]
    nonzero = [(a, b) for a, b in pairs if bf16_value(a) != 0 and bf16_value(b) != 0]
    total = Fraction(0)
    if nonzero:
        top = max(((a >> 7) & 0xFF) + ((b >> 7) & 0xFF) for a, b in nonzero)
        lsb = Fraction(2) ** (top - 254 - 30)
        for a, b in nonzero:
            product = bf16_value(a) * bf16_value(b)
            magnitude = (abs(product) / lsb).numerator // (abs(product) / lsb).denominator
            total += (-magnitude if product < 0 else magnitude) * lsb

    exact = fp32_value(accumulator) + total
    if exact == 0:
        return 0, flags()

    magnitude = abs(exact)
    power = 0
    while Fraction(2) ** power > magnitude:
        power -= 1
    while Fraction(2) ** (power + 1) <= magnitude:
        power += 1
    ulp = Fraction(2) ** (power - 23)
    quotient = magnitude / ulp
    low = quotient.numerator // quotient.denominator
    remainder = quotient - low
    if remainder > Fraction(1, 2):
        low += 1
    elif remainder == Fraction(1, 2):
        if rounding == "away" or low % 2 == 1:
            low += 1
    rounded = low * ulp
    inexact = remainder != 0
    sign = 0x80000000 if exact < 0 else 0

    if rounded >= Fraction(2) ** 128:
        return sign | 0x7F800000, flags(overflow=True, inexact=True)
    if rounded < Fraction(2) ** -126:
        return 0, flags(inexact=True)

    power = 0
    while Fraction(2) ** power > rounded:
        power -= 1
    while Fraction(2) ** (power + 1) <= rounded:
        power += 1
    significand = rounded / Fraction(2) ** (power - 23)
    return sign | ((power + 127) << 23) | (int(significand) & 0x7FFFFF), flags(inexact=inexact)


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):

    def check(self, accumulator, row, column, expected, expected_flags, rounding="away"):
        result, result_flags = dot_accumulate(accumulator, pad(row), pad(column), rounding)
        self.assertEqual(hex(result), hex(expected))
        self.assertEqual(result_flags, expected_flags)

    def test_one_times_one(self):
        self.check(0, [ONE], [ONE], FP32_ONE, flags())

    def test_eight_products(self):
        self.check(FP32_ONE, [ONE] * 8, [ONE] * 8, 0x41100000, flags())

    def test_cancellation_below_window(self):
        big = bf16_power_of_two(50)
        small = bf16_power_of_two(-60)
        row = [big, big, small]
        column = [big, bf16_power_of_two(50, negative=True), small]
        self.assertEqual(product_tree(pad(row), pad(column)), (0, 354, False, False))
        self.check(0, row, column, 0x00000000, flags())

        # Truncated terms do not count as inexact
        self.check(FP32_ONE, row, column, FP32_ONE, flags())

    def test_window_edge(self):
        big = bf16_power_of_two(50)
        minus_big = bf16_power_of_two(50, negative=True)
        self.check(0, [big, big, bf16_power_of_two(35)], [big, minus_big, bf16_power_of_two(35)],
                   fp32_power_of_two(70), flags())
        self.check(0, [big, big, bf16_power_of_two(35)], [big, minus_big, bf16_power_of_two(34)],
                   0x00000000, flags())

    def test_negative_term_truncates_toward_zero(self):
        row = [ONE, bf16_power_of_two(-31)]
        column = [ONE, bf16_power_of_two(0, negative=True)]
        self.check(0, row, column, FP32_ONE, flags())

    def test_tie_away(self):
        half_ulp = bf16_power_of_two(-12)
        self.check(FP32_ONE, [half_ulp], [half_ulp], 0x3F800001, flags(inexact=True), "away")
        self.check(0xBF800000, [half_ulp], [bf16_power_of_two(-12, negative=True)],
                   0xBF800001, flags(inexact=True), "away")

    def test_tie_even(self):
        half_ulp = bf16_power_of_two(-12)
        self.check(FP32_ONE, [half_ulp], [half_ulp], FP32_ONE, flags(inexact=True), "even")
        self.check(0x3F800001, [half_ulp], [half_ulp], 0x3F800002, flags(inexact=True), "even")
        self.check(0x3F800001, [half_ulp], [half_ulp], 0x3F800002, flags(inexact=True), "away")

    def test_below_half_ulp(self):
        quarter_ulp = bf16_power_of_two(-13)
        for rounding in ("away", "even"):
            self.check(FP32_ONE, [quarter_ulp], [bf16_power_of_two(-12)], FP32_ONE,
                       flags(inexact=True), rounding)

    def test_overflow(self):
        self.check(fp32_power_of_two(127), [bf16_power_of_two(64)], [bf16_power_of_two(63)],
                   0x7F800000, flags(overflow=True, inexact=True))
        self.check(fp32_power_of_two(127, negative=True), [bf16_power_of_two(64)],
                   [bf16_power_of_two(63, negative=True)],
                   0xFF800000, flags(overflow=True, inexact=True))

    def test_overflow_by_rounding(self):
        half_ulp = bf16_power_of_two(103 - 52)
        for rounding in ("away", "even"):
            self.check(0x7F7FFFFF, [half_ulp], [bf16_power_of_two(52)], 0x7F800000,
                       flags(overflow=True, inexact=True), rounding)

    def test_flush_to_zero(self):
        self.check(0, [bf16_power_of_two(-64)], [bf16_power_of_two(-63)], 0x00000000,
                   flags(inexact=True))
        self.check(0, [bf16_power_of_two(-63)], [bf16_power_of_two(-63)], 0x00800000, flags())

    def test_flush_after_rounding(self):
        # 2^-126 - 2^-151 rounds up to 2^-126 and is kept
        self.check(0x00800000, [bf16_power_of_two(-76)], [bf16_power_of_two(-75, negative=True)],
                   0x00800000, flags(inexact=True))

        # 2^-126 - 3 * 2^-151 is a tie, which each mode takes below 2^-126
        three = bf16_from_parts(1, 127 - 76, 0x40)
        self.check(0x00800000, [three], [bf16_power_of_two(-74)], 0x00000000,
                   flags(inexact=True), "away")
        self.check(0x00800000, [three], [bf16_power_of_two(-74)], 0x00000000,
                   flags(inexact=True), "even")

    def test_exact_zero_is_positive(self):
        self.check(FP32_ONE, [ONE], [bf16_power_of_two(0, negative=True)], 0x00000000, flags())
        self.check(0xBF800000, [ONE], [ONE], 0x00000000, flags())
        self.check(0x80000000, [], [], 0x00000000, flags())

    def test_subnormals_flushed(self):
        self.check(0, [0x0001], [ONE], 0x00000000, flags())
        self.check(0x00000001, [], [], 0x00000000, flags())
        self.check(0x00000001, [ONE], [ONE], FP32_ONE, flags())

    def test_operand_special(self):
        infinity = 0x7F80
        self.check(0, [0x7FC0], [ONE], QUIET_NAN, flags(invalid=True))
        self.check(0, [0], [0, 0, 0, 0, 0, 0, 0, infinity], QUIET_NAN, flags(invalid=True))
        self.check(0x7F800000, [infinity], [ONE], QUIET_NAN, flags(invalid=True))

    def test_accumulator_special(self):
        self.check(0x7F800000, [ONE], [ONE], 0x7F800000, flags())
        self.check(0xFF800000, [ONE], [ONE], 0xFF800000, flags())
        self.check(0x7FC12345, [ONE], [ONE], 0x7FC12345, flags())

    def test_adder_interface(self):
        window_sum, exponent, special, zero = product_tree(pad([ONE]), pad([ONE]))
        self.assertEqual((window_sum, exponent, special, zero), (1 << 30, 254, False, False))
        self.assertEqual(accumulate(0, 0, 0, False, True), (0, flags()))

    def test_random_against_oracle(self):
        # Operands with few fraction bits and close exponents, so that ties,
        # overflow and flushes all occur
        generator = random.Random(3)
        seen = {"tie": 0, "overflow": 0, "flush": 0}
        for _ in range(1500):
            centre = generator.randrange(2, 253)

            def operand():
                if generator.random() < 0.05:
                    return 0
                exponent = min(254, max(1, centre + generator.randrange(-3, 4)))
                fraction = generator.choice([0, 0x40, 0x20, generator.randrange(128)])
                return bf16_from_parts(generator.randrange(2), exponent, fraction)

            row = [operand() for _ in range(8)]
            column = [operand() for _ in range(8)]
            accumulator_exponent = min(254, max(0, 2 * centre - 127 + generator.randrange(-30, 31)))
            accumulator = ((generator.randrange(2) << 31) | (accumulator_exponent << 23)
                           | generator.choice([0, 1, generator.randrange(1 << 23)]))

            results = {}
            for rounding in ("away", "even"):
                results[rounding] = dot_accumulate(accumulator, row, column, rounding)
                self.assertEqual(results[rounding], oracle(accumulator, row, column, rounding),
                                 (hex(accumulator), row, column, rounding))

            result, result_flags = results["away"]
            seen["tie"] += results["even"][0] != result
            seen["overflow"] += result_flags["overflow"]
            seen["flush"] += result == 0 and result_flags["inexact"]

        for kind, count in seen.items():
            self.assertGreater(count, 0, kind)


# ------------------------------------------------------------------------------
# Transaction model
# ------------------------------------------------------------------------------

def fp32_word(value):
    return {0.5: 0x3F000000, 1.0: 0x3F800000, 2.0: 0x40000000, 8.0: 0x41000000,
            -3.0: 0xC0400000, 0.0: 0}[value]


def bf16_word(value):
    return {0.5: 0x3F00, 1.0: 0x3F80, 2.0: 0x4000, 3.0: 0x4040, -1.0: 0xBF80, 0.0: 0}[value]


def samples(*values):
    return pack_samples([bf16_word(value) for value in pad_values(values)])


def pad_values(values):
    return list(values) + [0.0] * (8 - len(values))


def beat_of_rows(rows):
    return pack_fields(rows, 128)


class TinyPassTest(unittest.TestCase):

    def setUp(self):
        self.model = WguModel(lanes_per_tile=2)
        model = self.model
        model.clear()

        # Row pointers: lane 0 rows 0 and 8, lane 1 row 1, other rows empty
        entries = [0] * 32
        entries[0] = 2
        entries[1] = 1
        entries[8] = 3
        entries[9] = 1
        self.assertEqual(model.load_packet([load_header(KIND_ROW_POINTERS),
                                            pack_fields(entries, 16)]), 1)

        # Column indices, upper bits of an entry ignored
        model.load_packet([load_header(KIND_COLUMN_INDICES, lane=0),
                           pack_fields([5, 7, 5] + [0] * 29, 16)])
        model.load_packet([load_header(KIND_COLUMN_INDICES, lane=1),
                           pack_fields([0xFFFF] + [0] * 31, 16)])

        # Row operands in buffer 1
        model.load_packet([load_header(KIND_ROW_OPERANDS, buffer=1),
                           beat_of_rows([samples(*[1.0] * 8), samples(3.0), 0, 0])])
        model.load_packet([load_header(KIND_ROW_OPERANDS, buffer=1, offset=2),
                           beat_of_rows([samples(*[0.5] * 8), samples(1.0), 0, 0])])

        # Activations in buffer 0
        model.load_packet([load_header(KIND_ACTIVATIONS, offset=1),
                           beat_of_rows([0, samples(2.0), 0, samples(*[1.0] * 8)])])
        model.load_packet([load_header(KIND_ACTIVATIONS, offset=511),
                           beat_of_rows([0, 0, 0, samples(-1.0)])])
        self.assertEqual(model.status, 0x2)

    def test_pass_and_drain(self):
        model = self.model
        model.write_register(REGISTER_STATUS, 0xFFFFFFFF)
        model.write_register(REGISTER_COMMAND, command_word(OP_PASS, 9, row_buffer=1))
        self.assertEqual(model.read_register(REGISTER_STATUS), 0x2)

        model.write_register(REGISTER_COMMAND, command_word(OP_DRAIN, 3))
        beats = model.drain_output
        self.assertEqual([last for _, last in beats], [False, False, True])
        words = [unpack_fields(data, 32, 8) for data, _ in beats]
        self.assertEqual(words[0], [fp32_word(2.0), fp32_word(-3.0)] + [0] * 6)
        self.assertEqual(words[1], [fp32_word(8.0)] + [0] * 7)
        self.assertEqual(words[2], [fp32_word(1.0)] + [0] * 7)

    def test_second_pass_accumulates(self):
        model = self.model
        model.run_pass(9, 1, 0)
        model.run_pass(9, 1, 0)
        self.assertEqual(model.drain(1)[0] & 0xFFFFFFFF, 0x40800000)

    def test_row_count_limits_rows(self):
        model = self.model
        self.assertEqual(model.run_pass(8, 1, 0), [2, 1, 0, 0, 0, 0, 0, 0])
        self.assertEqual(model.run_pass(0, 1, 0), [0] * 8)
        self.assertTrue(model.done)

    def test_clear_after_read(self):
        model = self.model
        model.run_pass(9, 1, 0)
        first = model.drain(3, clear=True)
        self.assertNotEqual(first[0], 0)
        self.assertEqual(model.drain(3), [0, 0, 0])

    def test_clamped_end_offsets(self):
        model = self.model
        entries = [0] * 32
        entries[0] = 2
        entries[8] = 1
        entries[16] = 3
        entries[24] = 1025
        model.load_packet([load_header(KIND_ROW_POINTERS), pack_fields(entries, 16)])
        model.load_packet([load_header(KIND_COLUMN_INDICES, lane=0),
                           pack_fields([5] * 32, 16)] + [pack_fields([7] * 32, 16)] * 31)
        model.load_packet([load_header(KIND_ROW_OPERANDS, buffer=1, offset=4)] + [0] * 4)
        self.assertEqual(model.run_pass(32, 1, 0)[0], 1024)
        self.assertTrue(model.pass_error)
        model.write_register(REGISTER_STATUS, 1 << 3)
        self.assertFalse(model.pass_error)


class LoadErrorTest(unittest.TestCase):

    def setUp(self):
        self.model = WguModel(lanes_per_tile=1, fill=0)

    def assert_load(self, beats, written, error):
        model = self.model
        model.write_register(REGISTER_STATUS, 1 << 2)
        self.assertEqual(model.load_packet(beats), written)
        self.assertEqual(model.load_error, error)

    def test_header_alone(self):
        self.assert_load([load_header(KIND_ACTIVATIONS)], 0, False)

    def test_unknown_kind(self):
        self.assert_load([load_header(4), 0xFFFF], 0, True)
        self.assertEqual(self.model.row_pointers[0], 0)

    def test_lane_out_of_range(self):
        self.assert_load([load_header(KIND_COLUMN_INDICES, lane=3), 1], 1, False)
        self.assert_load([load_header(KIND_COLUMN_INDICES, lane=4), 1], 0, True)

    def test_buffer_on_single_copy_kinds(self):
        self.assert_load([load_header(KIND_ROW_POINTERS, buffer=1), 7], 0, True)
        self.assert_load([load_header(KIND_COLUMN_INDICES, buffer=1), 7], 0, True)
        self.assertEqual(self.model.row_pointers[0], 0)

    def test_beat_past_limit(self):
        self.assert_load([load_header(KIND_ROW_POINTERS, offset=31), 5, 6, 7], 1, True)
        self.assertEqual(self.model.row_pointers[992], 5)
        self.assert_load([load_header(KIND_ROW_OPERANDS, offset=256), 5], 0, True)
        self.assert_load([load_header(KIND_ACTIVATIONS, buffer=1, offset=511), 9], 1, False)
        self.assertEqual(self.model.activations[1][2044], 9)


class RegisterTest(unittest.TestCase):

    def test_identity(self):
        self.assertEqual(WguModel(lanes_per_tile=2).read_register(REGISTER_ID), 0x57470002)
        self.assertEqual(WguModel(lanes_per_tile=1).read_register(REGISTER_ID + 2), 0x57470001)
        self.assertEqual(WguModel().read_register(0x0100), 0)

    def test_command_errors(self):
        model = WguModel(lanes_per_tile=1, fill=0)
        for word in (command_word(OP_NONE), command_word(OP_PASS, 1025),
                     command_word(OP_DRAIN, 0), command_word(OP_DRAIN, 513)):
            model.write_register(REGISTER_COMMAND, word)
            self.assertEqual(model.status, 1 << 4)
            model.write_register(REGISTER_STATUS, 1 << 4)
        model.write_register(REGISTER_COMMAND, command_word(OP_DRAIN, 512))
        self.assertEqual(model.status, 1 << 1)

    def test_done_interrupt(self):
        model = WguModel(fill=0)
        model.write_register(0x0004, 1)
        model.write_register(REGISTER_COMMAND, command_word(OP_CLEAR))
        self.assertTrue(model.irq)
        model.write_register(REGISTER_STATUS, 1 << 1)
        self.assertFalse(model.irq)

    def test_lane_flags(self):
        model = WguModel(lanes_per_tile=1, fill=0)
        model.row_pointers[2] = 1
        model.row_operands[0][2] = pack_samples([0x7FC0] + [0] * 7)
        model.run_pass(3, 0, 0)
        self.assertEqual(model.status, (1 << 1) | (1 << 18))

    def test_busy_buffer_bit(self):
        for revision, expected in (("A0", 0), ("A1", 1 << 5)):
            model = WguModel(revision=revision, fill=0)
            model.load_packet([load_header(KIND_ACTIVATIONS, buffer=1)], active_pass=(0, 1))
            model.load_packet([load_header(KIND_ROW_OPERANDS, buffer=1)], active_pass=(1, 0))
            self.assertEqual(model.status, expected)

    def test_rounding_by_revision(self):
        half_ulp = bf16_power_of_two(-12)
        for revision, expected in (("A0", 0x3F800001), ("A1", FP32_ONE)):
            model = WguModel(revision=revision, fill=0)
            model.accumulators[0][0] = FP32_ONE
            model.row_pointers[0] = 1
            model.row_operands[0][0] = pack_samples(pad([half_ulp]))
            model.activations[0][0] = pack_samples(pad([half_ulp]))
            model.run_pass(1, 0, 0)
            self.assertEqual(model.accumulators[0][0], expected)


class DrainFormatTest(unittest.TestCase):

    def test_size_two(self):
        model = WguModel(lanes_per_tile=2, fill=0)
        for lane in range(8):
            model.accumulators[lane] = [1000 * lane + k for k in range(1024)]
        words = model.drain_words(1024)
        self.assertEqual(words[0], [1000 * lane for lane in range(8)])
        self.assertEqual(words[1023], [1000 * lane + 1023 for lane in range(8)])
        self.assertEqual(model.drain(1)[0] >> 224, 7000)

    def test_size_one(self):
        model = WguModel(lanes_per_tile=1, fill=0)
        for lane in range(4):
            model.accumulators[lane] = [1000 * lane + k for k in range(1024)]
        words = model.drain_words(512, clear=True)
        self.assertEqual(words[3], [6, 7, 1006, 1007, 2006, 2007, 3006, 3007])
        self.assertEqual(words[511][6:], [4022, 4023])
        self.assertEqual(model.accumulators[2], [0] * 1024)

    def test_undefined_after_power_up(self):
        model = WguModel()
        with self.assertRaises(UndefinedContentError):
            model.drain(1)
        model.write_register(REGISTER_COMMAND, command_word(OP_CLEAR))
        self.assertEqual(model.drain(1), [0])


# ------------------------------------------------------------------------------
# Cycle model
# ------------------------------------------------------------------------------

class ThroughputTest(unittest.TestCase):

    def empty_mask(self):
        return [[[] for _ in range(128)] for _ in range(8)]

    def test_empty_pass_sends_only_end_tokens(self):
        # Tokens leave in the first table cycle, the second lane of a tile a
        # cycle later, and each lane ends a cycle after its token's pop
        expected = START_LATENCY + 1 + ROW_COMMAND_LATENCY + 1 + 1 + DONE_LATENCY
        self.assertEqual(expected, 17)
        for arbiter in ("round-robin", "most-left"):
            self.assertEqual(simulate(self.empty_mask(), 2, arbiter), expected)

    def test_single_lane_latency(self):
        # First row command 4 cycles after the table read, pop after the push,
        # first request a cycle later, then one grant a cycle
        mask = self.empty_mask()
        mask[0][124] = [k % 16 for k in range(1024)]
        expected = (START_LATENCY + TABLE_LATENCY + ROW_COMMAND_LATENCY + 1 + 1
                    + REQUEST_LATENCY + 1023 + PIPELINE_LATENCY + DONE_LATENCY)
        self.assertEqual(expected, 1064)
        self.assertEqual(simulate(mask, 2, "round-robin"), expected)

    def test_collision_costs_a_cycle(self):
        # Lane 1 reads its table word a cycle after lane 0, so both heads meet at
        # bank 3 in cycle 20 and lane 1 loses to the round-robin pointer
        alone = self.empty_mask()
        alone[1][0] = [3]
        together = self.empty_mask()
        together[0][0] = [5, 3]
        together[1][0] = [3]
        self.assertEqual(simulate(alone, 2, "round-robin"), 19 + PIPELINE_LATENCY + DONE_LATENCY)
        self.assertEqual(simulate(together, 2, "round-robin"), 21 + PIPELINE_LATENCY + DONE_LATENCY)

    def test_matches_rtl_pass_cycles(self):
        # PASS_CYCLES of the RTL on masks made by make_columns (run 121)
        measured = (
            ("random", 2, 2, 1366),
            ("random", 3, 2, 1353),
            ("empty leading band", 6, 2, 1351),
            ("short rows leading", 7, 2, 1564),
            ("1 short row per word", 8, 2, 1639),
            ("long last row", 9, 2, 1287),
            ("random", 2, 1, 1217),
            ("short rows mixed", 10, 1, 1451),
        )
        for family, seed, lanes_per_tile, cycles in measured:
            columns = make_columns(family, random.Random(seed), lanes_per_tile)
            self.assertEqual(simulate(banks_of(columns), lanes_per_tile, "round-robin"), cycles,
                             "%s, seed %d, size %d" % (family, seed, lanes_per_tile))

    def test_mask_files_round_trip(self):
        columns = make_columns("random", random.Random(11), 2)
        with tempfile.TemporaryDirectory() as directory:
            write_mask(columns, directory)
            self.assertEqual(read_mask(directory, 2), columns)
            with open(os.path.join(directory, "rows.hex")) as handle:
                ends = [int(line, 16) for line in handle]
        self.assertEqual(len(ends), 1024)
        self.assertEqual(ends[1016:1024], [1024] * 8)

    def test_short_row_families_are_full(self):
        rng = random.Random(3)
        for family in SHORT_ROWS_PER_WORD:
            for lanes_per_tile in (1, 2):
                mask = make_mask(family, rng, lanes_per_tile)
                self.assertEqual(len(mask), 4 * lanes_per_tile)
                for slots in mask:
                    self.assertEqual(sum(len(row) for row in slots), 1024)

    def test_one_short_row_per_word(self):
        mask = make_mask("1 short row per word", random.Random(4), 2)
        for slots in mask:
            lengths = [len(row) for row in slots]
            self.assertEqual(lengths[0:124:4], [1] * 31)
            self.assertEqual(lengths[127], 993)
            self.assertEqual(sum(lengths), 1024)

    def test_prefetch_shortens_short_rows(self):
        mask = make_mask("1 short row per word", random.Random(5), 2)
        cycles = {}
        for prefetch in ("off", "on", "back-to-back"):
            settings = Settings(row_queue_depth=32, prefetch=prefetch)
            cycles[prefetch] = simulate(mask, 2, "round-robin", settings)
        self.assertLess(cycles["on"], cycles["off"])
        self.assertLess(cycles["back-to-back"], cycles["off"])

    def test_prefetch_of_empty_table(self):
        # Prefetched tokens wait for the walkers to start after the command
        expected = LANE_START_LATENCY + 1 + DONE_LATENCY
        for prefetch in ("on", "back-to-back"):
            settings = Settings(prefetch=prefetch)
            self.assertEqual(simulate(self.empty_mask(), 2, "round-robin", settings), expected)


class StreamOnWriteTest(unittest.TestCase):

    @staticmethod
    def late(mask, lanes_per_tile, **options):
        settings = Settings(row_queue_depth=64, prefetch="on", lead=0, **options)
        return simulate(mask, lanes_per_tile, "round-robin", settings)

    def test_table_flags_follow_the_write_order(self):
        # In order every empty word is known, from the last beat down none is
        mask = make_mask("empty middle band", random.Random(2), 2)
        exact = [any(mask[0][4 * word:4 * word + 4]) for word in range(32)]
        for order, expected in (("in order", exact), ("backwards", [True] * 32)):
            load = TableLoad(mask, 2, order)
            cycle = 0
            while load.open():
                load.step(cycle)
                cycle += 1
            self.assertEqual(load.flags[0], expected, order)
            self.assertEqual(load.last_write, cycle - 1)

    def test_empty_table_after_the_load(self):
        # The walkers wait for the last table write. On write, the tokens go
        # once the pass bounds the stream, and otherwise once the table opens.
        empty = [[[] for _ in range(128)] for _ in range(8)]
        tail = 1 + ROW_COMMAND_LATENCY + 1 + 1 + DONE_LATENCY
        self.assertEqual(self.late(empty, 2, stream_on_write=True),
                         LAST_BEAT_LATENCY + START_LATENCY + tail)
        self.assertEqual(self.late(empty, 2), LAST_BEAT_LATENCY + TABLE_OPEN_LATENCY + tail)

    def test_queues_fill_during_the_load(self):
        # With every short row queued by the last write, a pass applied as the
        # last beat is accepted takes only the write time over one at rest
        for lanes_per_tile in (2, 1):
            mask = make_mask("1 short row per word", random.Random(6), lanes_per_tile)
            rest = simulate(mask, lanes_per_tile, "round-robin",
                            Settings(row_queue_depth=64, prefetch="on"))
            on_write = self.late(mask, lanes_per_tile, stream_on_write=True, lanes_alternate=True)
            self.assertEqual(on_write, rest + LAST_BEAT_LATENCY)
            self.assertGreater(self.late(mask, lanes_per_tile), FULL_LIMIT)

    def test_second_word_of_a_lane_at_size_1(self):
        # Back to back, a lane's second word of a beat finds its one word
        # buffer busy and is read back after the load
        mask = make_mask("1 short row per word", random.Random(7), 1)
        alternate = self.late(mask, 1, stream_on_write=True, lanes_alternate=True)
        two_words = self.late(mask, 1, stream_on_write=True, row_buffer_words=2)
        together = self.late(mask, 1, stream_on_write=True)
        self.assertEqual(alternate, two_words)
        self.assertGreater(together, FULL_LIMIT)

    def test_rewritten_words_restart_the_streams(self):
        # A second load of the whole table flushes at its header and is
        # followed again. Beat 0 alone leaves the other words to be read back.
        mask = make_mask("1 short row per word", random.Random(8), 2)
        once = self.late(mask, 2, stream_on_write=True)
        twice = self.late(mask, 2, stream_on_write=True, load_order="twice")
        again = self.late(mask, 2, stream_on_write=True, load_order="beat 0 again")
        today = self.late(mask, 2, load_order="beat 0 again")
        self.assertEqual(twice, once)
        self.assertGreater(again, FULL_LIMIT)
        self.assertLess(again, today)


class LaneStoreTest(unittest.TestCase):

    @staticmethod
    def store(mask, lanes_per_tile, lead=0, trace=None, **options):
        settings = Settings(row_queue_depth=64, prefetch="on", lead=lead, lane_store=True,
                            **options)
        return simulate(mask, lanes_per_tile, "round-robin", settings, trace)

    def test_any_load_order_after_the_last_beat(self):
        # Every load order leaves each store holding the table 7 cycles after
        # the last beat, so the pass is the one at rest plus 3 cycles
        late = BEAT_STORE_LATENCY + STORE_ROW_LATENCY + 1 - LANE_START_LATENCY
        self.assertEqual(late, 3)
        for lanes_per_tile in (2, 1):
            mask = make_mask("short rows to slot 120", random.Random(9), lanes_per_tile)
            rest = self.store(mask, lanes_per_tile, lead=300)
            for order in LOAD_ORDERS:
                self.assertEqual(self.store(mask, lanes_per_tile, load_order=order), rest + late,
                                 "%s, size %d" % (order, lanes_per_tile))
            self.assertLessEqual(rest + late, FULL_LIMIT)

    def test_only_nonempty_rows_reach_the_walker(self):
        # One row in slot 124 of lane 0 is popped as the walkers start, and the
        # 124 empty rows before it take no walker cycle
        mask = [[[] for _ in range(128)] for _ in range(8)]
        mask[0][124] = [k % 16 for k in range(1024)]
        expected = (LANE_START_LATENCY + 1 + REQUEST_LATENCY + 1023 + PIPELINE_LATENCY
                    + DONE_LATENCY)
        self.assertEqual(expected, 1055)
        self.assertEqual(self.store(mask, 2, lead=300), expected)

    def test_window_holds_its_words(self):
        # A store of 32 words at size 1 takes each word above it only after
        # the lane has passed the word 32 below. Rows of 8 nonzeros in the
        # lower half keep the lanes there while the table could give out the
        # empty upper half at once.
        mask = [[[(8 * slot + k) % 16 for k in range(8)] if slot < 128 else []
                 for slot in range(256)] for _ in range(4)]
        trace = {"store": [{} for _ in range(4)], "walker": [{} for _ in range(4)]}
        self.store(mask, 1, trace=trace, lane_store_words=32)
        self.assertEqual(max(trace["store_words"]), 32)

        # With one short row a word the lane waits for the table above the store
        mask = make_mask("1 short row per word", random.Random(10), 1)
        self.assertGreater(self.store(mask, 1, lane_store_words=32), self.store(mask, 1))

    def test_table_writes_share_the_row_port(self):
        # From the table writes, a tile's two words of the last beat go half a
        # word a cycle, the second behind the first, and reach the store 8
        # cycles after the last table write
        arrival = WRITE_ROW_LATENCY + 2 * STORE_PORT_CYCLES - 1 + ROW_COMMAND_LATENCY
        self.assertEqual(arrival, 8)
        mask = make_mask("1 short row per word", random.Random(11), 2)
        rest = self.store(mask, 2, lead=300)
        for order, write in (("in order", LAST_BEAT_LATENCY), ("backwards", SINGLE_BEAT_LATENCY)):
            late = write + arrival + STORE_ROW_LATENCY + 1 - LANE_START_LATENCY
            self.assertEqual(self.store(mask, 2, load_order=order, store_source="writes"),
                             rest + late, order)

    def test_latencies_move_the_pass(self):
        # One lane with one long row: each cycle from the beat to the store,
        # and from the issue's choice to the stage, moves the pass without
        # lead by exactly one cycle
        mask = [[[] for _ in range(128)] for _ in range(8)]
        mask[0][124] = [k % 16 for k in range(1024)]
        base = self.store(mask, 2, store_latency=7, issue_latency=3)
        self.assertEqual(self.store(mask, 2, store_latency=8, issue_latency=3), base + 1)
        self.assertEqual(self.store(mask, 2, store_latency=7, issue_latency=4), base + 1)

        # A command long after the load waits for the issue's own start
        rest = self.store(mask, 2, lead=300, store_latency=7, issue_latency=3, issue_start=6)
        self.assertEqual(self.store(mask, 2, lead=300, store_latency=7, issue_latency=3,
                                    issue_start=8), rest + 2)


class GrantTest(unittest.TestCase):

    def test_oldest_first_shortens_random_masks(self):
        # Over a few random masks the oldest-first grant is never slower on
        # average than round robin, and gains at least 5 cycles
        settings = Settings(row_queue_depth=64, prefetch="on")
        rng = random.Random(13)
        total = {"round-robin": 0, "oldest-first": 0}
        for _ in range(6):
            mask = make_mask("random", rng, 2)
            for arbiter in total:
                total[arbiter] += simulate(mask, 2, arbiter, settings)
        self.assertGreaterEqual(total["round-robin"] - total["oldest-first"], 5 * 6)


if __name__ == "__main__":
    unittest.main()
