import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import recip as rc  # noqa: E402

RECIP_LIMIT = 1.0e-5
RSQRT_LIMIT = 7.0e-6


def vector_recip(x, op):
    position = int(x[0]).bit_length() - 1
    assert all(int(v).bit_length() - 1 == position for v in (x[0], x[-1]))
    normalized = x << (31 - position)
    index = (normalized >> 24) & 0x7F
    odd = position & 1
    if op == 0:
        mantissa_in = normalized >> 12
        estimate = np.array(rc.SEED_RECIP)[index]
        scale = position
    elif odd:
        mantissa_in = normalized >> 12
        estimate = np.array(rc.SEED_RSQRT_ODD)[index]
        scale = position >> 1
    else:
        mantissa_in = normalized >> 13
        estimate = np.array(rc.SEED_RSQRT_EVEN)[index]
        scale = position >> 1
    product = mantissa_in * estimate
    if op == 0:
        error = ((1 << 32) + (rc.RECIP_BIAS << 8) - product) >> 12
    else:
        error = ((3 << 30) + (rc.RSQRT_BIAS << 8) - (product >> 12) * estimate) >> 12
    refined = estimate * error
    assert (refined < (1 << 31)).all()
    high = (refined >> 30) & 1
    mant = np.where(high == 1, refined >> 7, refined >> 6)
    exp = np.where(high == 1, -scale - 1, -scale - 2)
    return mant, exp


def check_range(op, low, high, limit):
    x = np.arange(low, high, dtype=np.int64)
    mant, exp = vector_recip(x, op)
    assert (mant >= 1 << 23).all()
    assert (mant < 1 << 24).all()
    result = mant * np.exp2(exp - 23.0)
    exact = 1.0 / x if op == 0 else 1.0 / np.sqrt(x.astype(np.float64))
    relative = np.abs(result / exact - 1.0)
    assert relative.max() < limit, relative.max()
    rng = random.Random(op * 7 + low)
    for position in rng.sample(range(len(x)), 200):
        assert rc.recip(int(x[position]), op) == (int(mant[position]), int(exp[position]))
    return relative.max()


def test_seed_tables():
    for table in (rc.SEED_RECIP, rc.SEED_RSQRT_EVEN, rc.SEED_RSQRT_ODD):
        assert len(table) == 128
        assert all(2048 <= entry < 4096 for entry in table)


def test_recip_every_mantissa():
    check_range(0, 1 << 23, 1 << 24, RECIP_LIMIT)


def test_rsqrt_every_mantissa():
    check_range(1, 1 << 23, 1 << 24, RSQRT_LIMIT)
    check_range(1, 1 << 22, 1 << 23, RSQRT_LIMIT)


def newton_error(op, odd):
    """E of the Newton step for every 20-bit operand mantissa of one case."""
    operand = np.arange(1 << 19, 1 << 20, dtype=np.int64)
    index = (operand >> 12) & 0x7F
    if op == 0:
        estimate = np.array(rc.SEED_RECIP)[index]
        return ((1 << 32) + (rc.RECIP_BIAS << 8) - operand * estimate) >> 12
    if odd:
        estimate = np.array(rc.SEED_RSQRT_ODD)[index]
        mantissa_in = operand
    else:
        estimate = np.array(rc.SEED_RSQRT_EVEN)[index]
        mantissa_in = operand >> 1
    return ((3 << 30) + (rc.RSQRT_BIAS << 8) - ((mantissa_in * estimate) >> 12) * estimate) >> 12


def test_newton_error_range():
    # The RTL keeps E - 2^19 in 13 bits signed.
    for op, odd in ((0, 0), (1, 1), (1, 0)):
        offset = newton_error(op, odd) - (1 << 19)
        assert offset.min() >= -(1 << 12) and offset.max() < (1 << 12), (op, odd)


def test_full_input_range():
    rng = random.Random(5)
    samples = [1, 2, 3, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF]
    samples += [rng.randrange(1, 1 << rng.randrange(1, 33)) for _ in range(20000)]
    for x in samples:
        for op, limit in ((0, RECIP_LIMIT), (1, RSQRT_LIMIT)):
            mant, exp = rc.recip(x, op)
            assert (1 << 23) <= mant < (1 << 24)
            assert -128 <= exp < 128
            exact = 1.0 / x if op == 0 else x ** -0.5
            assert abs(rc.value(mant, exp) / exact - 1.0) < limit, (x, op)


def test_zero_input():
    assert rc.recip(0, 0) == (0xFFFFFF, 127)
    assert rc.recip(0, 1) == (0xFFFFFF, 127)


if __name__ == "__main__":
    print("recip worst relative error %.3g" % check_range(0, 1 << 23, 1 << 24, RECIP_LIMIT))
    print("rsqrt worst relative error %.3g" % max(
        check_range(1, 1 << 23, 1 << 24, RSQRT_LIMIT),
        check_range(1, 1 << 22, 1 << 23, RSQRT_LIMIT)))
    test_seed_tables()
    test_full_input_range()
    test_zero_input()
    print("PASS")
