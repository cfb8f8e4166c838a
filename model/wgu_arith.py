# ==============================================================================
# wgu_arith.py
# Bit-exact BF16 dot product and FP32 accumulate
# ==============================================================================

WINDOW_BITS = 32
SAMPLES = 8

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

# The window LSB weighs 2^(E - 284), so a product at E fills the top 16 of
# its 32 bits.
WINDOW_FRACTION_BITS = WINDOW_BITS - 2
PRODUCT_SHIFT = WINDOW_FRACTION_BITS - 14
WINDOW_EXPONENT_OFFSET = 254 + WINDOW_FRACTION_BITS

ROUNDING_MODES = ("away", "even")


# ------------------------------------------------------------------------------
# Operand decode
# ------------------------------------------------------------------------------

def decode_bf16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    return sign, exponent, fraction


def decode_fp32(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    return sign, exponent, fraction


def no_flags():
    return {"overflow": False, "invalid": False, "inexact": False}


# ------------------------------------------------------------------------------
# Product tree
# ------------------------------------------------------------------------------

def product_tree(row, column):
    """Return (sum, exponent, special, zero) as the tree hands them to the adder.

    sum is the exact signed sum of the truncated window terms with LSB weight
    2^(exponent - 284). sum and exponent read 0 when special or zero is set.
    """
    if len(row) != SAMPLES or len(column) != SAMPLES:
        raise ValueError("row and column must hold %d samples" % SAMPLES)

    operands = [decode_bf16(bits & 0xFFFF) for bits in list(row) + list(column)]
    if any(exponent == 255 for _, exponent, _ in operands):
        return 0, 0, True, False

    # Exact products
    products = []
    for sample in range(SAMPLES):
        sign_a, exponent_a, fraction_a = operands[sample]
        sign_b, exponent_b, fraction_b = operands[SAMPLES + sample]
        if exponent_a == 0 or exponent_b == 0:
            continue
        significand = (0x80 | fraction_a) * (0x80 | fraction_b)
        products.append((sign_a ^ sign_b, exponent_a + exponent_b, significand))

    if not products:
        return 0, 0, False, True

    # Align to the largest exponent and truncate per term
    maximum = max(exponent for _, exponent, _ in products)
    total = 0
    for sign, exponent, significand in products:
        magnitude = (significand << PRODUCT_SHIFT) >> (maximum - exponent)
        total += -magnitude if sign else magnitude

    return total, maximum, False, False


# ------------------------------------------------------------------------------
# Rounding to FP32
# ------------------------------------------------------------------------------

def round_to_fp32(value, scale, rounding="away"):
    """Round value * 2^scale (value an integer) once to FP32 with flush to zero."""
    if rounding not in ROUNDING_MODES:
        raise ValueError("rounding must be 'away' or 'even'")

    flags = no_flags()
    if value == 0:
        return 0, flags

    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # Round to 24 significant bits with an unbounded exponent
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rounding == "away":
            increment = remainder >= half
        else:
            increment = remainder > half or (remainder == half and significand & 1)
        flags["inexact"] = remainder != 0
        significand += int(increment)
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        shift = 0
        significand = magnitude << (24 - length)
        scale -= 24 - length

    biased = scale + shift + 23 + 127

    # Range limits after rounding
    if biased >= 255:
        flags["overflow"] = True
        flags["inexact"] = True
        return (sign << 31) | POSITIVE_INFINITY, flags
    if biased <= 0:
        flags["inexact"] = True
        return 0, flags

    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF), flags


# ------------------------------------------------------------------------------
# Accumulator adder
# ------------------------------------------------------------------------------

def accumulate(accumulator, window_sum, exponent, special, zero, rounding="away"):
    """Add the tree's window sum to an FP32 accumulator, as the adder does."""
    if rounding not in ROUNDING_MODES:
        raise ValueError("rounding must be 'away' or 'even'")

    if special:
        flags = no_flags()
        flags["invalid"] = True
        return QUIET_NAN, flags

    accumulator &= 0xFFFFFFFF
    sign_a, exponent_a, fraction_a = decode_fp32(accumulator)
    if exponent_a == 255:
        return accumulator, no_flags()

    # Both terms as integers on a common scale
    terms = []
    if exponent_a != 0:
        significand_a = (1 << 23) | fraction_a
        terms.append((-significand_a if sign_a else significand_a, exponent_a - 150))
    if not zero and window_sum != 0:
        terms.append((window_sum, exponent - WINDOW_EXPONENT_OFFSET))

    if not terms:
        return 0, no_flags()

    scale = min(weight for _, weight in terms)
    exact = sum(value << (weight - scale) for value, weight in terms)
    return round_to_fp32(exact, scale, rounding)


def dot_accumulate(accumulator, row, column, rounding="away"):
    """Return (result_bits, flags) of accumulator + dot(row, column)."""
    window_sum, exponent, special, zero = product_tree(row, column)
    return accumulate(accumulator, window_sum, exponent, special, zero, rounding)


# ------------------------------------------------------------------------------
# Conversions for tests
# ------------------------------------------------------------------------------

def bf16_from_parts(sign, exponent, fraction=0):
    return (sign << 15) | (exponent << 7) | fraction


def bf16_power_of_two(power, negative=False):
    """BF16 bits of +-2^power for a normal power (-126 to 127)."""
    if not -126 <= power <= 127:
        raise ValueError("power out of the normal BF16 range")
    return bf16_from_parts(int(negative), power + 127)


def fp32_power_of_two(power, negative=False):
    if not -126 <= power <= 127:
        raise ValueError("power out of the normal FP32 range")
    return (int(negative) << 31) | ((power + 127) << 23)
