# Reference model self-test

import math
import random
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import slnr_model as model

ROOT = Path(__file__).resolve().parents[1]

# The seed table spans a factor of two per entry at its low end, so one Newton step leaves about 11.5 bits there.
RSQRT_ERROR = 3.5e-4


def relative_error(p):
    y, t = model.rsqrt(p)
    assert 0 < y <= 32767 and -7 <= t <= 12
    return abs(y * 2.0 ** (-t - 22) * math.sqrt(p) - 1)


def channel_set(seed, served, neighbors):
    return gen_cases.users(gen_cases.Source(seed), served, neighbors)


def single(entries):
    h = gen_cases.empty()
    for (slot, vector, antenna), sample in entries.items():
        h[slot][vector][antenna] = sample
    return h


def complex_matrix(rows):
    return np.array([[complex(*value) for value in row] for row in rows])


def dense_factor(user):
    L = np.tril(complex_matrix(user.L), -1)
    L += np.diag([2.0 ** (29 - k) / y for k, y in zip(user.k, user.y)])
    return L


# Reciprocal square root

def test_seed_table():
    assert model.SEED[0] == 32268 and model.SEED[-1] == 16448
    assert model.SEED == [round(2 ** 14 * math.sqrt(64 / (i + 0.5))) for i in range(16, 64)]


def test_rsqrt_relative_error():
    worst = max(relative_error(p) for p in range(1, 1 << 16))
    print(f"rsqrt: worst relative error {worst:.2e} over 1 .. 2^16")
    assert worst < RSQRT_ERROR

    source = random.Random(11)
    worst = max(relative_error(source.randrange(1, 1 << bits)) for bits in range(17, 41) for _ in range(2000))
    print(f"rsqrt: worst relative error {worst:.2e} over 48,000 values up to 2^40")
    assert worst < RSQRT_ERROR


# Invariants on random channel sets

@pytest.mark.parametrize("seed, served, neighbors", [(1, 8, 8), (2, 4, 0), (3, 2, 5)])
def test_unit_power(seed, served, neighbors):
    result = model.subband(channel_set(seed, served, neighbors), served)
    for user in result.users:
        power = sum(re * re + im * im for re, im in user.weights) / 2 ** 30
        print(f"unit power: user {user.slot} power {power:.6f}")
        assert not user.zero and not user.pivot
        assert abs(power - 1) < 2e-3


def test_factor_and_solve():
    h = channel_set(4, 4, 3)
    result = model.subband(h, 4)
    for user in result.users:
        L = dense_factor(user)
        Q = complex_matrix(user.Q)
        assert np.array_equal(Q, Q.conj().T)
        error = np.abs(L @ L.conj().T / 2 ** 15 - Q).max()

        # L G = 2^15 H with row i of G scaled by 2^e[i]
        G = complex_matrix(user.G) * 2.0 ** np.array(user.e)[:, None]
        H = complex_matrix(h[user.slot]).T
        residual = np.abs(L @ G - 2 ** 15 * H).max() / np.abs(2 ** 15 * H).max()
        print(f"factor: user {user.slot} L L^H error {error:.2f} LSB, forward residual {residual:.1e}")
        assert error <= 16
        assert residual < 1e-2


# Known answers

def test_lone_user_loading():
    result = model.subband(channel_set(5, 1, 0), 1)
    user = result.users[0]
    half = 1 << (result.sR - 1)

    # Rounding of R cancels against the user's own covariance, except where R lies exactly on a half LSB.
    def expected(i, j):
        re, im = result.R[i][j]
        return (int(re % (2 * half) == half) + (result.D if i == j else 0), int(im % (2 * half) == half))

    ties = sum(expected(i, j) != ((result.D, 0) if i == j else (0, 0)) for i in range(32) for j in range(i, 32))
    print(f"lone user: sR {result.sR}, D {result.D}, entries on a half LSB {ties}")
    assert result.D == model.DIAG_FLOOR
    assert all(user.Q[i][j] == expected(i, j) for i in range(32) for j in range(i, 32))


def test_single_antenna_user():
    result = model.subband(single({(0, 0, 3): (3000, 4000)}), 1)
    user = result.users[0]
    expected = (round(32768 * 0.6), round(32768 * 0.8))
    print(f"single antenna: weight {user.weights[3]}, expected about {expected}, start {user.chosen}")
    assert user.chosen == 0 and user.flags == 0
    assert all(user.weights[i] == (0, 0) for i in range(32) if i != 3)
    assert all(abs(got - want) <= want * RSQRT_ERROR + 1 for got, want in zip(user.weights[3], expected))


