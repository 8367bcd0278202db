# SLNR loss of the fixed-point precoder

import argparse
import os
import time
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import slnr_model as model

ROOT = Path(__file__).resolve().parents[1]

# A 30 dB user has per-element power 2^26, 15 dB under full scale, so its samples almost never clip.
FULL_POWER = 2.0 ** 26
NOISE = FULL_POWER / 1000
NOISE_FLOOR = round(NOISE)

ITERATION_RANGE = list(range(1, 16))
FLOORS = [0, 4, 8, 10, 12, 14, 16, 24]
MEAN_BOUND = 0.1
TAIL_BOUND = 0.5
PERCENTILE = 99


# Channel sets

def power(snr_db):
    return NOISE * 10.0 ** (np.asarray(snr_db) / 10)


def rayleigh(rng, shape, powers):
    scale = np.sqrt(np.asarray(powers, dtype=float) / 2)
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * scale


def multi_user(rng, snr_db):
    neighbors = int(rng.integers(0, 9))
    powers = np.zeros(model.SLOTS)
    powers[:8 + neighbors] = power(snr_db(rng, 8 + neighbors))
    return rayleigh(rng, (model.SLOTS, 4, 32), powers[:, None, None]), 8


def mixed(rng):
    return multi_user(rng, lambda rng, count: rng.uniform(0, 30, count))


def equal(level):
    return lambda rng: multi_user(rng, lambda rng, count: np.full(count, level))


def lone(rng):
    channels = np.zeros((model.SLOTS, 4, 32), complex)
    channels[0] = rayleigh(rng, (4, 32), power(30))
    return channels, 1


def pair(rng):
    channels = np.zeros((model.SLOTS, 4, 32), complex)
    channels[0:2] = rayleigh(rng, (2, 4, 32), power(30))
    return channels, 2


def diagonal_neighbors(rng, channels):
    antennas = rng.permutation(32)
    for slot in range(1, 9):
        for vector in range(4):
            antenna = antennas[4 * (slot - 1) + vector]
            channels[slot, vector, antenna] = rayleigh(rng, (), power(rng.uniform(0, 30)))


def crosspol(rng):
    channels = np.zeros((model.SLOTS, 4, 32), complex)
    weak = rng.uniform(10, 20)
    channels[0, 0:2, 0:16] = rayleigh(rng, (2, 16), power(weak))
    channels[0, 2:4, 16:32] = rayleigh(rng, (2, 16), power(weak + 10))
    diagonal_neighbors(rng, channels)
    return channels, 1


SETS = {
    "mixed 0-30 dB": (mixed, 32),
    "all at 0 dB": (equal(0), 12),
    "all at 10 dB": (equal(10), 12),
    "all at 20 dB": (equal(20), 12),
    "all at 30 dB": (equal(30), 12),
    "lone user 30 dB": (lone, 80),
    "two users 30 dB": (pair, 80),
    "cross-polarized": (crosspol, 80),
}
MULTI_USER = [name for name in SETS if name.startswith(("mixed", "all"))]


def quantize(channels):
    parts = np.stack([channels.real, channels.imag], axis=-1)
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def as_lists(samples):
    return [[[(int(re), int(im)) for re, im in vector] for vector in slot] for slot in samples.tolist()]


# Double-precision reference

def principal(Q, Hk):
    C = np.linalg.cholesky(Q)
    G = np.linalg.solve(C, Hk.T)
    values, vectors = np.linalg.eigh(G.conj().T @ G)
    return values[-1], np.linalg.solve(C.conj().T, G @ vectors[:, -1])


def reference(H, k):
    others = [o for o in range(model.SLOTS) if o != k]
    leakage = sum(H[o].T @ H[o].conj() for o in others)
    S = H[k].T @ H[k].conj()
    best, _ = principal(leakage + NOISE * np.eye(32), H[k])
    return best, S, leakage


def loss(w, best, S, leakage):
    signal = np.real(w.conj() @ S @ w)
    if signal <= 0:
        return np.inf
    return 10 * np.log10(best * (np.real(w.conj() @ leakage @ w) + NOISE * np.real(w.conj() @ w)) / signal)


def vector(weights):
    return np.array([complex(re, im) for re, im in weights])


# One channel set

