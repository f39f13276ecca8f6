import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from recip import recip  # noqa: E402

# NUMBER FORMATS
ACC_BITS = 48                # range of every term and job result
MANT_BITS = 18
FRACTION = 16                # value = mant * 2**(exp - FRACTION)
SHIFT_LIMIT = 63
ONE = 1 << FRACTION          # 1.0 as a b operand
D_ONE = 1 << 14              # 1.0 in Q2.14
D_EXP = 2                    # a Q2.14 value is a float with exponent 2
RECIP_DROP = 7               # recip_unit mantissa bits below the 17 kept
WEIGHT_ONE = 0x2000          # 1.0 in Q3.13
WEIGHT_BITS = 16
LOAD_REL_SHIFT_MAX = 12      # largest relative-load shift the solver uses

# Accumulator scales: an accumulator holds value * 2**SIGMA.
SIGMA_FACTOR = 36
SIGMA_FORWARD = 25
SIGMA_SUM = 25
SIGMA_BACKWARD = 17
SIGMA_WEIGHT = 30

PASS_LEFT = [(WEIGHT_ONE, 0), (0, 0), (0, 0), (0, 0)]
PASS_RIGHT = [(0, 0), (0, 0), (WEIGHT_ONE, 0), (0, 0)]

# Positions of the off-diagonal elements in the covariance layout
OFF_DIAGONAL = {(1, 0): 4, (2, 0): 6, (3, 0): 8, (2, 1): 10, (3, 1): 12, (3, 2): 14}


class OutOfRange(Exception):
    """A term, a job result or a weight left its format, so the bin falls back."""


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def checked(value, bits=ACC_BITS):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OutOfRange
    return value


def magnitude(value):
    """One's-complement magnitude, as the hardware forms it from the sign bit."""
    return value if value >= 0 else ~value