def test_orthogonal_users():
    result = model.subband(single({(0, 1, 5): (-9000, 2000), (1, 2, 9): (500, 700)}), 2)
    for user, antenna in zip(result.users, (5, 9)):
        nonzero = [i for i, weight in enumerate(user.weights) if weight != (0, 0)]
        print(f"orthogonal: user {user.slot} weights on antennas {nonzero}, start {user.chosen}")
        assert nonzero == [antenna]


def test_stronger_port_wins():
    weak = {(0, 0, 3): (3000, 0)}
    strong = {(0, 2, 20): (0, 9500)}
    result = model.subband(single(weak | strong), 1)
    old = model.subband(single(weak | strong), 1, starts=[0])
    user = result.users[0]
    print(f"ports: start {user.chosen}, weight {user.weights[20]}; start 0 alone gives {old.users[0].weights[3]}")
    assert user.chosen == 2
    assert [i for i, weight in enumerate(user.weights) if weight != (0, 0)] == [20]
    assert [i for i, weight in enumerate(old.users[0].weights) if weight != (0, 0)] == [3]


def test_zero_channels():
    result = model.subband(gen_cases.empty(), 2, noise_floor=0, diag_floor=0)
    for user in result.users:
        assert user.pivots == 32 and user.pivot and user.zero and user.flags == 3
        assert user.weights == [(0, 0)] * 32
    assert result.pivot_count == 64


def full_scale_set(seed):
    # Every part at -32768 without a seed, else at -32768 or +32767 at random
    source = random.Random(seed)
    levels = (-32768,) if seed is None else (-32768, 32767)
    return [[[(source.choice(levels), source.choice(levels)) for _ in range(32)] for _ in range(4)] for _ in range(16)]


def defined_q(result, h, k, i, j):
    # Q[i][j] from the plan's definition in unbounded integers
    P = sum(complex(*a) * complex(*b).conjugate() for a, b in zip((v[i] for v in h[k]), (v[j] for v in h[k])))
    re, im = result.Rs[i][j]
    total_re = (re << result.sR) - int(P.real) + ((result.D << result.sR) if i == j else 0)
    total_im = (im << result.sR) - int(P.imag)
    return model.sat16(model.rnd(total_re, result.sR)), model.sat16(model.rnd(total_im, result.sR))


# Full-scale channels in every slot give sR 23, where (Rs + D) * 2^sR of the diagonal passes 2^39 for a large D.
# Without the noise floor, only parts of -32768 alone reach sR 23.
@pytest.mark.parametrize("seed, noise_floor, diag_floor", [(None, 0, 50175), (None, 0, 50176), (7, 0xFFFFFFFF, 32769),
                                                            (8, 0xFFFFFFFF, 65535)])
def test_accumulator_limit(seed, noise_floor, diag_floor):
    h = full_scale_set(seed)
    model.PEAK_BITS.clear()
    result = model.subband(h, 1, iterations=1, noise_floor=noise_floor, diag_floor=diag_floor)
    user = result.users[0]
    widest = max((result.Rs[i][i][0] + result.D) << result.sR for i in range(32)).bit_length() + 1
    print(f"accumulator: sR {result.sR}, D {result.D}, (Rs + D) * 2^sR up to {widest} bits, "
          f"Q sums up to {model.PEAK_BITS['Q']} bits, Q diagonal {user.Q[0][0]}, clamped pivots {user.pivots}")
    assert result.sR == 23 and result.D == diag_floor
    assert model.PEAK_BITS["Q"] <= model.ACCUMULATOR_BITS
    assert all(user.Q[i][i] == (32767, 0) for i in range(32))
    assert all(user.Q[i][j] == defined_q(result, h, 0, i, j) for i in range(32) for j in range(i, 32))
    assert not user.pivot and not user.zero


