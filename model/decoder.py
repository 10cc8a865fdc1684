"""Bit-exact model of the dsfec decoder: syndromes, erasure list, riBM solver,
four-lane Chien search and Forney evaluation, outcome and status.

It keeps the hardware's order of operations, so the syndromes, the solver's
arrays and k can be compared with the RTL's registers.
"""

from gf import EXP, LOG, MUL, ORDER, inv

PARITY = 32
MAX_ERASURES = 16
ELEMENTS = 57
LOCATOR_BASE = 24
LOCATOR_TERMS = 25
EVALUATOR_TERMS = 24
LANES = 4

STATUS_UNCORRECTABLE = 1 << 11
STATUS_ERASE_OVER = 1 << 10


class Result:
    """Outcome of one codeword, with the solver and search values behind it."""

    def __init__(self, n):
        self.n = n
        self.data = []
        self.fixed = [False] * n
        self.erased = [False] * n
        self.status = 0
        self.syndromes = []
        self.erasure_x = []
        self.erase_over = False
        self.lam = []
        self.omega = []
        self.k = 0
        self.degree = 0
        self.solver_flag = False
        self.roots = []
        self.values = {}
        self.correctable = False

    @property
    def data_out(self):
        return self.data[:self.n - PARITY]

    @property
    def fixed_out(self):
        return self.fixed[:self.n - PARITY]

    @property
    def erased_out(self):
        return self.erased[:self.n - PARITY]


def syndromes(received):
    n = len(received)
    if n % LANES:
        raise ValueError(f"codeword length {n} is not a multiple of {LANES}")
    values = []
    for j in range(PARITY):
        # S_j <- S_j a^4j + r0 a^3j + r1 a^2j + r2 a^j + r3
        step4 = MUL[EXP[(4 * j) % ORDER]]
        step3 = MUL[EXP[(3 * j) % ORDER]]
        step2 = MUL[EXP[(2 * j) % ORDER]]
        step1 = MUL[EXP[j % ORDER]]
        s = 0
        for w in range(0, n, LANES):
            s = (step4[s] ^ step3[received[w]] ^ step2[received[w + 1]]
                 ^ step1[received[w + 2]] ^ received[w + 3])
        values.append(s)
    return values


def erasure_list(candidates):
    positions = []
    count = 0
    for i, candidate in enumerate(candidates):
        if candidate:
            count += 1
            if len(positions) < MAX_ERASURES:
                positions.append(i)
    return positions, count > MAX_ERASURES


def solve(s, erasure_x):
    """riBM with the erasure factors multiplied in first.

    Returns (lambda, omega, k, degree).
    """
    f = len(erasure_x)

    # load
    delta = [0] * ELEMENTS
    delta[:PARITY] = s
    delta[ELEMENTS - 1] = 1
    theta = list(delta)
    gamma = 1
    k = 0

    # k stays at 0 through the erasure iterations, so the ordinary ones start
    # as riBM on the Forney syndromes. Counting k down there instead delays
    # the first swap and miscounts L, which fails every case with e > 0 and
    # e + f > 16.
    for r in range(PARITY):
        if r < f:
            # erasure factor (1 + X_r x)
            by_x = MUL[erasure_x[r]]
            delta = [delta[i + 1] ^ by_x[delta[i]] for i in range(ELEMENTS - 1)] + [by_x[delta[-1]]]
            theta = list(delta)
        else:
            d0 = delta[0]
            by_gamma = MUL[gamma]
            by_d0 = MUL[d0]
            updated = ([by_gamma[delta[i + 1]] ^ by_d0[theta[i]] for i in range(ELEMENTS - 1)]
                       + [by_d0[theta[-1]]])
            if d0 != 0 and k >= 0:
                theta = delta[1:] + [0]
                gamma = d0
                k = -k - 1
            else:
                k += 1
            delta = updated

    lam = delta[LOCATOR_BASE:LOCATOR_BASE + LOCATOR_TERMS]
    omega = delta[:EVALUATOR_TERMS]
    degree = (PARITY + f - k) // 2
    return lam, omega, k, degree


def _evaluate(terms, x_log):
    value = 0
    for coefficient_log, j in terms:
        value ^= EXP[(coefficient_log + j * x_log) % ORDER]
    return value


def _terms(poly, odd_only=False):
    return [(LOG[c], j) for j, c in enumerate(poly) if c and (j & 1 or not odd_only)]


def error_value(lam_odd_value, omega_value, x_log):
    # e = x^32 Omega(x) / Lambda_odd(x)
    value = MUL[omega_value][EXP[(PARITY * x_log) % ORDER]]
    return MUL[value][inv(lam_odd_value)]


def search(lam, omega, n, search_length=None):
    """Chien search and Forney over the last `search_length` positions of the
    full-length code ending at the codeword's last byte.

    The hardware searches exactly the codeword's own n positions; a longer
    search is only used to show what that rule guards against. Returns the
    roots as byte indices of the searched range (0 is its first position) and
    their error values.
    """
    length = n if search_length is None else search_length
    lam_terms = _terms(lam)
    odd_terms = _terms(lam, odd_only=True)
    omega_terms = _terms(omega)
    roots = []
    values = {}
    for w in range(0, length, LANES):
        for lane in range(LANES):
            i = w + lane
            x_log = (256 - length + i) % ORDER
            if _evaluate(lam_terms, x_log) == 0:
                roots.append(i)
                values[i] = error_value(_evaluate(odd_terms, x_log), _evaluate(omega_terms, x_log), x_log)
    return roots, values


def decode(received, candidates=None, aborted=False, search_length=None):
    n = len(received)
    received = list(received)
    if candidates is None:
        candidates = [False] * n
    result = Result(n)

    # syndromes and erasure list
    result.syndromes = syndromes(received)
    positions, result.erase_over = erasure_list(candidates)
    for i in positions:
        result.erased[i] = True
    result.erasure_x = [EXP[(n - 1 - i) % ORDER] for i in positions]
    f = len(positions)

    # key equation
    result.lam, result.omega, result.k, result.degree = solve(result.syndromes, result.erasure_x)
    # same as k < 0
    result.solver_flag = 2 * result.degree - f > PARITY

    # search
    roots, values = search(result.lam, result.omega, n, search_length)
    if search_length is not None:
        offset = search_length - n
        roots = [i - offset for i in roots]
        values = {i - offset: v for i, v in values.items()}
    result.roots = roots
    result.values = values
    result.correctable = (not aborted and not result.solver_flag
                          and len(roots) == result.degree)

    # outcome
    result.data = list(received)
    if not aborted and not result.solver_flag:
        for i in roots:
            if 0 <= i < n:
                result.data[i] ^= values[i]
        result.fixed = [a != b for a, b in zip(result.data, received)]
    status = f
    if result.erase_over:
        status |= STATUS_ERASE_OVER
    if result.correctable:
        status |= (result.degree - f) << 5
    else:
        status |= STATUS_UNCORRECTABLE
    result.status = status
    return result
