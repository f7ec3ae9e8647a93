import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nds_format as fmt

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
FP32_MAX = 0x7F7FFFFF


def bounds(origin, exponent, q):
    return (fmt.decode_bound(origin, exponent, q, False), fmt.decode_bound(origin, exponent, q, True))


# HAND-WORKED BOUNDS

def test_exact_sums():
    assert bounds(ONE, 127, 1) == (0x10000, 0x10000)
    assert bounds(MINUS_ONE, 117, 1) == (0x2FDFF, 0x2FDFF)
    assert bounds(0, 127, 3) == (0x10100, 0x10100)
    assert bounds(0x40400000, 126, 2) == (0x10200, 0x10200)


def test_inexact_sums():
    # 1 + 2^-10 lies between 1.0 and the next FP18 value 1 + 2^-9
    assert bounds(ONE, 117, 1) == (0xFE00, 0xFE01)
    assert bounds(MINUS_ONE, 117, 0) == (0x2FE00, 0x2FE00)
    # 1.0 + 2^-30: the step falls below the origin's own last bit
    assert bounds(ONE, 97, 1) == (0xFE00, 0xFE01)
    # 1.5 + 255 * 2^-20 = 1.5 + 0.000243, between 1.5 and 1.5 + 2^-9
    assert bounds(0x3FC00000, 107, 255) == (0xFF00, 0xFF01)


def test_inexact_negative():
    # -1.0 + 2^-30: magnitude 1 - 2^-30, truncated 0.1111111111b, so lo is -1.0 and hi is -(1 - 2^-10)
    assert bounds(MINUS_ONE, 97, 1) == (0x2FE00, 0x2FDFF)


def test_zeros():
    assert bounds(0, 127, 0) == (0, 0)
    assert bounds(0x80000000, 127, 0) == (0, 0)
    assert bounds(MINUS_ONE, 127, 1) == (0, 0)


def test_subnormals():
    assert bounds(0x00000001, 127, 0) == (0x00000, 0x00001)
    assert bounds(0x80000001, 127, 0) == (0x20001, 0x20000)
    assert bounds(0, 0, 1) == (0x00100, 0x00100)
    assert bounds(0x00400000, 0, 0) == (0x00100, 0x00100)
    assert bounds(0x00400000, 0, 1) == (0x00200, 0x00200)


def test_overflow():
    assert bounds(FP32_MAX, 127, 0) == (0x1FDFF, 0x1FE00)
    assert bounds(FP32_MAX | 0x80000000, 127, 0) == (0x3FE00, 0x3FDFF)
    assert bounds(0, 255, 255) == (0x1FDFF, 0x1FE00)
    assert bounds(0, 254, 1) == (0x1FC00, 0x1FC00)
    assert bounds(0, 254, 2) == (0x1FDFF, 0x1FE00)


def test_specials():
    assert bounds(0x7F800000, 0, 255) == (0x1FE00, 0x1FE00)
    assert bounds(0xFF800000, 200, 7) == (0x3FE00, 0x3FE00)
    assert bounds(0x7FC00000, 127, 1) == (0x3FE00, 0x1FE00)
    assert bounds(0xFF800001, 127, 0) == (0x3FE00, 0x1FE00)


# ROUNDING AGAINST THE EXACT VALUE

def test_rounding_brackets_value():
    rng = random.Random(7)
    for _ in range(3000):
        origin = rng.getrandbits(32)
        if (origin >> 23) & 0xFF == 0xFF:
            continue
        exponent = rng.getrandbits(8)
        q = rng.getrandbits(8)
        exact = fmt.fp32_value(origin) + q * Fraction(2) ** (exponent - 127)
        lo, hi = bounds(origin, exponent, q)
        lo_value = fmt.fp18_value(lo)
        hi_value = fmt.fp18_value(hi)
        if lo_value is not None:
            assert lo_value <= exact
        if hi_value is not None:
            assert hi_value >= exact
        if lo_value is not None and hi_value is not None and lo_value != hi_value:
            assert next_up(lo) == hi


def next_up(bits):
    if bits == 0x20000:
        return 1
    return bits - 1 if bits & 0x20000 else bits + 1


# BLOCK AND NODE LAYOUT

def test_pack_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        word = rng.getrandbits(512)
        assert fmt.pack(fmt.unpack(word)) == word


def test_node_layout():
    block = fmt.Block()
    block.origin = [ONE, 0, MINUS_ONE]
    block.exponent = [127, 127, 127]
    block.base = 0xDEADBEEF
    block.children[1] = fmt.Child(q_lo=[1, 2, 0], q_hi=[3, 4, 1], delta=0x155, kind=fmt.KIND_LEAF)
    block.children[4] = fmt.Child(delta=0x3FF, kind=fmt.KIND_RESERVED)
    node = fmt.decode(fmt.pack(block))

    assert node >> 752 == 0
    assert (node >> 720) & 0xFFFFFFFF == 0xDEADBEEF
    assert (node >> (648 + 12)) & 0xFFF == (2 << 10) | 0x155
    assert (node >> (648 + 48)) & 0xFFF == (3 << 10) | 0x3FF
    assert [fmt.node_bound(node, 1, f) for f in range(6)] == [0x10000, 0x10000, 0x2FE00, 0x10200, 0x10200, 0]
    for c in (0, 2, 3, 4, 5):
        assert [fmt.node_bound(node, c, f) for f in range(6)] == [0x1FE00] * 3 + [0x3FE00] * 3


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} tests passed")
