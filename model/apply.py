X_FRAC = 15
W_FRAC = 13
G_FRAC = 14
Y_BITS = 18
Z_BITS = 16
ACC_BITS = 35
PRODUCT_BITS = 33

# ROUNDING SHIFTS
Y_SHIFT = W_FRAC                       # accumulator Q7.28 to y Q3.15
Z_SHIFT = G_FRAC                       # g * y Q4.29 to z Q1.15


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def check_signed(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{value} does not fit {bits} signed bits")


def beamform(x, w):
    """Return w^H x as the accumulator holds it (Q7.28, before rounding)."""
    real = 0
    imag = 0
    for (w_re, w_im), (x_re, x_im) in zip(w, x):
        real += w_re * x_re + w_im * x_im
        imag += w_re * x_im - w_im * x_re
    check_signed(real + (1 << (Y_SHIFT - 1)), ACC_BITS)
    check_signed(imag + (1 << (Y_SHIFT - 1)), ACC_BITS)
    return real, imag


def ear_output(x, w, gain):
    real, imag = beamform(x, w)
    y_re = saturate(round_half_up(real, Y_SHIFT), Y_BITS)
    y_im = saturate(round_half_up(imag, Y_SHIFT), Y_BITS)
    z_re = saturate(round_half_up(y_re * gain, Z_SHIFT), Z_BITS)
    z_im = saturate(round_half_up(y_im * gain, Z_SHIFT), Z_BITS)
    return z_re, z_im


def apply_bin(x, w_left, w_right, gain):
    """Filter one bin: x and the weights are four (re, im) pairs, gain the 15-bit Q1.14 value."""
    if len(x) != 4 or len(w_left) != 4 or len(w_right) != 4:
        raise ValueError("a bin has four microphones")
    for value in [part for pair in x + w_left + w_right for part in pair]:
        check_signed(value, 16)
    if not 0 <= gain < (1 << 15):
        raise ValueError("gain is a 15-bit unsigned value")
    return ear_output(x, w_left, gain), ear_output(x, w_right, gain)


# WORD PACKING

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(pair):
    return (to_unsigned(pair[1], 16) << 16) | to_unsigned(pair[0], 16)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_weights(w):
    """Return the two 64-bit memory words of one ear, word 2k first."""
    even = (pack_complex(w[1]) << 32) | pack_complex(w[0])
    odd = (pack_complex(w[3]) << 32) | pack_complex(w[2])
    return even, odd


def unpack_weights(even, odd):
    return [unpack_complex(even), unpack_complex(even >> 32),
            unpack_complex(odd), unpack_complex(odd >> 32)]


def bin_words(x):
    """Return the eight rx words of a bin, mic 0 re first."""
    return [to_unsigned(part, 16) for pair in x for part in pair]


def tx_words(z_left, z_right):
    """Return the four tx words of a bin in the order they leave the chip."""
    return [to_unsigned(part, 16) for part in (z_left[0], z_left[1], z_right[0], z_right[1])]