def evaluate(job):
    name, index = job
    draw, _ = SETS[name]
    rng = np.random.default_rng([list(SETS).index(name), index])
    channels, served = draw(rng)
    samples = quantize(channels)
    H = samples[..., 0] + 1j * samples[..., 1]
    h = as_lists(samples)

    store = model.Store16()
    z = model.headroom(h)
    _, sR, Rs = model.covariance(h, NOISE_FLOOR, store)
    losses = np.zeros((len(FLOORS), len(ITERATION_RANGE), served))
    old = np.zeros_like(losses)
    loaded = np.zeros((len(FLOORS), served))
    pivots = np.zeros(len(FLOORS), int)
    clips = [Counter(store.clips) for _ in FLOORS]
    for k in range(served):
        best, S, leakage = reference(H, k)
        for f, floor in enumerate(FLOORS):
            D = model.loading(NOISE_FLOOR, floor, sR)

            # exact arithmetic with the same loading
            _, w = principal(leakage + max(D << sR, NOISE) * np.eye(32), H[k])
            loaded[f, k] = loss(w, best, S, leakage)

            # fixed point
            limited = model.Store16()
            user = model.front(h, k, z, sR, Rs, D, limited)
            pivots[f] += user.pivots
            for n, iterations in enumerate(ITERATION_RANGE):
                model.finish(user, iterations, limited)
                losses[f, n, k] = loss(vector(user.weights), best, S, leakage)
                if name == "cross-polarized":
                    model.finish(user, iterations, limited, starts=[0])
                    old[f, n, k] = loss(vector(user.weights), best, S, leakage)
            clips[f].update(limited.clips)
    neighbors = sum(1 for slot in H[served:] if slot.any())
    return name, losses, old, loaded, np.full(served, neighbors), pivots, clips, dict(model.PEAK_BITS)


# Summary and choice

def summary(values):
    values = np.ravel(values)
    return values.mean(), np.percentile(values, PERCENTILE), values.max()


def within(values):
    mean, tail, _ = summary(values)
    return mean <= MEAN_BOUND and tail <= TAIL_BOUND


def excess(values):
    mean, tail, _ = summary(values)
    return max(mean / MEAN_BOUND, tail / TAIL_BOUND)


def choose(results, pivots):
    last = len(ITERATION_RANGE) - 1

    # Take the floor that clamps no pivot and comes closest to the bound once converged.
    safe = [f for f in range(len(FLOORS)) if not any(pivots[name][f] for name in SETS)]
    f = min(safe, key=lambda g: (round(max(excess(results[name]["model"][g, last]) for name in SETS), 1), g))

    # Take the fewest iterations from which on every set that meets the bound converged still meets it.
    sets = [name for name in SETS if within(results[name]["model"][f, last])]
    fits = [all(within(results[name]["model"][f, n]) for name in sets) for n in range(last)]
    n = last
    while n > 0 and fits[n - 1]:
        n -= 1
    return FLOORS[f], ITERATION_RANGE[n]


def row(label, values, extra=""):
    mean, tail, worst = summary(values)
    verdict = "met" if within(values) else "missed"
    return f"{label:<32}{values.size:>7}{mean:>8.3f}{tail:>8.3f}{worst:>8.3f}{verdict:>8}{extra}"


def headline(results, pivots, floor, iterations):
    f = FLOORS.index(floor)
    n = ITERATION_RANGE.index(iterations)
    lines = [
        f"ITERATIONS {iterations}, DIAG_FLOOR {floor}",
        f"{'set':<32}{'users':>7}{'mean':>8}{'p99':>8}{'worst':>8}{'bound':>8}{'loading only':>14}{'clamped':>9}",
    ]
    for name in SETS:
        part = results[name]
        loaded = "{:.3f} {:.3f}".format(*summary(part["loaded"][f])[:2])
        lines.append(row(name, part["model"][f, n], f"{loaded:>14}{pivots[name][f]:>9}"))
    multi = {key: np.concatenate([results[name][key] for name in MULTI_USER], axis=-1) for key in ("model", "neighbors")}
    for label, mask in (("multi-user, 0 or 1 neighbors", multi["neighbors"] <= 1),
                        ("multi-user, 2 to 8 neighbors", multi["neighbors"] >= 2)):
        lines.append(row(label, multi["model"][f, n][mask]))
    lines.append(row("cross-polarized, old start G e1", results["cross-polarized"]["old"][f, n]))
    return lines


