# SLNR precoder reference model

from collections import Counter
from dataclasses import dataclass, field
from fractions import Fraction
from math import isqrt

ANTENNAS = 32
VECTORS = 4
SLOTS = 16
BEATS = 1024
WEIGHT_BEATS = 16

# register reset values
SERVED = 8
ITERATIONS = 8
NOISE_FLOOR = 0
DIAG_FLOOR = 12

ACCUMULATOR_BITS = 40

# widest accumulator value seen at each site, in bits with sign
PEAK_BITS = {}


def bitlen(x):
    return abs(x).bit_length()


def rnd(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    return x << -s


def fl(x, s):
    if s >= 0:
        return x >> s
    return x << -s


def sat16(x):
    if x > 32767:
        return 32767
    if x < -32768:
        return -32768
    return x


def maxabs(values):
    return max((max(abs(re), abs(im)) for re, im in values), default=0)


class AccumulatorOverflow(ArithmeticError):
    pass


def acc40(x, site):
    bits = bitlen(x) + 1
    if bits > PEAK_BITS.get(site, 0):
        PEAK_BITS[site] = bits
    if not -(1 << (ACCUMULATOR_BITS - 1)) <= x < (1 << (ACCUMULATOR_BITS - 1)):
        raise AccumulatorOverflow(f"{site}: {x} needs {bitlen(x) + 1} bits")
    return x


class Store16:
    """sat16 that counts, per site, the values it had to limit."""

    def __init__(self):
        self.clips = Counter()

    def __call__(self, x, site):
        if -32768 <= x <= 32767:
            return x
        self.clips[site] += 1
        return sat16(x)


# Reciprocal square root

def _seed(i):
    # round(2^14 sqrt(64 / (i + 0.5))) = round(sqrt(2^35 / (2i + 1))), done in integers
    twice = isqrt((1 << 37) // (2 * i + 1))
    return (twice + 1) >> 1


SEED = [_seed(i) for i in range(16, 64)]


def rsqrt(p):
    if not 0 < p < (1 << ACCUMULATOR_BITS):
        raise ValueError(f"rsqrt input {p} out of range")
    b = bitlen(p)
    t = -((16 - b) // 2)
    x = fl(p, 2 * t)
    y0 = SEED[(x >> 10) - 16]
    s = (y0 * y0) >> 14
    q = (x * s) >> 16
    r = 3 * (1 << 14) - q
    y1 = (y0 * r) >> 15
    return min(y1, 32767), t


# Results

@dataclass
class Start:
    start: int
    u: list
    zs: list
    ns: int
    zmax: int
    umax: int
    growth: Fraction | None


@dataclass
class User:
    slot: int
    z: int
    sR: int
    Rs: list
    D: int
    Q: list = None
    L: list = None
    Lr: list = field(default=None, repr=False)
    Li: list = field(default=None, repr=False)
    y: list = None
    k: list = None
    pivots: int = 0
    clamped: list = field(default_factory=list)
    G: list = None
    e: list = None
    EG: int = 0
    A: list = None
    M: list = None
    sM: int = 0
    Ms: list = None
    starts: list = None
    chosen: int | None = None
    ustar: list = None
    v: list = None
    vs: list = None
    w: list = None
    ew: list = None
    EW: int = 0
    Aw: list = None
    P: int = 0
    t: int | None = None
    weights: list = None
    pivot: bool = False
    zero: bool = False
    clips: Counter = field(default_factory=Counter)

    @property
    def flags(self):
        return int(self.pivot) | int(self.zero) << 1


@dataclass
class Subband:
    z: list
    R: list
    sR: int
    Rs: list
    D: int
    users: list
    pivot_count: int
    clips: Counter


# Channel headroom and total covariance

def headroom(h):
    return [min(15, max(0, 15 - bitlen(maxabs(v for vector in slot for v in vector)))) for slot in h]


def covariance(h, noise_floor, store):
    columns = [[v[i] for slot in h for v in slot] for i in range(ANTENNAS)]
    diagonal = [sum(re * re + im * im for re, im in column) for column in columns]
    sR = max(0, bitlen(acc40(max(diagonal) + noise_floor, "R diagonal plus noise")) - 15)
    R = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    Rs = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for i in range(ANTENNAS):
        ci = columns[i]
        R[i][i] = (acc40(diagonal[i], "R"), 0)
        for j in range(i + 1, ANTENNAS):
            cj = columns[j]
            re = sum(ar * br + ai * bi for (ar, ai), (br, bi) in zip(ci, cj))
            im = sum(ai * br - ar * bi for (ar, ai), (br, bi) in zip(ci, cj))
            R[i][j] = (acc40(re, "R"), acc40(im, "R"))
    for i in range(ANTENNAS):
        for j in range(i, ANTENNAS):
            re, im = R[i][j]
            Rs[i][j] = (store(rnd(re, sR), "Rs"), store(rnd(im, sR), "Rs"))
    return R, sR, Rs


# Leakage-plus-noise matrix

def loading(noise_floor, diag_floor, sR):
    return max(rnd(noise_floor, sR), diag_floor)


# Largest loading that the lanes add to the start of Q's diagonal
LOADING_LIMIT = 32768


def diagonal_sum(rs, p, D, sR):
    # The sum of Q[i][i] before rounding as the lanes accumulate it, with the loading limited. Q[i][i] saturates
    # whenever D reaches the limit, so this rounds to the defined value and stays within 40 bits.
    return ((rs + min(D, LOADING_LIMIT)) << sR) - p


def leakage(Rs, sR, hk, D, store):
    Q = [[None] * ANTENNAS for _ in range(ANTENNAS)]
    for i in range(ANTENNAS):
        hi = [v[i] for v in hk]
        for j in range(i, ANTENNAS):
            hj = [v[j] for v in hk]
            pre = sum(ar * br + ai * bi for (ar, ai), (br, bi) in zip(hi, hj))
            pim = sum(ai * br - ar * bi for (ar, ai), (br, bi) in zip(hi, hj))
            rre, rim = Rs[i][j]
            re = (rre << sR) - pre
            im = (rim << sR) - pim
            if i == j:
                acc40(diagonal_sum(rre, pre, D, sR), "Q")
                re += D << sR
            else:
                acc40(re, "Q")
            re = store(rnd(re, sR), "Q")
            im = store(rnd(acc40(im, "Q"), sR), "Q")
            Q[i][j] = (re, im)
            Q[j][i] = (re, -im)
    return Q


# Cholesky factor

def cholesky(Q, D, store):
    Lr = [[0] * ANTENNAS for _ in range(ANTENNAS)]
    Li = [[0] * ANTENNAS for _ in range(ANTENNAS)]
    y = [0] * ANTENNAS
    k = [0] * ANTENNAS
    clamped = []
    for j in range(ANTENNAS):
        jr = Lr[j][:j]
        ji = Li[j][:j]

        # pivot and its clamp
        d = (Q[j][j][0] << 15) - sum(a * a + b * b for a, b in zip(jr, ji))
        d = acc40(d, "Cholesky pivot")
        if d <= 0:
            d = max(D, 1) << 15
            clamped.append(j)

        # reciprocal of the diagonal
        y[j], t = rsqrt(d)
        k[j] = 7 - t
        shift = 15 - k[j]

        # scaled column
        for i in range(j + 1, ANTENNAS):
            ir = Lr[i][:j]
            ii = Li[i][:j]
            qr, qi = Q[i][j]
            re = (qr << 15) - sum(a * c + b * s for a, b, c, s in zip(ir, ii, jr, ji))
            im = (qi << 15) - sum(b * c - a * s for a, b, c, s in zip(ir, ii, jr, ji))
            ar = store(rnd(acc40(re, "Cholesky column"), shift), "Cholesky a")
            ai = store(rnd(acc40(im, "Cholesky column"), shift), "Cholesky a")
            Lr[i][j] = store(rnd(ar * y[j], 14), "L")
            Li[i][j] = store(rnd(ai * y[j], 14), "L")
    return Lr, Li, y, k, clamped


# Triangular solves

def _row(acc, k, y, store, site):
    b = bitlen(max(max(abs(re), abs(im)) for re, im in acc))
    n = max(0, b + k - 29)
    shift = 15 - k + n
    out = []
    for re, im in acc:
        ar = store(rnd(re, shift), site + " a")
        ai = store(rnd(im, shift), site + " a")
        out.append((store(rnd(ar * y, 14), site), store(rnd(ai * y, 14), site)))
    return out, n


def forward_solve(Lr, Li, y, k, hk, z, store):
    columns = len(hk)
    G = [None] * ANTENNAS
    e = [0] * ANTENNAS
    E = -z
    for i in range(ANTENNAS):
        lr = Lr[i][:i]
        li = Li[i][:i]
        acc = []
        for c in range(columns):
            hr, hi = hk[c][i]
            aligned = [(fl(G[m][c][0], E - e[m]), fl(G[m][c][1], E - e[m])) for m in range(i)]
            re = fl(hr, E - 15) - sum(a * gr - b * gi for a, b, (gr, gi) in zip(lr, li, aligned))
            im = fl(hi, E - 15) - sum(a * gi + b * gr for a, b, (gr, gi) in zip(lr, li, aligned))
            acc.append((acc40(re, "forward solve"), acc40(im, "forward solve")))
        G[i], n = _row(acc, k[i], y[i], store, "G")
        e[i] = E + n
        E = e[i]
    return G, e, E


def back_solve(Lr, Li, y, k, vs, store):
    w = [None] * ANTENNAS
    e = [0] * ANTENNAS
    E = 0
    for i in reversed(range(ANTENNAS)):
        vr, vi = vs[i]
        re = fl(vr, E - 15)
        im = fl(vi, E - 15)
        for m in range(i + 1, ANTENNAS):
            wr = fl(w[m][0], E - e[m])
            wi = fl(w[m][1], E - e[m])
            a = Lr[m][i]
            b = Li[m][i]
            re -= a * wr + b * wi
            im -= a * wi - b * wr
        row, n = _row([(acc40(re, "back solve"), acc40(im, "back solve"))], k[i], y[i], store, "w")
        w[i] = row[0]
        e[i] = E + n
        E = e[i]
    return w, e, E


# Gram matrix

def gram(G, e, EG, store):
    columns = len(G[0])
    A = [[(fl(re, EG - e[i]), fl(im, EG - e[i])) for re, im in G[i]] for i in range(ANTENNAS)]
    M = [[None] * columns for _ in range(columns)]
    for c in range(columns):
        for d in range(c, columns):
            re = sum(A[i][c][0] * A[i][d][0] + A[i][c][1] * A[i][d][1] for i in range(ANTENNAS))
            im = sum(A[i][c][0] * A[i][d][1] - A[i][c][1] * A[i][d][0] for i in range(ANTENNAS))
            M[c][d] = (acc40(re, "Gram"), acc40(im, "Gram"))
    sM = max(0, bitlen(max(M[c][c][0] for c in range(columns))) - 15)
    Ms = [[None] * columns for _ in range(columns)]
    for c in range(columns):
        for d in range(c, columns):
            re, im = M[c][d]
            Ms[c][d] = (store(rnd(re, sM), "Ms"), store(rnd(im, sM), "Ms"))
            Ms[d][c] = (Ms[c][d][0], -Ms[c][d][1])
    return A, M, sM, Ms


# Power iteration

def norm(values):
    shift = bitlen(maxabs(values)) - 14
    return [(rnd(re, shift), rnd(im, shift)) for re, im in values], shift


def multiply(Ms, u):
    out = []
    for row in Ms:
        re = sum(a * c - b * d for (a, b), (c, d) in zip(row, u))
        im = sum(a * d + b * c for (a, b), (c, d) in zip(row, u))
        out.append((acc40(re, "Ms u"), acc40(im, "Ms u")))
    return out


def power_iteration(Ms, iterations, starts=None):
    size = len(Ms)
    results = []
    for s in range(size) if starts is None else starts:
        u = [(0, 0)] * size
        u[s] = (1 << 14, 0)
        for _ in range(iterations):
            u, _ = norm(multiply(Ms, u))
        zs, ns = norm(multiply(Ms, u))
        zmax = maxabs(zs)
        umax = maxabs(u)
        growth = Fraction(zmax, umax) * Fraction(2) ** ns if umax else None
        results.append(Start(s, u, zs, ns, zmax, umax, growth))
    chosen = None
    for start in results:
        if start.growth is not None and (chosen is None or start.growth > chosen.growth):
            chosen = start
    return results, chosen


# Back solve and output

def steer(A, ustar):
    v = []
    for row in A:
        re = sum(a * c - b * d for (a, b), (c, d) in zip(row, ustar))
        im = sum(a * d + b * c for (a, b), (c, d) in zip(row, ustar))
        v.append((acc40(re, "v"), acc40(im, "v")))
    return v


def output(w, ew, EW, store):
    Aw = [(fl(re, EW - ew[i]), fl(im, EW - ew[i])) for i, (re, im) in enumerate(w)]
    P = acc40(sum(re * re + im * im for re, im in Aw), "P")
    if P == 0:
        return Aw, P, None, [(0, 0)] * ANTENNAS
    y, t = rsqrt(P)
    weights = [(store(rnd(re * y, t + 7), "weights"), store(rnd(im * y, t + 7), "weights")) for re, im in Aw]
    return Aw, P, t, weights


# Whole user and subband

def front(h, k, z, sR, Rs, D, store):
    user = User(slot=k, z=z[k], sR=sR, Rs=Rs, D=D)
    user.Q = leakage(Rs, sR, h[k], D, store)
    user.Lr, user.Li, user.y, user.k, user.clamped = cholesky(user.Q, D, store)
    user.pivots = len(user.clamped)
    user.L = [list(zip(user.Lr[i], user.Li[i])) for i in range(ANTENNAS)]
    user.G, user.e, user.EG = forward_solve(user.Lr, user.Li, user.y, user.k, h[k], z[k], store)
    user.A, user.M, user.sM, user.Ms = gram(user.G, user.e, user.EG, store)
    return user


def finish(user, iterations, store, starts=None):
    user.starts, chosen = power_iteration(user.Ms, iterations, starts)
    if chosen is None:
        user.chosen = None
        user.ustar = [(0, 0)] * len(user.Ms)
    else:
        user.chosen = chosen.start
        user.ustar = chosen.zs
    user.v = steer(user.A, user.ustar)
    user.vs, _ = norm(user.v)
    user.w, user.ew, user.EW = back_solve(user.Lr, user.Li, user.y, user.k, user.vs, store)
    user.Aw, user.P, user.t, user.weights = output(user.w, user.ew, user.EW, store)
    user.pivot = user.pivots > 0
    user.zero = chosen is None or user.P == 0
    return user


def subband(h, served=SERVED, iterations=ITERATIONS, noise_floor=NOISE_FLOOR, diag_floor=DIAG_FLOOR, starts=None):
    store = Store16()
    z = headroom(h)
    R, sR, Rs = covariance(h, noise_floor, store)
    D = loading(noise_floor, diag_floor, sR)
    users = []
    for k in range(served):
        user_store = Store16()
        user = front(h, k, z, sR, Rs, D, user_store)
        finish(user, iterations, user_store, starts)
        user.clips = user_store.clips
        users.append(user)
    clips = store.clips + sum((user.clips for user in users), Counter())
    return Subband(z, R, sR, Rs, D, users, sum(user.pivots for user in users), clips)


# Stream beats

def _pack(samples):
    word = 0
    for lane, (re, im) in enumerate(samples):
        word |= (re & 0xFFFF) << (32 * lane) | (im & 0xFFFF) << (32 * lane + 16)
    return word


def channel_beats(h, subband_index):
    beats = []
    for b in range(BEATS):
        u, v, p = b >> 6, (b >> 4) & 3, b & 15
        tuser = (subband_index << 1) | 1 if b == 0 else 0
        beats.append((_pack(h[u][v][2 * p:2 * p + 2]), tuser))
    return beats


def weight_beats(weights):
    return [_pack(weights[2 * b:2 * b + 2]) for b in range(WEIGHT_BEATS)]
