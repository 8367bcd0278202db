# Testbench cases from the reference model

import argparse
import random
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name, (channels, config) in cases().items():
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


if __name__ == "__main__":
    main()
