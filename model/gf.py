"""GF(2^8) arithmetic with p(x) = x^8 + x^4 + x^3 + x^2 + 1 and alpha = 2."""

POLY = 0x11D
ORDER = 255

# exponent and logarithm tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(ORDER, 512):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    """Inverse of a; inv(0) is 0, as a^254 gives in hardware."""
    if a == 0:
        return 0
    return EXP[ORDER - LOG[a]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[LOG[a] + ORDER - LOG[b]]


def pow_alpha(exponent):
    return EXP[exponent % ORDER]


def power(a, exponent):
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % ORDER]


# full product table, MUL[a][b]
MUL = [bytes(mul(a, b) for b in range(256)) for a in range(256)]
