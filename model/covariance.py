MANT_BITS = 30
EXP_MAX = 31
LIMIT = 1 << (MANT_BITS - 1)
ELEMENTS = 16

# Element order of a bin, after the diagonal: (row, column) of each complex pair
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def products(x):
    """x x^H of one bin in layout order, in units of 2^-30 (exact integers)."""
    p = [re * re + im * im for re, im in x]
    for i, j in PAIRS:
        ri, ii = x[i]
        rj, ij = x[j]
        p.append(ri * rj + ii * ij)
        p.append(ii * rj - ri * ij)
    return p


def scale(value, amount):
    """value * 2^amount, rounded down when amount is negative."""
    if amount >= 0:
        return value << amount
    return value >> -amount


def block_exponent(cov, p, shift):
    """Common exponent of the update.

    The stored block is scaled so that its largest diagonal element is below
    2^28, which leaves the off-diagonal elements a bit of room, and the
    exponent is then raised until x x^H fits below 2^29.
    """
    mantissas, exponent = cov
    product_exponent = max(max(p[0:4]).bit_length() - 1, 0)
    if shift == 0:
        return product_exponent
    diagonal = 0
    for m in mantissas[0:4]:
        diagonal |= m & ((1 << (MANT_BITS - 1)) - 1)
    headroom = MANT_BITS - 2 - diagonal.bit_length()
    normal = min(max(exponent - headroom, 0), EXP_MAX)
    return max(normal, product_exponent)


def step(difference, shift):
    """difference * 2^-shift, rounded away from zero."""
    if shift == 0:
        return difference
    floor = difference >> shift
    if difference >= 0 and difference & ((1 << shift) - 1):
        return floor + 1
    return floor


def update_bin(cov, x, shift):
    """R += 2^-shift (x x^H - R) for one bin in block floating point."""
    mantissas, exponent = cov
    p = products(x)
    common = block_exponent(cov, p, shift)
    result = []
    for i in range(ELEMENTS):
        old = 0 if shift == 0 else scale(mantissas[i], exponent - common)
        new = scale(p[i], 28 - common)
        assert -LIMIT <= old < LIMIT and -LIMIT <= new < LIMIT
        result.append(old + step(new - old, shift))
    return (result, common)


def value(cov, i):
    """Element i in units of 2^-30, as a float, for checks only."""
    mantissas, exponent = cov
    return mantissas[i] * 2.0 ** (exponent - 28)


# PACKING

def _field(m):
    return m & ((1 << MANT_BITS) - 1)


def _signed(field):
    return field - (1 << MANT_BITS) if field >> (MANT_BITS - 1) else field


def pack(cov):
    mantissas, exponent = cov
    word_even = exponent << 240
    word_odd = 0
    for i in range(8):
        word_even |= _field(mantissas[i]) << (MANT_BITS * i)
        word_odd |= _field(mantissas[8 + i]) << (MANT_BITS * i)
    return word_even, word_odd


def unpack(word_even, word_odd):
    mask = (1 << MANT_BITS) - 1
    mantissas = [_signed((word_even >> (MANT_BITS * i)) & mask) for i in range(8)]
    mantissas += [_signed((word_odd >> (MANT_BITS * i)) & mask) for i in range(8)]
    return (mantissas, (word_even >> 240) & 0x1F)