# Values of Rs[i][i], P[i][i] and sR that the definitions allow: R[i][i] below 2^(sR + 15), Rs[i][i] its rounding,
# P[i][i] at most R[i][i], and the edges of each
def diagonal_cases():
    source = random.Random(23)
    for sR in range(24):
        top = (1 << (sR + 15)) - 1
        edges = {0, 1, top, top - (1 << max(sR - 1, 0)), (32767 << sR) + (1 << sR) // 2}
        for R in sorted(edges | {source.randint(0, top) for _ in range(20)}):
            if not 0 <= R <= top:
                continue
            Rs = model.sat16(model.rnd(R, sR))
            for P in {0, R, R // 2, max(R - 1, 0), source.randint(0, R)}:
                yield sR, Rs, P


def test_diagonal_limit():
    checked = 0
    for sR, Rs, P in diagonal_cases():
        for D in (0, 12, 32767, 32768, 32769, 40000, 65535):
            defined = model.sat16(model.rnd(((Rs + D) << sR) - P, sR))
            summed = model.diagonal_sum(Rs, P, D, sR)
            assert model.sat16(model.rnd(summed, sR)) == defined, (sR, Rs, P, D)
            assert model.acc40(summed, "diagonal limit") == summed
            checked += 1
    print(f"diagonal limit: {checked} cases round to the defined Q[i][i] within 40 bits")


# Lengths at the normalizations

def faint_set(seed):
    source = random.Random(seed)
    h = gen_cases.empty()
    kind = seed % 4
    for slot in range(source.randint(1, model.SLOTS)):
        lone_antenna = source.randrange(32)
        for vector in range(4):
            for antenna in range(32):
                if kind == 0:
                    h[slot][vector][antenna] = (source.randint(-2, 2), source.randint(-2, 2))
                elif kind == 1 and antenna == lone_antenna:
                    h[slot][vector][antenna] = (source.choice([-1, 1]) * source.randint(1, 40), 0)
                elif kind == 2 and vector > 0:
                    h[slot][vector][antenna] = h[slot][0][antenna]
                elif kind == 2:
                    h[slot][vector][antenna] = (source.randint(-200, 200), source.randint(-200, 200))
                elif kind == 3 and antenna == slot:
                    h[slot][vector][antenna] = (source.randint(-3000, 3000), source.randint(-3000, 3000))
    return h


# A NORM input is zero or at least 8 bits long, so no lane's bit length under 8 ever sets its shift. Channels of a
# few LSBs, lone samples, repeated vectors and one antenna a user come nearest.
@pytest.mark.parametrize("seed", range(32))
def test_norm_input_length(seed, monkeypatch):
    lengths = []
    plain = model.norm

    def measured(values):
        lengths.append(model.bitlen(model.maxabs(values)))
        return plain(values)

    monkeypatch.setattr(model, "norm", measured)
    for iterations in (1, 8):
        model.subband(faint_set(seed), 1 + seed % 8, iterations=iterations)
    shortest = min((length for length in lengths if length), default=None)
    print(f"normalizations: set {seed}, {len(lengths)} inputs, shortest nonzero {shortest} bits")
    assert all(length == 0 or length >= 8 for length in lengths)

# Streams and case files

def test_beat_layout():
    h = single({(0, 0, 0): (1, -2), (0, 0, 1): (3, -4), (3, 2, 11): (-32768, 32767)})
    beats = model.channel_beats(h, 37)
    assert len(beats) == 1024
    assert beats[0] == (0xFFFC_0003_FFFE_0001, 37 << 1 | 1)
    assert beats[3 << 6 | 2 << 4 | 5] == (0x7FFF_8000_0000_0000, 0)
    assert all(tuser == 0 for _, tuser in beats[1:])
    weights = [(0, 0)] * 32
    weights[31] = (-1, 2)
    assert model.weight_beats(weights)[15] == 0x0002_FFFF_0000_0000


@pytest.mark.parametrize("name", ["workload", "small", "cfg_b", "lone_user", "pivot", "crosspol"])
def test_case_files(name):
    channels, config = gen_cases.cases()[name]
    files, results = gen_cases.render(channels, config)
    gen_cases.check(name, results)
    folder = ROOT / "tests" / "cases" / name
    for file, text in files.items():
        print(f"case files: {name}/{file}")
        assert (folder / file).read_text() == text, f"{name}/{file} differs from {gen_cases.COMMAND}"


@pytest.mark.parametrize("name", ["lanes_gauss", "lanes_crosspol", "lanes_overlap"])
def test_lanes_case_files(name):
    channels, results = gen_cases.lanes_cases()[name]
    files, _ = gen_cases.render_results(channels, results)
    folder = ROOT / "tests" / "cases" / name
    for file, text in files.items():
        print(f"case files: {name}/{file}")
        assert (folder / file).read_text() == text, f"{name}/{file} differs from {gen_cases.COMMAND}"
