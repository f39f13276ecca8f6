import math

# SEED TABLES
SEED_INDEX_BITS = 7
SEED_BITS = 12


def _isqrt(value):
    return math.isqrt(value)


def seed(table, index):
    divisor = 257 + 2 * index
    if table == 0:
        return (2**21 // divisor + 1) >> 1
    if table == 1:
        return (_isqrt(2**34 // divisor) + 1) >> 1
    return (_isqrt(2**33 // divisor) + 1) >> 1


SEED_RECIP = [seed(0, i) for i in range(1 << SEED_INDEX_BITS)]
SEED_RSQRT_EVEN = [seed(1, i) for i in range(1 << SEED_INDEX_BITS)]
SEED_RSQRT_ODD = [seed(2, i) for i in range(1 << SEED_INDEX_BITS)]

# Bias terms centre the Newton error, which otherwise always undershoots.
RECIP_BIAS = 67
RSQRT_BIAS = 28

OPERAND_BITS = 20           # operand bits that reach the Newton step
MANT_BITS = 24
ZERO_MANT = (1 << MANT_BITS) - 1
ZERO_EXP = 127


def recip(x, op):
    """Return (mant, exp) with x**-1 (op 0) or x**-0.5 (op 1) close to mant * 2**(exp - 23)."""
    x &= 0xFFFFFFFF
    op &= 1
    if x == 0:
        return ZERO_MANT, ZERO_EXP

    # NORMALIZE
    position = x.bit_length() - 1
    normalized = (x << (31 - position)) & 0xFFFFFFFF
    index = (normalized >> 24) & 0x7F
    odd = position & 1

    # SEED
    if op == 0:
        mantissa_in = normalized >> 12
        estimate = SEED_RECIP[index]
        scale = position
    elif odd:
        mantissa_in = normalized >> 12
        estimate = SEED_RSQRT_ODD[index]
        scale = position >> 1
    else:
        mantissa_in = normalized >> 13
        estimate = SEED_RSQRT_EVEN[index]
        scale = position >> 1

    # NEWTON STEP
    product = mantissa_in * estimate
    if op == 0:
        square = product
        error = ((1 << 32) + (RECIP_BIAS << 8) - square) >> 12
    else:
        square = (product >> 12) * estimate
        error = ((3 << 30) + (RSQRT_BIAS << 8) - square) >> 12
    refined = estimate * error

    # RENORMALIZE
    if (refined >> 30) & 1:
        mant = (refined >> 7) & 0xFFFFFF
        exp = -scale - 1
    else:
        mant = (refined >> 6) & 0xFFFFFF
        exp = -scale - 2
    return mant, exp


def value(mant, exp):
    """Real value of a recip result, for checks only."""
    return mant * 2.0 ** (exp - 23)
