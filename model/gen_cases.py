# Testbench cases from the reference model

import argparse
import dataclasses
import random
from pathlib import Path

import cycle_model
import slnr_model as model

ROOT = Path(__file__).resolve().parents[1]
COMMAND = "python3 model/gen_cases.py"

# Irwin-Hall sum of four 16-bit uniforms, so every sample comes from integers alone and the files never depend
# on a floating-point library. The sum has standard deviation 2^16 / sqrt(3).
SUM_DEVIATION = 37837


def amplitude(snr_db):
    # per-component deviation in LSB; a 30 dB user sits 15 dB under full scale
    return round(5793 * 10 ** ((snr_db - 30) / 20))


class Source(random.Random):
    def part(self, deviation):
        total = sum(self.getrandbits(16) for _ in range(4)) - 4 * 32768
        return (2 * total * deviation + SUM_DEVIATION) // (2 * SUM_DEVIATION)

    def sample(self, snr_db):
        deviation = amplitude(snr_db)
        return (self.part(deviation), self.part(deviation))

    def vector(self, snr_db, antennas=range(model.ANTENNAS)):
        vector = [(0, 0)] * model.ANTENNAS
        for antenna in antennas:
            vector[antenna] = self.sample(snr_db)
        return vector

    def user(self, snr_db):
        return [self.vector(snr_db) for _ in range(model.VECTORS)]


def empty():
    return [[[(0, 0)] * model.ANTENNAS for _ in range(model.VECTORS)] for _ in range(model.SLOTS)]


def users(source, served, neighbors, low=0, high=30):
    h = empty()
    for slot in range(served + neighbors):
        h[slot] = source.user(source.randint(low, high))
    return h


# Channel sets of each case

def workload_channels():
    source = Source(101)
    return [users(source, 8, neighbors) for neighbors in (8, 3, 5)]


def workload_long_channels():
    # Six subbands, so that the steady state has three intervals clear of the pipeline fill and of the last
    # subband, which has no next R beside it
    source = Source(111)
    return [users(source, 8, neighbors) for neighbors in (8, 3, 5, 1, 7, 4)]


def small_channels():
    source = Source(202)
    return [users(source, 2, 2, 10, 20), users(source, 2, 1, 25, 30)]


def lone_channels():
    source = Source(303)
    h = empty()
    h[0] = source.user(30)
    return [h]


def pivot_channels():
    source = Source(404)
    h = empty()
    h[0] = source.user(20)
    repeated = source.vector(30)
    h[1] = [repeated] * model.VECTORS
    return [empty(), h]


def crosspol_channels():
    source = Source(505)
    h = empty()
    h[0] = [source.vector(20, range(0, 16)) for _ in range(2)] + [source.vector(30, range(16, 32)) for _ in range(2)]

    # one antenna per neighbor vector, so the neighbors' covariance is diagonal
    antennas = list(range(model.ANTENNAS))
    source.shuffle(antennas)
    for slot in range(1, 9):
        for vector in range(model.VECTORS):
            antenna = antennas[4 * (slot - 1) + vector]
            h[slot][vector] = source.vector(source.randint(0, 30), [antenna])
    return [h]


def faint_channels():
    # users far under the 0 dB level, so that every user's peak takes only 3 to 8 bits
    source = Source(606)
    return [users(source, 4, 4, -40, -5) for _ in range(2)]