def table(results, pivots, clips, peaks, floor, iterations):
    f = FLOORS.index(floor)
    last = len(ITERATION_RANGE) - 1
    lines = [
        "SLNR loss of the fixed-point model against double precision, in dB",
        f"NOISE_FLOOR {NOISE_FLOOR} (the noise power, 2^26 / 1000)",
        f"bound: mean <= {MEAN_BOUND} dB and p{PERCENTILE} <= {TAIL_BOUND} dB in every set",
        "loading only: double precision with the same diagonal loading D in place of the noise (mean, p99)",
        "",
    ]
    lines += headline(results, pivots, floor, iterations)
    if (floor, iterations) != (model.DIAG_FLOOR, model.ITERATIONS):
        lines += [""] + headline(results, pivots, model.DIAG_FLOOR, model.ITERATIONS)

    met = [name for name in SETS if within(results[name]["model"][f, last])]
    lines += ["", f"Loss against ITERATIONS at DIAG_FLOOR {floor}: largest mean and p99 over the sets that meet the bound",
              "at 15 iterations, and the shortfall against 15 iterations over every set",
              f"{'':>10}{'sets meeting the bound':>24}{'shortfall, every set':>30}",
              f"{'ITERATIONS':>10}{'mean':>8}{'p99':>8}{'met':>8}{'mean':>10}{'p99':>10}{'worst':>10}"]
    for m, count in enumerate(ITERATION_RANGE):
        rows = [summary(results[name]["model"][f, m]) for name in met]
        short = [summary(results[name]["model"][f, m] - results[name]["model"][f, last]) for name in SETS]
        verdict = "yes" if all(within(results[name]["model"][f, m]) for name in met) else "no"
        lines.append(f"{count:>10}{max(r[0] for r in rows):>8.3f}{max(r[1] for r in rows):>8.3f}{verdict:>8}"
                     f"{max(s[0] for s in short):>10.3f}{max(s[1] for s in short):>10.3f}{max(s[2] for s in short):>10.3f}")

    lines += ["", "Loss against DIAG_FLOOR at 15 iterations: largest mean and p99 over the sets, the largest ratio",
              "of a set's mean or p99 to its bound, and the sets with the largest mean and p99",
              f"{'DIAG_FLOOR':>10}{'mean':>8}{'p99':>8}{'worst':>8}{'ratio':>8}{'clamped':>9}{'limited':>9}  largest mean, largest p99"]
    for g, value in enumerate(FLOORS):
        rows = {name: summary(results[name]["model"][g, last]) for name in SETS}
        ratio = max(excess(results[name]["model"][g, last]) for name in SETS)
        clamped = sum(pivots[name][g] for name in SETS)
        worst_mean = max(rows, key=lambda key: rows[key][0])
        worst_tail = max(rows, key=lambda key: rows[key][1])
        lines.append(f"{value:>10}{rows[worst_mean][0]:>8.3f}{rows[worst_tail][1]:>8.3f}"
                     f"{max(r[2] for r in rows.values()):>8.3f}{ratio:>8.1f}{clamped:>9}{sum(clips[g].values()):>9}"
                     f"  {worst_mean}, {worst_tail}")

    lines += ["", "Widest accumulator value, bits with sign (40 available)"]
    lines += [f"  {site:<26}{bits:>3}" for site, bits in sorted(peaks.items())]
    lines += ["", f"Values limited by sat16 at DIAG_FLOOR {floor}, over every count"]
    lines += [f"  {site:<26}{count:>8}" for site, count in sorted(clips[f].items())] or ["  none"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "model" / "study.txt")
    args = parser.parse_args()

    jobs = [(name, index) for name, (_, count) in SETS.items() for index in range(count)]
    parts = {name: {"model": [], "old": [], "loaded": [], "neighbors": []} for name in SETS}
    pivots = {name: np.zeros(len(FLOORS), int) for name in SETS}
    clips = [Counter() for _ in FLOORS]
    peaks = {}
    begin = time.time()
    print(f"study: {len(jobs)} channel sets on {args.jobs} processes", flush=True)

    # run every channel set
    with Pool(args.jobs) as pool:
        outcomes = pool.imap(evaluate, jobs)
        for done, (name, losses, old, loaded, neighbors, counts, clipped, peak) in enumerate(outcomes, 1):
            for key, value in (("model", losses), ("old", old), ("loaded", loaded), ("neighbors", neighbors)):
                parts[name][key].append(value)
            pivots[name] += counts
            for total, part in zip(clips, clipped):
                total.update(part)
            for site, bits in peak.items():
                peaks[site] = max(bits, peaks.get(site, 0))
            if done % 20 == 0 or done == len(jobs):
                print(f"study: {done}/{len(jobs)} sets, {time.time() - begin:.0f} s", flush=True)
    results = {name: {key: np.concatenate(values, axis=-1) for key, values in part.items()}
               for name, part in parts.items()}

    # choose the defaults and write the table
    floor, iterations = choose(results, pivots)
    lines = table(results, pivots, clips, peaks, floor, iterations)
    users = sum(results[name]["model"].shape[-1] for name in SETS)
    lines += ["", f"chosen: DIAG_FLOOR {floor}, ITERATIONS {iterations}",
              f"{users} user-subbands, {len(FLOORS)} floors by {len(ITERATION_RANGE)} counts, "
              f"{time.time() - begin:.0f} s on {args.jobs} processes"]
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    np.savez_compressed(args.out.with_suffix(".npz"), **{f"{name}/{key}": value for name, part in results.items()
                                                         for key, value in part.items()})
    print(text, end="")


if __name__ == "__main__":
    main()
