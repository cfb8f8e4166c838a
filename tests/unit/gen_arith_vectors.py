#!/usr/bin/env python3
# ==============================================================================
# gen_arith_vectors.py
# Vectors for the product tree and accumulator adder
# ==============================================================================

import argparse
import os
import random
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, REPOSITORY)

from model.wgu_arith import (  # noqa: E402
    bf16_from_parts,
    bf16_power_of_two,
    dot_accumulate,
    fp32_power_of_two,
)

SAMPLES = 8
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases", "arith_vectors.hex")

FP32_MAX = 0x7F7FFFFF
FP32_MIN_NORMAL = 0x00800000


# ------------------------------------------------------------------------------
# Operand helpers
# ------------------------------------------------------------------------------

def pad(values):
    values = list(values)
    return values + [0] * (SAMPLES - len(values))


def power(exponent, negative=False):
    return bf16_power_of_two(exponent, negative)


def fp32(sign, exponent, fraction=0):
    return (sign << 31) | (exponent << 23) | fraction


def products(pairs):
    """Row and column from (row operand, column operand) pairs."""
    rows = pad(a for a, _ in pairs)
    columns = pad(b for _, b in pairs)
    return rows, columns


def square(exponent, negative=False):
    """Operand pair whose product is +-2^(2 * exponent)."""
    return power(exponent, negative), power(exponent)


def random_bf16(generator, low=1, high=254):
    return bf16_from_parts(generator.getrandbits(1), generator.randint(low, high),
                           generator.getrandbits(7))


def random_fp32(generator, low=1, high=254):
    return fp32(generator.getrandbits(1), generator.randint(low, high),
                generator.getrandbits(23))


# ------------------------------------------------------------------------------
# Directed cases
# ------------------------------------------------------------------------------

def directed_cases():
    cases = []
    one = fp32_power_of_two(0)

    # Cancellation and terms below the window
    cancel = [square(50), square(50, True), square(-60)]
    for accumulator in (0, one, fp32_power_of_two(-120), fp32_power_of_two(-119, True),
                        fp32_power_of_two(-126)):
        cases.append((accumulator,) + products(cancel))
    for distance in (30, 31, 32, 33, 40):
        pairs = [(power(0), power(0)), (bf16_from_parts(0, 127 - distance, 0x7F), power(0))]
        for accumulator in (0, one, fp32(1, 127, 0x7FFFFF)):
            cases.append((accumulator,) + products(pairs))
    full_window = [(bf16_from_parts(0, 127 - shift, 0x7F), bf16_from_parts(0, 127, 0x7F))
                   for shift in range(0, 32, 4)]
    cases.append((0,) + products(full_window))
    cases.append((one,) + products(full_window))

    # Accumulator far above and far below the sum
    for exponent in (-60, -40, -30, -27, -26, -25, -24, 24, 25, 26, 27, 30, 60):
        cases.append((fp32_power_of_two(exponent),) + products([square(0), square(-1, True)]))
        cases.append((fp32_power_of_two(exponent, True),) + products([square(0)]))
        cases.append((fp32(0, 127 + exponent, 0x7FFFFF),) + products([square(0, True)]))

    # Rounding ties, just below and just above
    for sign in (0, 1):
        for accumulator in (fp32(sign, 127), fp32(sign, 127, 1), fp32(sign, 127, 0x7FFFFF),
                            fp32(sign, 150), fp32(sign, 100, 0x2AAAAA)):
            exponent = ((accumulator >> 23) & 0xFF) - 127
            half = exponent - 24
            tie = [square_to(half, sign)]
            below = tie + [square_to(half - 20, 1 - sign)]
            above = tie + [square_to(half - 20, sign)]
            for pairs in (tie, below, above):
                cases.append((accumulator,) + products(pairs))
            opposite = [square_to(half, 1 - sign)]
            cases.append((accumulator,) + products(opposite))

    # Overflow
    cases.append((FP32_MAX,) + products([square_to(103, 0)]))
    cases.append((FP32_MAX,) + products([square_to(103, 0), square_to(80, 1)]))
    cases.append((FP32_MAX | 0x80000000,) + products([square_to(103, 1)]))
    cases.append((FP32_MAX,) + products([square_to(102, 0)]))
    cases.append((0,) + products([(power(127), power(127))] * 8))
    cases.append((0,) + products([(power(127, True), power(127))] * 8))
    cases.append((0,) + products([(power(64), power(64))]))
    cases.append((0,) + products([(power(63), power(64))]))
    cases.append((fp32_power_of_two(127),) + products([(power(63), power(64))]))

    # Flush to zero
    cases.append((FP32_MIN_NORMAL,) + products([square_to(-127, 1)]))
    cases.append((FP32_MIN_NORMAL,) + products([square_to(-150, 1)]))
    cases.append((FP32_MIN_NORMAL,) + products([square_to(-151, 1)]))
    cases.append((FP32_MIN_NORMAL | 0x80000000,) + products([square_to(-151, 0)]))
    cases.append((fp32(0, 1, 1),) + products([square_to(-150, 1)]))
    cases.append((0,) + products([square_to(-130, 0)]))
    cases.append((0,) + products([square_to(-127, 0), square_to(-151, 0)]))
    cases.append((0,) + products([(power(-63), power(-64))]))
    cases.append((0,) + products([(bf16_from_parts(0, 1, 0x7F), bf16_from_parts(0, 127, 0x7F))]))

    # Special operands at every position
    nan = bf16_from_parts(0, 255, 0x40)
    infinity = bf16_from_parts(1, 255, 0)
    for position in range(2 * SAMPLES):
        for special in (nan, infinity):
            operands = [power(0)] * (2 * SAMPLES)
            operands[position] = special
            cases.append((one, operands[:SAMPLES], operands[SAMPLES:]))
    cases.append((0x7F800000, [nan] + [0] * 7, [power(0)] * 8))
    cases.append((0x00000001, [infinity] + [0] * 7, [0] * 8))

    # Accumulator Inf or NaN passes through
    for accumulator in (0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF):
        cases.append((accumulator,) + products([square(10), square(-3, True)]))
        cases.append((accumulator, [0] * 8, [0] * 8))

    # Zero and subnormal operands
    subnormal = bf16_from_parts(0, 0, 0x55)
    for accumulator in (0, 0x80000000, one, 0x80000001, 0x007FFFFF, fp32(1, 200, 0x123456)):
        cases.append((accumulator, [0] * 8, [0] * 8))
        cases.append((accumulator, [subnormal] * 8, [power(0)] * 8))
        cases.append((accumulator, [power(0)] * 8, [0x8000] * 8))
    cases.append((0x80000000,) + products([square(0), square(0, True)]))
    cases.append((one,) + products([(0x8000, power(3)), square(0, True)]))
    cases.append((0x80000001,) + products([square(-2)]))

    # Exact cancellation of the accumulator
    cases.append((fp32_power_of_two(0, True),) + products([square(0)]))
    cases.append((fp32(0, 127, 0x7FFFFF),) + products([(bf16_from_parts(1, 127, 0x7F),
                                                         bf16_from_parts(0, 127, 0x7F))]))
    return cases