def with_peak(user, bits):
    # Scale the largest part to exactly this bit length. Sixteen bits takes one sample of -32768.
    peak = model.maxabs(v for vector in user for v in vector)
    target = min((1 << bits) - 1, 32767)
    scaled = [[((2 * re * target + peak) // (2 * peak), (2 * im * target + peak) // (2 * peak)) for re, im in vector]
              for vector in user]
    if bits == 16:
        re, im = scaled[0][0]
        scaled[0][0] = (-32768, im)
    return scaled


def headroom_channels():
    # served users at every peak bit length from 1 to 16, so that each headroom value reaches the forward solve
    source = Source(707)
    channels = []
    for lengths, low, high in ((range(1, 9), -20, 0), (range(9, 17), 0, 30)):
        h = empty()
        for slot, bits in enumerate(lengths):
            h[slot] = with_peak(source.user(source.randint(0, 30)), bits)
        for slot in range(8, 12):
            h[slot] = source.user(source.randint(low, high))
        channels.append(h)
    return channels


def covariance_exponent(h, noise_floor):
    return model.covariance(h, noise_floor, model.Store16())[1]


def cfg_b_noise_floor(channels):
    # Pick a noise floor that sets D in one subband and loses to DIAG_FLOOR 40 in the other.
    exponents = [covariance_exponent(h, 0) for h in channels]
    noise_floor = 64 << min(exponents)
    loads = [model.loading(noise_floor, 40, covariance_exponent(h, noise_floor)) for h in channels]
    assert sorted(loads) == [40, 64], loads
    return noise_floor


def cases():
    small = small_channels()
    defaults = dict(iterations=model.ITERATIONS, noise_floor=model.NOISE_FLOOR, diag_floor=model.DIAG_FLOOR)
    return {
        "workload": (workload_channels(), dict(defaults, served=8)),
        "workload_long": (workload_long_channels(), dict(defaults, served=8)),
        "small": (small, dict(defaults, served=2)),
        "cfg_b": (small, dict(served=2, iterations=3, noise_floor=cfg_b_noise_floor(small), diag_floor=40)),
        "lone_user": (lone_channels(), dict(defaults, served=1)),
        "pivot": (pivot_channels(), dict(defaults, served=1, noise_floor=0, diag_floor=0)),
        "crosspol": (crosspol_channels(), dict(defaults, served=1)),
        "faint": (faint_channels(), dict(defaults, served=4)),
        "headroom": (headroom_channels(), dict(defaults, served=8)),
    }


# File contents

def render(channels, config):
    results = [model.subband(h, **config) for h in channels]
    settings = [config["served"], config["iterations"], config["noise_floor"], config["diag_floor"], len(channels)]
    chan = [f"{tdata:016x}" for s, h in enumerate(channels) for tdata, _ in model.channel_beats(h, (s + 5) % 128)]
    wgt = [f"{word:016x}" for result in results for user in result.users for word in model.weight_beats(user.weights)]
    flags = [f"{user.flags:02x}" for result in results for user in result.users]
    files = {
        "config.hex": [f"{value:08x}" for value in settings],
        "chan.hex": chan,
        "wgt.hex": wgt,
        "flags.hex": flags,
        "README": [f"Generated by model/gen_cases.py with `{COMMAND}`, do not edit."],
    }
    return {file: "\n".join(lines) + "\n" for file, lines in files.items()}, results


def check(name, results):
    flags = [user.flags for result in results for user in result.users]
    if name == "pivot":
        assert flags == [3, 1], f"pivot case flags {flags}"
    else:
        assert not any(flags), f"{name} case flags {flags}"


# Cases of the second user in flight. Each result is one channel set computed with a configuration of its own, so
# that a case can change the configuration from subband to subband and hold two outcomes of one set.

def config(served, iterations=model.ITERATIONS, noise_floor=model.NOISE_FLOOR, diag_floor=model.DIAG_FLOOR):
    return dict(served=served, iterations=iterations, noise_floor=noise_floor, diag_floor=diag_floor)


def clamp_floor_case():
    # Three served users and two neighbors leave every leakage matrix of rank 16, so that a loading of a few LSBs
    # clamps the last columns of each factor. The noise floor sets the loading D of each subband exactly, and each
    # change of D changes the clamp value under the last user of the subband before.
    source = Source(808)
    channels = [users(source, 3, 2, 10, 30) for _ in range(5)]
    loadings = [2, 0, 3, 1, 200]
    results = []
    for s, (h, loading_lsb) in enumerate(zip(channels, loadings)):
        noise_floor = loading_lsb << covariance_exponent(h, 0)
        results.append((s, config(3, noise_floor=noise_floor, diag_floor=0)))
    return channels, results


def clamp_lone_case():
    # One served user and four neighbors, so that the lone user factors beside the next subband's R, whose clamp
    # value differs, and clamps the last columns of its factor
    source = Source(868)
    channels = [users(source, 1, 4, 10, 30) for _ in range(4)]
    loadings = [2, 0, 3, 200]
    results = []
    for s, (h, loading_lsb) in enumerate(zip(channels, loadings)):
        noise_floor = loading_lsb << covariance_exponent(h, 0)
        results.append((s, config(1, noise_floor=noise_floor, diag_floor=0)))
    return channels, results


def loop_users_case():
    # Eight served users in every subband, with the iteration count changed at each start so that the older
    # user's latency-bound phases fall on different columns of the younger user's factor
    source = Source(818)
    channels = [users(source, 8, neighbors, -5, 30) for neighbors in (8, 2, 5)]
    results = [(s, config(8, iterations=iterations)) for s, iterations in enumerate((8, 3, 12))]
    return channels, results


def stall_out_case():
    source = Source(828)
    channels = [users(source, 4, neighbors) for neighbors in (4, 7, 0)]
    return channels, [(s, config(4)) for s in range(len(channels))]


# Three configurations taken in turn, so that the subband before and the one two before always differ
REG_RESET_CONFIGS = [
    config(3),
    config(3, iterations=3, noise_floor=1 << 22, diag_floor=40),
    config(3, iterations=12, diag_floor=300),
]


def reg_reset_case():
    # Result 2s is set s with its own configuration, and result 2s + 1 is set s with the configuration of the
    # subband before, which a start that skips the copy runs on
    source = Source(838)
    channels = [users(source, 3, 3) for _ in range(10)]
    turns = len(REG_RESET_CONFIGS)
    results = []
    for s in range(len(channels)):
        results.append((s, REG_RESET_CONFIGS[s % turns]))
        results.append((s, REG_RESET_CONFIGS[(s - 1) % turns]))
    return channels, results


def short_late_case():
    source = Source(848)
    channels = [users(source, 3, 4) for _ in range(5)]
    return channels, [(s, config(3)) for s in range(len(channels))]


def mbist_next_case():
    source = Source(858)
    channels = [users(source, 3, 5) for _ in range(10)]
    return channels, [(s, config(3)) for s in range(len(channels))]


def reset_shadow_case():
    # Sets 0 and 1 run on configuration B, so that both shadow banks hold it when rst_n pulses. Set 2 then starts
    # with the copy skipped: result 2 is its outcome on the registers' reset values, which rst_n gives the shadows,
    # and result 3 its outcome on configuration C, which the registers hold at that start.
    source = Source(868)
    channels = [users(source, 2, 4), users(source, 2, 6), users(source, 8, 3)]
    before = config(2, iterations=3, noise_floor=1 << 22, diag_floor=40)
    written = config(8, iterations=3, noise_floor=1 << 22, diag_floor=40)
    return channels, [(0, before), (1, before), (2, config(8)), (2, written)]


def throughput_case():
    # The workload's three channel sets and four more in back-to-back subbands on the default configuration
    source = Source(878)
    channels = workload_channels() + [users(source, 8, neighbors) for neighbors in (6, 2, 7, 4)]
    return channels, [(s, config(8)) for s in range(len(channels))]


def steady_files(results):
    # Run the built two-user schedule over the case's subbands. The window runs from the end of subband 1 to that
    # of the subband before the last, leaving out the pipeline fill and the last subband, which has no next R.
    served = {settings["served"] for _, settings in results}
    iterations = {settings["iterations"] for _, settings in results}
    assert len(served) == 1 and len(iterations) == 1, "steady figure needs one configuration"
    served, iterations = served.pop(), iterations.pop()
    options = dataclasses.replace(cycle_model.BUILT_TWO, subbands=len(results))
    ends = cycle_model.subband_ends(cycle_model.two_user_schedule(options, served, iterations))
    window = ends[-2] - ends[1]
    user_subbands = (len(ends) - 3) * served
    print(f"gen_cases: throughput: subband ends {ends} in the cycle model, {window / user_subbands:.1f} cycles per "
          f"user-subband over subbands 2 to {len(ends) - 2}", flush=True)
    return {
        "steady.hex": "\n".join(f"{value:08x}" for value in (options.lanes, window, user_subbands)) + "\n",
        "README": ["steady.hex holds the figure of the built two-user schedule of model/cycle_model.py for the",
                   "same subbands: LANES, the cycles from the end of subband 1 to that of the subband before the",
                   "last, and the user-subbands in that window."],
    }


def no_channel():
    return [[(0, 0)] * model.ANTENNAS for _ in range(model.VECTORS)]


def dominant_set(seed, served, zero_last):
    # Served user 0 has one vector 10 dB above its other three, so that one entry leads the Gram diagonal
    source = Source(seed)
    h = users(source, served, 4)
    h[0] = [source.vector(30 if vector == 1 else 20) for vector in range(model.VECTORS)]
    if zero_last:
        h[served - 1] = no_channel()
    return h


def zero_hold_case():
    # The last served user of the first two subbands has no channel, so that its zero packet is the one that
    # waits for a held weight stream, and with three served users the two zero users fall in different contexts.
    # User 0 of the second and third subbands runs ahead while the zero packet waits. Its largest diagonal entry
    # of the Gram matrix exceeds the other three together and lies less than the first antenna's term above a
    # power of two, so that the exponent of Ms rests on that entry and on every term of its sum.
    first = users(Source(898), 3, 4)
    first[2] = no_channel()
    channels = [first, dominant_set(3290, 3, True), dominant_set(1273, 2, False)]
    return channels, [(0, config(3)), (1, config(3)), (2, config(2))]


# Peak bit lengths of slot 15, so that its headroom (1, 5, 9 and 3) changes at every subband and in each channel set
LATE_HEADROOM_BITS = [14, 10, 6, 12]


def late_headroom_case():
    # Slot 15 is the last user of the packet, whose headroom ingress writes after the set is full. The peak of
    # each served slot takes 9 to 16 bits, three more each subband modulo eight, so that its headroom changes
    # from subband to subband and a stale copy of it would change the weights.
    source = Source(878)
    channels = []
    for s, bits in enumerate(LATE_HEADROOM_BITS):
        h = users(source, 8, 8)
        for slot in range(8):
            h[slot] = with_peak(h[slot], 16 - (slot + 3 * s) % 8)
        h[15] = with_peak(h[15], bits)
        channels.append(h)
    return channels, [(s, config(8)) for s in range(len(channels))]


def full_scale_case():
    # Every part of all 16 slots at -32768 or +32767 and NOISE_FLOOR at its top, so that sR is 23. DIAG_FLOOR
    # 65,535 takes (Rs[i][i] + D) * 2^sR past 2^39, and 32,769 sits one above the loading that the lanes add.
    source = Source(888)
    levels = (-32768, 32767)
    h = [[[(source.choice(levels), source.choice(levels)) for _ in range(model.ANTENNAS)]
          for _ in range(model.VECTORS)] for _ in range(model.SLOTS)]
    top = 0xFFFFFFFF
    return [h], [(0, config(1, iterations=1, noise_floor=top, diag_floor=0xFFFF)),
                 (0, config(1, iterations=1, noise_floor=top, diag_floor=32769))]


def hazard_cases():
    return {
        "clamp_floor": clamp_floor_case(),
        "clamp_lone": clamp_lone_case(),
        "loop_users": loop_users_case(),
        "stall_out": stall_out_case(),
        "reg_reset": reg_reset_case(),
        "short_late": short_late_case(),
        "mbist_next": mbist_next_case(),
        "reset_shadow": reset_shadow_case(),
        "throughput": throughput_case(),
        "zero_hold": zero_hold_case(),
        "late_headroom": late_headroom_case(),
        "full_scale": full_scale_case(),
    }


# Cases of every lane count. ITERATIONS 1, NOISE_FLOOR 0 and DIAG_FLOOR 12 keep a user's phases short, so that
# the alignment of one user's w runs beside the forward solve of the next user in one subband.
LANES_CONFIG = dict(iterations=1, noise_floor=0, diag_floor=12)


def crosspol_set(source, served, neighbors):
    # Each served user sends two vectors on each polarization's 16 antennas, and each neighbor vector takes one
    # antenna
    h = empty()
    for slot in range(served):
        h[slot] = [source.vector(source.randint(10, 30), range(0, 16)) for _ in range(2)] + \
                  [source.vector(source.randint(10, 30), range(16, 32)) for _ in range(2)]
    for slot in range(served, served + neighbors):
        h[slot] = [source.vector(source.randint(0, 30), [source.randrange(model.ANTENNAS)])
                   for _ in range(model.VECTORS)]
    return h


def lanes_gauss_case():
    source = Source(919)
    channels = [users(source, 8, neighbors) for neighbors in (8, 3, 5, 0, 6, 2)]
    return channels, [(s, config(8, **LANES_CONFIG)) for s in range(len(channels))]


def lanes_crosspol_case():
    source = Source(929)
    channels = [crosspol_set(source, 8, neighbors) for neighbors in (8, 4, 6, 1, 7, 3)]
    return channels, [(s, config(8, **LANES_CONFIG)) for s in range(len(channels))]


def lanes_overlap_case():
    # SERVED 1, 2 and 3 in turn, on Gaussian and cross-polarized sets in turn, streamed back to back
    source = Source(939)
    channels = []
    results = []
    for s in range(9):
        served = 1 + s % 3
        neighbors = source.randint(2, 8)
        h = users(source, served, neighbors) if s % 2 == 0 else crosspol_set(source, served, neighbors)
        channels.append(h)
        results.append((s, config(served, **LANES_CONFIG)))
    return channels, results


def lanes_cases():
    return {
        "lanes_gauss": lanes_gauss_case(),
        "lanes_crosspol": lanes_crosspol_case(),
        "lanes_overlap": lanes_overlap_case(),
    }


def render_results(channels, results):
    # results.hex holds six words a result: set, SERVED, ITERATIONS, NOISE_FLOOR, DIAG_FLOOR and clamped pivots
    computed = [model.subband(channels[s], **settings) for s, settings in results]
    table = []
    for (s, settings), result in zip(results, computed):
        table += [s, settings["served"], settings["iterations"], settings["noise_floor"], settings["diag_floor"],
                  result.pivot_count]
    chan = [f"{tdata:016x}" for h in channels for tdata, _ in model.channel_beats(h, 0)]
    wgt = [f"{word:016x}" for result in computed for user in result.users for word in model.weight_beats(user.weights)]
    flags = [f"{user.flags:02x}" for result in computed for user in result.users]
    pivots = [f"{user.pivots:02x}" for result in computed for user in result.users]
    files = {
        "results.hex": [f"{value:08x}" for value in table],
        "chan.hex": chan,
        "wgt.hex": wgt,
        "flags.hex": flags,
        "pivots.hex": pivots,
        "README": [f"Generated by model/gen_cases.py with `{COMMAND}`, do not edit.",
                   "chan.hex holds channel sets of 1,024 beats. results.hex holds six words a result (set, SERVED,",
                   "ITERATIONS, NOISE_FLOOR, DIAG_FLOOR, clamped pivots). wgt.hex, flags.hex and pivots.hex hold the",
                   "served users of each result in turn."],
    }
    return {file: "\n".join(lines) + "\n" for file, lines in files.items()}, computed


def weights_with_clamp(h, k, result, clamp_loading, iterations):
    # Redo user k with the clamp value of another loading, as a factor that took the wrong clamp register would
    store = model.Store16()
    user = model.User(slot=k, z=result.z[k], sR=result.sR, Rs=result.Rs, D=result.D)
    user.Q = model.leakage(result.Rs, result.sR, h[k], result.D, store)
    user.Lr, user.Li, user.y, user.k, user.clamped = model.cholesky(user.Q, clamp_loading, store)
    user.pivots = len(user.clamped)
    user.G, user.e, user.EG = model.forward_solve(user.Lr, user.Li, user.y, user.k, h[k], user.z, store)
    user.A, user.M, user.sM, user.Ms = model.gram(user.G, user.e, user.EG, store)
    return model.finish(user, iterations, store).weights


def gram_edge(user):
    # The largest diagonal entry of the Gram matrix exceeds the others together and loses a bit without the first
    # antenna's term
    full = [user.M[c][c][0] for c in range(len(user.M))]
    rest = [m - user.A[0][c][0] ** 2 - user.A[0][c][1] ** 2 for c, m in enumerate(full)]
    bits = model.bitlen(max(full))
    return bits > 15 and bits != model.bitlen(max(rest)) and sum(full) - max(full) < 1 << (bits - 1)


def check_hazard(name, channels, results, computed):
    if name in ("clamp_floor", "clamp_lone"):
        # The last user of every subband but the last clamps, and the next subband's clamp value changes its weights
        for (s, settings), result, after in zip(results, computed, computed[1:]):
            last = result.users[-1]
            assert last.pivots > 0, f"clamp_floor subband {s}: last user has no clamped pivot"
            assert max(result.D, 1) != max(after.D, 1), f"clamp_floor subband {s}: clamp value does not change"
            own = weights_with_clamp(channels[s], last.slot, result, result.D, settings["iterations"])
            assert own == last.weights, f"clamp_floor subband {s}: the redone user differs from the model"
            wrong = weights_with_clamp(channels[s], last.slot, result, after.D, settings["iterations"])
            assert wrong != last.weights, f"clamp_floor subband {s}: the next clamp value gives the same weights"
    if name == "reg_reset":
        # Each set's two outcomes, and the outcome on the configuration two subbands before, which a skipped copy
        # must not take, differ in the first beat of every packet, so that the bench tells them apart
        turns = len(REG_RESET_CONFIGS)
        for s, (own, before) in enumerate(zip(computed[0::2], computed[1::2])):
            older = model.subband(channels[s], **REG_RESET_CONFIGS[(s - 2) % turns])
            for a, b, c in zip(own.users, before.users, older.users):
                beats = {model.weight_beats(user.weights)[0] for user in (a, b, c)}
                assert len(beats) == 3, f"reg_reset set {s} user {a.slot}: outcomes agree"
    if name == "zero_hold":
        # Only the last user of the first two subbands is zero, and user 0 of the later two is at the edge
        zero = [[user.zero for user in result.users] for result in computed]
        assert zero == [[False, False, True], [False, False, True], [False, False]], f"zero_hold flags {zero}"
        for s, result in enumerate(computed[1:], 1):
            assert gram_edge(result.users[0]), f"zero_hold set {s}: user 0 is not at the edge"
    if name == "late_headroom":
        # Slot 15 is not zero and changes from the subband before and from the value its set held before, which
        # is zero ahead of the first two. Every served slot changes from the two subbands before.
        z = [model.headroom(h) for h in channels]
        held = [[0] * model.SLOTS] * 2 + z
        for s, row in enumerate(z):
            assert row[15] not in (0, held[s][15], held[s + 1][15]), f"late_headroom slot 15 headroom {z}"
            for before in z[max(0, s - 2):s]:
                assert all(a != b for a, b in zip(row[:8], before[:8])), f"late_headroom served headroom {z}"
    if name == "full_scale":
        # sR is 23, the first result's diagonal sum passes 40 bits, and every Q[i][i] saturates with no clamp
        first = computed[0]
        user = first.users[0]
        own = channels[0][user.slot]
        sums = [((first.Rs[i][i][0] + first.D) << first.sR) - sum(re * re + im * im for re, im in (v[i] for v in own))
                for i in range(model.ANTENNAS)]
        assert first.sR == 23 and max(sums) >= 1 << 39, f"full_scale: sR {first.sR}, widest sum {max(sums)}"
        for result in computed:
            for user in result.users:
                assert all(user.Q[i][i] == (32767, 0) for i in range(model.ANTENNAS)), "full_scale: Q[i][i]"
                assert user.flags == 0 and user.pivots == 0, f"full_scale: flags {user.flags}"
    if name == "reset_shadow":
        # The start after rst_n must show which configuration it ran on in the first beat of every packet
        for a, b in zip(computed[2].users, computed[3].users):
            assert model.weight_beats(a.weights)[0] != model.weight_beats(b.weights)[0], \
                f"reset_shadow user {a.slot}: reset values and configuration C agree"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="+", help="write only these cases")
    args = parser.parse_args()

    def wanted(name):
        return not args.only or name in args.only

    for name, (channels, config) in cases().items():
        if not wanted(name):
            continue
        files, results = render(channels, config)
        check(name, results)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file, text in files.items():
            (folder / file).write_text(text)
        pivots = sum(result.pivot_count for result in results)
        print(f"gen_cases: {name}: {len(channels)} subbands, served {config['served']}, "
              f"iterations {config['iterations']}, noise floor {config['noise_floor']}, "
              f"diagonal floor {config['diag_floor']}, clamped pivots {pivots}", flush=True)
    for name, (channels, results) in {**hazard_cases(), **lanes_cases()}.items():
        if not wanted(name):
            continue
        files, computed = render_results(channels, results)
        check_hazard(name, channels, results, computed)
        if name == "throughput":
            steady = steady_files(results)
            files["README"] += "\n".join(steady.pop("README")) + "\n"
            files.update(steady)
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file, text in files.items():
            (folder / file).write_text(text)
        served = sorted({settings["served"] for _, settings in results})
        pivots = sum(result.pivot_count for result in computed)
        print(f"gen_cases: {name}: {len(channels)} channel sets, {len(results)} results, served {served}, "
              f"clamped pivots {pivots}", flush=True)


if __name__ == "__main__":
    main()
