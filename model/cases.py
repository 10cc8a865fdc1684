"""Test cases used by check.py and vectors.py."""

import random

import rs
from gf import EXP, LOG, MUL, ORDER, div, mul

MAX_ERASURES = 16


class Case:
    def __init__(self, label, codeword, received, marks, threshold):
        self.label = label
        self.codeword = codeword
        self.received = received
        self.marks = marks
        self.threshold = threshold
        self.n = len(codeword)
        self.candidates = [mark < threshold for mark in marks]
        self.erasures = [i for i in range(self.n) if self.candidates[i]][:MAX_ERASURES]

    @property
    def errors(self):
        """Corrupted bytes that are not in the erasure list."""
        listed = set(self.erasures)
        return [i for i in range(self.n) if self.received[i] != self.codeword[i] and i not in listed]

    @property
    def within_capability(self):
        return 2 * len(self.errors) + len(self.erasures) <= 2 * MAX_ERASURES


def random_codeword(rng, n):
    return rs.encode([rng.randrange(256) for _ in range(n - rs.PARITY)], n)


def make_case(rng, label, n, errors, candidates, threshold=None):
    """`errors` corrupted bytes outside the candidates and `candidates` bytes
    with a mark below the threshold; a candidate is corrupted three times in
    four, possibly by a zero value."""
    codeword = random_codeword(rng, n)
    if threshold is None:
        threshold = rng.randint(1, 3) if candidates else rng.randint(0, 3)
    if candidates and threshold == 0:
        raise ValueError("erasure candidates need a threshold above 0")
    positions = rng.sample(range(n), errors + candidates)
    erased = set(positions[errors:])
    received = list(codeword)
    for i in positions[:errors]:
        received[i] ^= rng.randrange(1, 256)
    marks = []
    for i in range(n):
        if i in erased:
            if rng.random() < 0.75:
                received[i] ^= rng.randrange(256)
            marks.append(rng.randrange(threshold))
        else:
            marks.append(rng.randint(threshold, 3))
    return Case(label, codeword, received, marks, threshold)


# DR-6: a 17-error pattern in the shortened codeword at distance 16 from a
# full-length codeword that has one symbol outside the shortened range

def _solve(matrix, right):
    """Gaussian elimination over GF(2^8), matrix square and regular."""
    size = len(matrix)
    rows = [list(matrix[i]) + [right[i]] for i in range(size)]
    for column in range(size):
        pivot = next(i for i in range(column, size) if rows[i][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = div(1, rows[column][column])
        rows[column] = [mul(scale, v) for v in rows[column]]
        for i in range(size):
            if i != column and rows[i][column]:
                factor = MUL[rows[i][column]]
                rows[i] = [a ^ factor[b] for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] for i in range(size)]


def full_length_word(exponents, values):
    """Syndromes S_0..S_31 of a word with values at the given locator exponents."""
    s = [0] * rs.PARITY
    for exponent, value in zip(exponents, values):
        if value:
            for j in range(rs.PARITY):
                s[j] ^= EXP[(LOG[value] + exponent * j) % ORDER]
    return s


def dr6_case(seed=6):
    rng = random.Random(seed)
    n = rs.SHORT_LENGTH

    # support: 32 exponents inside the shortened range, one beyond it
    inside = sorted(rng.sample(range(n), 2 * MAX_ERASURES))
    outside = rng.randrange(n, rs.FULL_LENGTH)

    # weight-33 codeword d with d = 1 at the outside exponent
    matrix = [[EXP[(e * j) % ORDER] for e in inside] for j in range(rs.PARITY)]
    right = [EXP[(outside * j) % ORDER] for j in range(rs.PARITY)]
    values = _solve(matrix, right)
    if any(v == 0 for v in values):
        raise ValueError("weight-33 codeword has a zero inside its support")
    if any(full_length_word(inside + [outside], values + [1])):
        raise ValueError("constructed word is not a codeword of the full-length code")

    # 17 of its inside symbols are the error pattern
    chosen = set(rng.sample(range(len(inside)), 17))
    error = [0] * n
    for index, exponent in enumerate(inside):
        if index in chosen:
            error[n - 1 - exponent] = values[index]

    data = [(7 * j + 3) & 0xFF for j in range(n - rs.PARITY)]
    codeword = rs.encode(data, n)
    received = [c ^ e for c, e in zip(codeword, error)]
    case = Case("DR-6", codeword, received, [3] * n, 0)
    case.error = error
    case.support = (inside, outside, values)
    return case
