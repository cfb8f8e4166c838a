#!/usr/bin/env python3
# ==============================================================================
# gen_tb_vectors.py
# Arithmetic vectors for the testbench from the model
# ==============================================================================
"""Write tests/cases/tb_arith_vectors.hex from the reference model.

Usage: python3 tests/cases/gen_tb_vectors.py [--seed N] [--random N]

Each record is one line of 24 hexadecimal words:

  0      type: 1 checks the testbench arithmetic only, 2 also runs through the unit
  1      accumulator before the step
  2-5    row, sample s at bits 16s+15:16s of the 128-bit word (word 2 is bits 31:0)
  6-9    column, same packing
  10-11  result and flags with ties away from zero (A0)
  12-13  result and flags with round to nearest even (A1)
  14-17  row that builds the accumulator from zero (type 2)
  18-21  column that builds the accumulator from zero (type 2)
  22-23  result and flags of the build step (A0)

Flags are bit 0 overflow, bit 1 invalid, bit 2 inexact. A record of type 0 ends
the file.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))

from model.wgu_arith import dot_accumulate  # noqa: E402

OUTPUT = os.path.join(HERE, "tb_arith_vectors.hex")
ZERO_ROW = [0] * 8


# ------------------------------------------------------------------------------
# Field encoding
# ------------------------------------------------------------------------------

def bf16(value_sign, exponent, fraction=0):
    if not 0 <= exponent <= 255 or not 0 <= fraction <= 0x7F:
        raise ValueError("BF16 field out of range")
    return (value_sign << 15) | (exponent << 7) | fraction


def power(unbiased, negative=False, fraction=0):
    return bf16(int(negative), unbiased + 127, fraction)


def fp32(negative, biased, fraction):
    return (int(negative) << 31) | (biased << 23) | fraction


def flag_bits(flags):
    return int(flags["overflow"]) | (int(flags["invalid"]) << 1) | (int(flags["inexact"]) << 2)


def pad(samples):
    return list(samples) + [0] * (8 - len(samples))


def words_of(samples):
    return [samples[2 * i] | (samples[2 * i + 1] << 16) for i in range(4)]


# ------------------------------------------------------------------------------
# Building an accumulator from zero
# ------------------------------------------------------------------------------

def chunk_operands(chunk, weight, negative):
    """Row and column samples whose product is chunk * 2^weight exactly."""
    lead = chunk.bit_length() - 1
    fraction = (chunk << (7 - lead)) & 0x7F
    exponent = weight + lead
    row_exponent = max(-126, min(127, exponent))
    column_exponent = exponent - row_exponent
    return power(row_exponent, negative, fraction), power(column_exponent)


def builder(accumulator):
    """Row and column that give the accumulator as the first sum from zero."""
    negative = accumulator >> 31
    biased = (accumulator >> 23) & 0xFF
    fraction = accumulator & 0x7FFFFF
    if accumulator == 0:
        return ZERO_ROW, ZERO_ROW
    if biased == 0xFF and fraction == 0:
        top = power(127, bool(negative))
        return pad([top, top]), pad([power(127), power(127)])
    if biased == 0xFF:
        return pad([0x7F80]), pad([power(0)])
    significand = (1 << 23) | fraction
    row, column = [], []
    for index, shift in enumerate((16, 8, 0)):
        chunk = (significand >> shift) & 0xFF
        if chunk:
            a, b = chunk_operands(chunk, biased - 150 + shift, bool(negative))
            row.append(a)
            column.append(b)
    return pad(row), pad(column)


# ------------------------------------------------------------------------------
# Directed cases through the unit
# ------------------------------------------------------------------------------

def directed():
    one = power(0)
    cases = []

    # Cancellation
    cases.append((0, pad([power(100), power(100, True)]), pad([one, one])))
    cases.append((fp32(0, 137, 0x400000), pad([power(100), power(100, True), power(-20)]), pad([one, one, one])))
    cases.append((fp32(0, 127, 0), pad([power(0, True)]), pad([one])))
    cases.append((fp32(1, 140, 0x123456), pad([power(13, False, 0x12), power(-3, False, 0x34)]), pad([one, one])))
    cases.append((0, pad([power(40), power(40, True), power(20), power(20, True, 0x7F)]), pad([one, one, one, one])))

    # Terms at and below the window's end
    cases.append((0, pad([power(0), power(-30)]), pad([one, one])))
    cases.append((0, pad([power(0), power(-31)]), pad([one, one])))
    cases.append((0, pad([power(0), power(-24, False, 0x7F)]), pad([one, one])))
    cases.append((0, pad([power(0), power(-29, True, 0x55)]), pad([one, one])))
    cases.append((fp32(0, 100, 0x7FFFFF), pad([power(10), power(-25, False, 0x3F)] * 4), pad([one] * 8)))
    cases.append((0, pad([power(5, False, 0x7F)] * 8), pad([power(3, False, 0x7F)] * 8)))

    # Ties and near-ties at the accumulator's last place
    cases.append((fp32(0, 127, 0), pad([power(-24)]), pad([one])))
    cases.append((fp32(0, 127, 1), pad([power(-24)]), pad([one])))
    cases.append((fp32(1, 127, 0), pad([power(-24, True)]), pad([one])))
    cases.append((fp32(1, 127, 1), pad([power(-24, True)]), pad([one])))
    cases.append((fp32(0, 127, 2), pad([power(-24), power(-40)]), pad([one, one])))
    cases.append((fp32(0, 127, 0x7FFFFF), pad([power(-24)]), pad([one])))
    cases.append((fp32(0, 130, 0), pad([power(-21, False, 0x40)]), pad([one])))

    # Overflow
    cases.append((fp32(0, 254, 0x7FFFFF), pad([power(104)]), pad([one])))
    cases.append((fp32(1, 254, 0x7FFFFF), pad([power(104, True)]), pad([one])))
    cases.append((fp32(0, 254, 0x7FFFFF), pad([power(103)]), pad([one])))
    cases.append((0, pad([power(127)] * 2), pad([power(1)] * 2)))
    cases.append((fp32(0, 254, 0), pad([power(127, True)]), pad([power(0)])))

    # Flush of small results and operands
    cases.append((0, pad([power(-100)]), pad([power(-30)])))
    cases.append((0, pad([power(-63)]), pad([power(-63)])))
    cases.append((0, pad([power(-64, False, 0x7F)]), pad([power(-63, False, 0x7F)])))
    cases.append((fp32(0, 1, 0), pad([power(-127 + 1, True)]), pad([one])))
    cases.append((fp32(0, 1, 5), pad([power(-120, True, 0x20)]), pad([power(-10)])))
    cases.append((fp32(0, 130, 0x10), pad([0x0040, 0x8001]), pad([one, one])))
    cases.append((0, pad([power(3)]), pad([0x0005])))

    # Specials
    cases.append((fp32(0, 127, 0), pad([0x7F80]), pad([one])))
    cases.append((0, pad([one]), pad([0xFF80])))
    cases.append((fp32(0, 150, 0x1234), pad([0, 0, 0x7FC1]), pad([0, 0, 0])))
    cases.append((0x7F800000, pad([one]), pad([one])))
    cases.append((0xFF800000, pad([power(120)]), pad([power(7)])))
    cases.append((0x7FC00000, pad([one]), pad([one])))
    cases.append((0x7F800000, pad([0xFF80]), pad([one])))
    cases.append((0, pad([power(127, False, 0x7F)]), pad([power(127, False, 0x7F)])))
    return cases


# ------------------------------------------------------------------------------
# Random operands
# ------------------------------------------------------------------------------

def random_bf16(rng, centre, spread):
    roll = rng.random()
    if roll < 0.04:
        return rng.choice([0x0000, 0x8000, rng.randrange(1, 0x80), 0x7F80, 0xFF80, 0x7FC0 | rng.randrange(0x40)])
    exponent = max(1, min(254, centre + rng.randint(-spread, spread)))
    return bf16(rng.getrandbits(1), exponent, rng.getrandbits(7))


def random_accumulator(rng):
    roll = rng.random()
    if roll < 0.05:
        return rng.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, rng.getrandbits(23)])
    return fp32(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))


def random_case(rng):
    centre = rng.randint(1, 254)
    spread = rng.choice([0, 2, 8, 20, 40, 127])
    row = [random_bf16(rng, centre // 2 + 64, spread) for _ in range(8)]
    column = [random_bf16(rng, centre // 2 + 63, spread) for _ in range(8)]
    accumulator = random_accumulator(rng)
    if rng.random() < 0.5:
        # An accumulator near the sum's size exercises cancellation and rounding
        sum_bits, _ = dot_accumulate(0, row, column)
        if (sum_bits >> 23) & 0xFF not in (0, 0xFF):
            accumulator = (sum_bits ^ (rng.getrandbits(1) << 31)) ^ rng.getrandbits(rng.choice([1, 4, 12, 23]))
    return accumulator, row, column


def record(kind, accumulator, row, column):
    away, away_flags = dot_accumulate(accumulator, row, column, "away")
    even, even_flags = dot_accumulate(accumulator, row, column, "even")
    build_row, build_column = builder(accumulator) if kind == 2 else (ZERO_ROW, ZERO_ROW)
    built, built_flags = dot_accumulate(0, build_row, build_column, "away")
    if kind == 2 and built != accumulator:
        raise SystemExit("cannot build accumulator %08x (got %08x)" % (accumulator, built))
    words = [kind, accumulator] + words_of(row) + words_of(column)
    words += [away, flag_bits(away_flags), even, flag_bits(even_flags)]
    words += words_of(build_row) + words_of(build_column) + [built, flag_bits(built_flags)]
    return " ".join("%08x" % word for word in words)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--unit-random", type=int, default=24)
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    lines = ["// Generated by tests/cases/gen_tb_vectors.py --seed %d --random %d --unit-random %d; do not edit"
             % (arguments.seed, arguments.random, arguments.unit_random)]
    for accumulator, row, column in directed():
        lines.append(record(2, accumulator, row, column))
    for _ in range(arguments.unit_random):
        accumulator, row, column = random_case(rng)
        while (accumulator >> 23) & 0xFF == 0 and accumulator != 0 or accumulator == 0x80000000:
            accumulator, row, column = random_case(rng)
        lines.append(record(2, accumulator, row, column))
    for _ in range(arguments.random):
        lines.append(record(1, *random_case(rng)))
    lines.append(" ".join(["00000000"] * 24))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
