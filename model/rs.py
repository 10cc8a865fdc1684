"""Systematic RS encoder over GF(2^8), generator roots alpha^0 to alpha^31."""

from gf import EXP, mul

PARITY = 32
FULL_LENGTH = 248
SHORT_LENGTH = 160


def _generator():
    # coefficients highest degree first, g[0] = 1
    g = [1]
    for j in range(PARITY):
        root = EXP[j]
        g = [a ^ mul(b, root) for a, b in zip(g + [0], [0] + g)]
    return g


GENERATOR = _generator()

# Parity register as one 256-bit integer, first parity byte on top. ROW[b] is
# the feedback term for feedback byte b.
_MASK = (1 << (8 * PARITY)) - 1
_ROW = [int.from_bytes(bytes(mul(b, c) for c in GENERATOR[1:]), "big") for b in range(256)]


def locator_exponent(n, i):
    """Byte i of an n-byte codeword has the locator alpha^(n-1-i)."""
    return n - 1 - i


def parity(data):
    register = 0
    for byte in data:
        feedback = byte ^ (register >> (8 * PARITY - 8))
        register = ((register << 8) & _MASK) ^ _ROW[feedback]
    return list(register.to_bytes(PARITY, "big"))


def encode(data, n=FULL_LENGTH):
    if n not in (FULL_LENGTH, SHORT_LENGTH):
        raise ValueError(f"codeword length {n} is neither {FULL_LENGTH} nor {SHORT_LENGTH}")
    if len(data) != n - PARITY:
        raise ValueError(f"{len(data)} data bytes for an {n}-byte codeword")
    return list(data) + parity(data)
