"""Reference errors-and-erasures RS decoder written from the textbook method:
Forney syndromes, Berlekamp-Massey started from the erasure locator, Chien
search and the Forney formula with Omega = Lambda S mod x^32. It shares no
decoding code with decoder.py.
"""

from gf import EXP, LOG, ORDER, div, inv, mul

TWO_T = 32
MAX_ERASURES = 16


def poly_mul(a, b):
    # coefficients lowest degree first
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                product[i + j] ^= mul(x, y)
    return product


def poly_eval(poly, x):
    value = 0
    for c in reversed(poly):
        value = mul(value, x) ^ c
    return value


def degree(poly):
    for j in range(len(poly) - 1, -1, -1):
        if poly[j]:
            return j
    return -1


def locator(n, i):
    return EXP[(n - 1 - i) % ORDER]


class Outcome:
    def __init__(self, data, correctable, errors, erasures, erase_over, erased):
        self.data = data
        self.correctable = correctable
        self.errors = errors
        self.erasures = erasures
        self.erase_over = erase_over
        self.erased = erased


def decode(received, candidates=None):
    n = len(received)
    received = list(received)
    if candidates is None:
        candidates = [False] * n

    # first 16 candidates are the erasures
    flagged = [i for i in range(n) if candidates[i]]
    erasures = flagged[:MAX_ERASURES]
    erase_over = len(flagged) > MAX_ERASURES
    erased = [i in erasures for i in range(n)]
    f = len(erasures)

    def failure():
        return Outcome(received, False, 0, f, erase_over, erased)

    # S_j = sum of r_i X_i^j
    s = [0] * TWO_T
    for i, r in enumerate(received):
        if r:
            exponent = n - 1 - i
            for j in range(TWO_T):
                s[j] ^= EXP[(LOG[r] + exponent * j) % ORDER]

    # erasure locator and Forney syndromes
    gamma = [1]
    for i in erasures:
        gamma = poly_mul(gamma, [1, locator(n, i)])
    forney = poly_mul(gamma, s)[:TWO_T]

    # Berlekamp-Massey over T_f .. T_31
    sigma = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(f, TWO_T):
        discrepancy = 0
        for j, c in enumerate(sigma):
            if c:
                assert r - j >= f, "locator longer than its length"
                discrepancy ^= mul(c, forney[r - j])
        if discrepancy == 0:
            shift += 1
            continue
        scale = div(discrepancy, last_discrepancy)
        correction = [0] * shift + [mul(scale, c) for c in previous]
        width = max(len(sigma), len(correction))
        updated = [(sigma[j] if j < len(sigma) else 0) ^ (correction[j] if j < len(correction) else 0)
                   for j in range(width)]
        if 2 * length <= r - f:
            previous = sigma
            length = r - f + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        sigma = updated

    if 2 * length + f > TWO_T or degree(sigma) != length:
        return failure()

    # errata locator and evaluator
    lam = poly_mul(sigma, gamma)
    lam = lam[:degree(lam) + 1]
    omega = poly_mul(lam, s)[:TWO_T]
    derivative = [lam[j] if j % 2 else 0 for j in range(1, len(lam))]

    # Chien search over the codeword's positions
    roots = [i for i in range(n) if poly_eval(lam, inv(locator(n, i))) == 0]
    if len(roots) != degree(lam):
        return failure()

    # Forney, e = X Omega(X^-1) / Lambda'(X^-1)
    data = list(received)
    for i in roots:
        x = inv(locator(n, i))
        data[i] ^= mul(locator(n, i), div(poly_eval(omega, x), poly_eval(derivative, x)))
    return Outcome(data, True, length, f, erase_over, erased)
