from dataclasses import dataclass, field
from fractions import Fraction

BLOCK_BITS = 512
NODE_BITS = 768
CHILDREN = 6

KIND_EMPTY = 0
KIND_INNER = 1
KIND_LEAF = 2
KIND_RESERVED = 3

FP18_POS_INF = 0x1FE00
FP18_NEG_INF = 0x3FE00
FP18_MAX_FINITE = 0x1FDFF


# BLOCK FIELDS

@dataclass
class Child:
    q_lo: list = field(default_factory=lambda: [0, 0, 0])  # x, y, z
    q_hi: list = field(default_factory=lambda: [0, 0, 0])
    delta: int = 0
    kind: int = KIND_EMPTY


@dataclass
class Block:
    origin: list = field(default_factory=lambda: [0, 0, 0])  # FP32 bit patterns
    exponent: list = field(default_factory=lambda: [127, 127, 127])
    base: int = 0
    children: list = field(default_factory=lambda: [Child() for _ in range(CHILDREN)])


def _get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _put(word, low, width, value):
    assert 0 <= value < (1 << width), (value, width)
    return word | (value << low)


def pack(block):
    word = 0
    for axis in range(3):
        word = _put(word, 32 * axis, 32, block.origin[axis])
        word = _put(word, 96 + 8 * axis, 8, block.exponent[axis])
    for c, child in enumerate(block.children):
        for axis in range(3):
            word = _put(word, 120 + 48 * c + 8 * axis, 8, child.q_lo[axis])
            word = _put(word, 120 + 48 * c + 24 + 8 * axis, 8, child.q_hi[axis])
        word = _put(word, 440 + 12 * c, 10, child.delta)
        word = _put(word, 450 + 12 * c, 2, child.kind)
    word = _put(word, 408, 32, block.base)
    return word


def unpack(word):
    assert 0 <= word < (1 << BLOCK_BITS)
    block = Block()
    for axis in range(3):
        block.origin[axis] = _get(word, 32 * axis, 32)
        block.exponent[axis] = _get(word, 96 + 8 * axis, 8)
    for c in range(CHILDREN):
        child = block.children[c]
        for axis in range(3):
            child.q_lo[axis] = _get(word, 120 + 48 * c + 8 * axis, 8)
            child.q_hi[axis] = _get(word, 120 + 48 * c + 24 + 8 * axis, 8)
        child.delta = _get(word, 440 + 12 * c, 10)
        child.kind = _get(word, 450 + 12 * c, 2)
    block.base = _get(word, 408, 32)
    return block


# FP32 AND FP18

def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_inf(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF == 0


def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    assert exponent != 0xFF
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def fp18_value(bits):
    sign = (bits >> 17) & 1
    exponent = (bits >> 9) & 0xFF
    fraction = bits & 0x1FF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 135)
    else:
        magnitude = Fraction(512 | fraction) * Fraction(2) ** (exponent - 136)
    return -magnitude if sign else magnitude


def _floor_log2(value):
    # value > 0; exact floor(log2(value)) for a Fraction
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def round_fp18(value, upward):
    """Round an exact value to FP18, toward +inf if upward, else toward -inf."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value
    away = upward != negative

    exponent = max(_floor_log2(magnitude), -126)
    quantum = Fraction(2) ** (exponent - 9)
    scaled = magnitude / quantum
    units = scaled.numerator // scaled.denominator
    if units != scaled and away:
        units += 1

    # Subnormal units count straight into the pattern; a normal value adds its binade.
    if exponent == -126:
        pattern = units
    else:
        pattern = ((exponent + 127) << 9) + units - 512

    if pattern >= FP18_POS_INF:
        pattern = FP18_POS_INF if away else FP18_MAX_FINITE
    return (int(negative) << 17) | pattern


def decode_bound(origin, exponent, q, upper):
    """One bound: origin + q * 2^(exponent-127), rounded outward."""
    if fp32_is_nan(origin):
        return FP18_POS_INF if upper else FP18_NEG_INF
    if fp32_is_inf(origin):
        return ((origin >> 31) << 17) | FP18_POS_INF
    value = fp32_value(origin) + q * Fraction(2) ** (exponent - 127)
    return round_fp18(value, upper)


# NODE

def decode_child(block, child):
    if child.kind in (KIND_EMPTY, KIND_RESERVED):
        return [FP18_POS_INF] * 3 + [FP18_NEG_INF] * 3
    lows = [decode_bound(block.origin[a], block.exponent[a], child.q_lo[a], False) for a in range(3)]
    highs = [decode_bound(block.origin[a], block.exponent[a], child.q_hi[a], True) for a in range(3)]
    return lows + highs


def decode(word):
    """Decode a 512-bit block into the 768-bit node."""
    block = unpack(word)
    node = 0
    for c, child in enumerate(block.children):
        for f, bound in enumerate(decode_child(block, child)):
            node |= bound << (18 * (6 * c + f))
        node |= _get(word, 440 + 12 * c, 12) << (648 + 12 * c)
    node |= block.base << 720
    return node


def node_bound(node, child, f):
    return _get(node, 18 * (6 * child + f), 18)