def square_to(exponent, sign):
    """Operand pair whose product is +-2^exponent, split into normal BF16 powers."""
    first = max(-126, min(127, exponent // 2))
    second = exponent - first
    if not -126 <= second <= 127:
        raise ValueError("2^%d is not a product of two normal BF16 powers" % exponent)
    return power(first, bool(sign)), power(second)


# ------------------------------------------------------------------------------
# Random cases
# ------------------------------------------------------------------------------

def random_case(generator):
    style = generator.randrange(6)
    if style == 0:
        # Anything in range
        rows = [random_bf16(generator) for _ in range(SAMPLES)]
        columns = [random_bf16(generator) for _ in range(SAMPLES)]
        accumulator = random_fp32(generator)
    elif style == 1:
        # Products and accumulator of like magnitude
        centre = generator.randint(40, 214)
        rows = [random_bf16(generator, centre - 4, centre + 4) for _ in range(SAMPLES)]
        columns = [random_bf16(generator, 124, 130) for _ in range(SAMPLES)]
        accumulator = random_fp32(generator, centre - 6, centre + 8)
    elif style == 2:
        # Near cancellation between samples
        rows = []
        columns = []
        for _ in range(SAMPLES // 2):
            a = random_bf16(generator, 110, 140)
            b = random_bf16(generator, 110, 140)
            rows += [a, a ^ 0x8000 ^ generator.choice((0, 0, 1, 2))]
            columns += [b, b]
        accumulator = random_fp32(generator, 100, 160)
    elif style == 3:
        # Wide spread of product exponents across the window edge
        base = generator.randint(100, 150)
        rows = [random_bf16(generator, base - 40, base) for _ in range(SAMPLES)]
        columns = [random_bf16(generator, 127, 127) for _ in range(SAMPLES)]
        accumulator = random_fp32(generator, base - 60, base + 30)
    elif style == 4:
        # Sparse operands with zeros and subnormals
        rows = [generator.choice((0, 0x8000, 0x0013, random_bf16(generator, 120, 134)))
                for _ in range(SAMPLES)]
        columns = [generator.choice((0, random_bf16(generator, 120, 134)))
                   for _ in range(SAMPLES)]
        accumulator = generator.choice((0, 0x80000000, 0x00000123, random_fp32(generator, 110, 150)))
    else:
        # Near the ends of the range
        high = generator.getrandbits(1)
        if high:
            rows = [random_bf16(generator, 180, 254) for _ in range(SAMPLES)]
            columns = [random_bf16(generator, 180, 254) for _ in range(SAMPLES)]
            accumulator = random_fp32(generator, 240, 254)
        else:
            rows = [random_bf16(generator, 1, 70) for _ in range(SAMPLES)]
            columns = [random_bf16(generator, 1, 70) for _ in range(SAMPLES)]
            accumulator = random_fp32(generator, 1, 10)
    return accumulator, rows, columns


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def flag_nibble(flags):
    return (int(flags["overflow"]) << 2) | (int(flags["invalid"]) << 1) | int(flags["inexact"])


def pack(samples):
    word = 0
    for index, bits in enumerate(samples):
        word |= (bits & 0xFFFF) << (16 * index)
    return word


def main():
    parser = argparse.ArgumentParser(description="Write the arithmetic unit test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    parser.add_argument("--rounding", choices=("away", "even"), default="away")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cases = directed_cases()
    cases += [random_case(generator) for _ in range(arguments.random)]

    lines = [
        "// Generated by tests/unit/gen_arith_vectors.py --seed %d --random %d --rounding %s."
        " Do not edit." % (arguments.seed, arguments.random, arguments.rounding),
        "// First word is the case count. Each case: accumulator, row, column,",
        "// expected result, flags {overflow, invalid, inexact}.",
        "%08x" % len(cases),
    ]
    for accumulator, rows, columns in cases:
        result, flags = dot_accumulate(accumulator, rows, columns, arguments.rounding)
        lines.append("%08x %032x %032x %08x %x" % (accumulator, pack(rows), pack(columns),
                                                   result, flag_nibble(flags)))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
