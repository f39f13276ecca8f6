from recip import recip

GAMMA_ONE = 0x8000  # Gamma^2 in Q1.15


def _reduce(value, width):
    """Keep the top `width` bits of a non-negative value, with the shift applied."""
    amount = max(value.bit_length() - width, 0)
    return value >> amount, amount


def gamma_squared(cov_y):
    """|R02|^2 / (R00 R22) of mics 0 and 2 in Q1.15, clamped to 1."""
    mantissas = cov_y[0]
    r00 = mantissas[0]
    r22 = mantissas[2]
    if r00 <= 0 or r22 <= 0:
        return 0

    # REDUCE TO 16 BITS
    left, left_shift = _reduce(r00, 16)
    right, right_shift = _reduce(r22, 16)
    cross_re = abs(mantissas[6])
    cross_im = abs(mantissas[7])
    cross_shift = max((cross_re | cross_im).bit_length() - 16, 0)
    cross_re >>= cross_shift
    cross_im >>= cross_shift

    # RATIO
    numerator = cross_re * cross_re + cross_im * cross_im
    denominator = left * right
    numerator, numerator_shift = _reduce(numerator, 16)
    mant, exp = recip(denominator, 0)
    ratio = numerator * (mant >> 8)
    amount = numerator_shift + 2 * cross_shift + exp - left_shift - right_shift

    # Q1.15 AND CLAMP
    if amount >= 0:
        if ratio and amount > 16:
            return GAMMA_ONE
        ratio <<= amount
    else:
        ratio >>= -amount
    return min(ratio, GAMMA_ONE)


def gain_for_bin(cov_y, cfg):
    """Postfilter gain (Q1.14) and noise gate of one bin from its R_y."""
    gamma = gamma_squared(cov_y)
    gain = max(cfg["gain_min"] & 0x7FFF, gamma >> 1)
    gate_open = 1 if gamma < (cfg["gate_threshold"] & 0xFFFF) else 0
    return gain, gate_open