def shifted(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


class Float:
    """Complex mantissa pair with one exponent: value = (re + j im) * 2**(exp - 16)."""

    def __init__(self, re, im, exp):
        self.re = re
        self.im = im
        self.exp = exp

    def conj(self):
        return Float(self.re, -self.im, self.exp)


def real(value, exp):
    return Float(value, 0, exp)


UNITY = real(ONE, 0)


def term(a, b, sigma, conj_b=False, real_only=False):
    """One lane operation: a * b (b conjugated on request), aligned to the accumulator.

    A real-only term (pivot and sum jobs) has no imaginary part in the lane.
    """
    b_im = -b.im if conj_b else b.im
    amount = a.exp + b.exp - 2 * FRACTION + sigma
    amount = max(-SHIFT_LIMIT, min(SHIFT_LIMIT, amount))
    product_re = a.re * b.re - a.im * b_im
    term_re = checked(shifted(product_re, amount))
    if real_only:
        return term_re, 0
    product_im = a.re * b_im + a.im * b.re
    return term_re, checked(shifted(product_im, amount))


def accumulate(terms, subtract_from=False, start=0):
    """Sum of terms; with subtract_from the first entry is added and the rest subtracted.

    The lane accumulator has guard bits above ACC_BITS, so a job never wraps
    and only its result is checked.
    """
    re = start
    im = start
    for index, (term_re, term_im) in enumerate(terms):
        if subtract_from and index > 0:
            re -= term_re
            im -= term_im
        else:
            re += term_re
            im += term_im
    return checked(re), checked(im)


def normalize(acc, sigma):
    """Post operation N: round a complex accumulator down to an 18-bit mantissa pair."""
    re, im = acc
    leading = (magnitude(re) | magnitude(im)).bit_length() - 1
    amount = max(0, leading - FRACTION)
    return Float(re >> amount, im >> amount, amount - sigma + FRACTION)


def pivot_operand(acc_re):
    """Post operation P: the 32-bit operand for the reciprocal and the pivot test."""
    operand = acc_re >> (SIGMA_FACTOR - 32)
    return operand & 0xFFFFFFFF, operand <= 0


def reciprocal_float(operand, exp_offset):
    mant, exp = recip(operand, 0)
    return real(mant >> RECIP_DROP, exp + exp_offset)


def sum_operand(acc_re):
    """Post operation S: d^H R^-1 d normalized to 32 bits, with its shift."""
    if acc_re <= 0:
        return 0, 0
    leading = acc_re.bit_length() - 1
    amount = max(0, leading - 31)
    return acc_re >> amount, amount


def weight_word(acc_re):
    """Post operation W: the accumulator already holds the rounding half LSB."""
    return checked(acc_re >> (SIGMA_WEIGHT - 13), WEIGHT_BITS)


# MATRIX LOAD AND SCALING
def load_matrix(cov, cfg):
    mantissas, exponent = cov
    mantissas = [signed(m, 30) for m in mantissas]
    trace = sum(mantissas[0:4])
    shift = min(cfg["cfg_load_rel_shift"] & 15, LOAD_REL_SHIFT_MAX)
    relative = trace >> shift if trace > 0 else 0
    absolute = ((cfg["cfg_load_abs"] & 0xFFFF) << 20) >> (exponent & 31)
    loaded = list(mantissas)
    for index in range(4):
        loaded[index] = mantissas[index] + absolute + relative

    combined = 0
    for value in loaded:
        combined |= magnitude(value)
    leading = combined.bit_length() - 1
    amount = leading - (FRACTION - 1)
    scaled = [shifted(value, -amount) for value in loaded]

    matrix = {}
    for index in range(4):
        matrix[(index, index)] = real(scaled[index], 0)
    # The layout stores the upper triangle, so the lower element is its conjugate.
    for (row, column), position in OFF_DIAGONAL.items():
        matrix[(row, column)] = Float(scaled[position], -scaled[position + 1], 0)
    return matrix


# FACTORIZATION
def factorize(matrix):
    """LDL^H with v = L D kept beside L. Returns (v, L, inverse pivots, pivot failure)."""
    v = {}
    lower = {}
    inverse = []
    failed = False
    for column in range(4):
        terms = [term(matrix[(column, column)], UNITY, SIGMA_FACTOR)]
        for k in range(column):
            terms.append(term(v[(column, k)], lower[(column, k)], SIGMA_FACTOR, conj_b=True, real_only=True))
        pivot = accumulate(terms, subtract_from=True)
        operand, bad = pivot_operand(pivot[0])
        failed = failed or bad
        inverse.append(reciprocal_float(operand, 32))

        for row in range(column + 1, 4):
            if column == 0:
                v[(row, 0)] = matrix[(row, 0)]
            else:
                terms = [term(matrix[(row, column)], UNITY, SIGMA_FACTOR)]
                for k in range(column):
                    terms.append(term(v[(row, k)], lower[(column, k)], SIGMA_FACTOR, conj_b=True))
                v[(row, column)] = normalize(accumulate(terms, subtract_from=True), SIGMA_FACTOR)
            product = term(v[(row, column)], inverse[column], SIGMA_FACTOR)
            lower[(row, column)] = normalize(product, SIGMA_FACTOR)
    return v, lower, inverse, failed


# SOLVES AND NORMALIZATION
def solve_one(lower, inverse, steering, floor):
    """Weights for one steering vector, in Q3.13, and whether d^H R^-1 d is at or below the floor."""
    z = [steering[0]]
    for row in range(1, 4):
        terms = [term(steering[row], UNITY, SIGMA_FORWARD)]
        for k in range(row):
            terms.append(term(z[k], lower[(row, k)], SIGMA_FORWARD))
        z.append(normalize(accumulate(terms, subtract_from=True), SIGMA_FORWARD))

    scaled = [normalize(term(z[i], inverse[i], SIGMA_FORWARD), SIGMA_FORWARD) for i in range(4)]
    total = accumulate([term(z[i], scaled[i], SIGMA_SUM, conj_b=True, real_only=True) for i in range(4)])[0]
    low = total <= (floor << (SIGMA_SUM - 12))
    operand, amount = sum_operand(total)
    scale = reciprocal_float(operand, SIGMA_SUM - amount)

    u = [None] * 4
    for row in range(3, -1, -1):
        terms = [term(scaled[row], UNITY, SIGMA_BACKWARD)]
        for k in range(row + 1, 4):
            terms.append(term(u[k], lower[(k, row)], SIGMA_BACKWARD, conj_b=True))
        u[row] = normalize(accumulate(terms, subtract_from=True), SIGMA_BACKWARD)

    weights = []
    half = 1 << (SIGMA_WEIGHT - 14)
    for row in range(4):
        acc = accumulate([term(u[row], scale, SIGMA_WEIGHT)], start=half)
        weights.append((weight_word(acc[0]), weight_word(acc[1])))
    return weights, low


def steering_floats(stored, reference):
    elements = [real(D_ONE, D_EXP)] * 4
    positions = [i for i in range(4) if i != reference]
    for position, (re, im) in zip(positions, stored):
        elements[position] = Float(signed(re, 16), signed(im, 16), D_EXP)
    return elements


def solve_bin(cov_n, d_left, d_right, cfg):
    """Both weight vectors of a bin and whether it fell back to pass-through."""
    matrix = load_matrix(cov_n, cfg)
    floor = cfg["cfg_dhrd_floor"] & 0xFFFF
    try:
        v, lower, inverse, failed = factorize(matrix)
        w_left, low_left = solve_one(lower, inverse, steering_floats(d_left, 0), floor)
        w_right, low_right = solve_one(lower, inverse, steering_floats(d_right, 2), floor)
    except OutOfRange:
        return list(PASS_LEFT), list(PASS_RIGHT), True
    if failed or low_left or low_right:
        return list(PASS_LEFT), list(PASS_RIGHT), True
    return w_left, w_right, False


# MEMORY WORDS
def pack_weights(weights):
    words = []
    for pair in (weights[0:2], weights[2:4]):
        word = 0
        for slot, (re, im) in enumerate(pair):
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * slot)
        words.append(word)
    return words


def pack_steering(d_left, d_right):
    words = []
    for elements in (d_left, d_right):
        word = 0
        for slot, (re, im) in enumerate(elements):
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * slot)
        words.append(word)
    return words
