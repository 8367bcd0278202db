# Sequencer cycle model

import argparse
from dataclasses import dataclass, field

ANTENNAS = 32
VECTORS = 4
ENTRIES = 528
PASS_WORDS = 16
PACKED_ENTRIES = 480
SERVED = 8
ITERATIONS = 8
LANE_COUNTS = (3, 4, 5)

# memory sources as the crossbar numbers them, with channel set B in use; None is a sequencer register
CHAN_SET = 4
WORK0 = 8
WORK1 = 9
WORK2 = 10
WORK3 = 11
MEMORIES = [f"chan_buf[{m}]" for m in range(8)] + [f"work[{m}]" for m in range(4)]

# work memory 3
W3_VS = 32
W3_W = 48

# Latencies of the result path and the retire engine, in cycles. They follow
# from the RTL's pipeline and were checked against a monitor of the
# sequencer's state in the workload run.
READY = 8            # last term issued to its token at the retire engine
SLOT_REUSE = 2       # dispatch to the result slot free for the wave two later
RETIRE_WAIT = 3      # dispatch to the first retire state of an iterate or a solve row
POWER_RETIRE = 8     # retire engine busy with one iterate
MEASURE_DRAIN = 13   # last term to the bit length of an exponent-only wave
CHOL_TURN = 20       # last term of a column to the last real term of the next
FORWARD_TURN = 28    # last term of a forward row to that of the next row
BACK_TURN = 24       # same for the back solve
RESTART_POINT = 12   # last term of a row to the restart of the next when its exponent grows
JUDGE = 5            # growth of one start read and compared
GROW_WAVE = 15       # one exact compare on a lane, drained before it is judged

# These were read off the same monitor rather than derived.
G_WRITE_CLASH = 2    # of the four G words an odd row writes, those that stall the next row
ENTRY_EXIT = {       # state steps, drains and the diagonal unit at phase entry and exit
    "r_diag": 28,
    "r_entries": 14,
    "q": 16,
    "cholesky": 25,
    "forward": 24,
    "align_g": 13,
    "gram": 14,
    "power": 17,
    "steer": 14,
    "back": 26,
    "align_w": 41,
    "output": 20,
}

# Data-dependent counts of the workload case, a user on average. A solve row
# whose exponent grows restarts the next row, and a start whose growth is
# close to the best one needs an exact compare (at most three a user).
FORWARD_GROWTH = 33 / 8
BACK_GROWTH = 17 / 8
GROW_WAVES = 3


@dataclass
class Phase:
    name: str
    title: str
    per_subband: bool
    macs: int = 0
    lane_terms: int = 0
    cycles: int = 0
    lanes_used: int = 0
    reads: list = field(default_factory=lambda: [0] * 12)
    writes: list = field(default_factory=lambda: [0] * 12)


# Addresses

def chan_ref(user, vector, antenna):
    macro = ((antenna >> 1) + vector) & 3
    return CHAN_SET + macro, (user << 4) | (vector << 2) | (antenna >> 3)


def fpos(i, m):
    r = i >> 1
    return r * (r - 1) + m if m < 2 * r else 240 + r


def factor_copy(row):
    return WORK2 if row & 2 else WORK1


def pair_place(entry):
    word = entry >> 1
    r = max(k for k in range(1, 16) if k * (k - 1) <= word)
    return word - r * (r - 1), 2 * r + (entry & 1)


# Request resolver: one address of each memory a cycle, and one word on the initial-value bus

def resolve(requests, reads):
    pending = [(source, address, initial) for source, address, initial in requests if source is not None]
    cycles = 0
    while pending:
        cycles += 1
        leaders = {}
        for source, address, _ in pending:
            leaders.setdefault(source, address)
        for source in leaders:
            reads[source] += 1
        first_initial = next(((s, a) for s, a, initial in pending if initial), None)
        pending = [r for r in pending
                   if not (leaders[r[0]] == r[1] and (not r[2] or (r[0], r[1]) == first_initial))]
    return max(cycles, 1)


def wave_cycles(terms, requests_of, reads):
    return sum(resolve(requests_of(t), reads) for t in range(terms))


def none_request():
    return (None, 0, False)


# Retire slots: a wave's last term waits until the wave two before it has been dispatched

class Slots:
    def __init__(self):
        self.dispatch = []

    def place(self, start, cycles, need):
        last = start + cycles - 1
        if len(self.dispatch) >= 2:
            last = max(last, self.dispatch[-2] + SLOT_REUSE)
        ready = last + READY
        dispatch = ready if not self.dispatch else max(ready, self.dispatch[-1] + need)
        self.dispatch.append(dispatch)
        return last + 1


def lanes_for(left, lanes):
    return min(left, lanes)


# Phases of a subband

def r_diag(lanes):
    phase = Phase("r_diag", "Diagonal of R and exponent", True)
    time = 0
    job = 0
    while job < ANTENNAS:
        n = lanes_for(ANTENNAS - job, lanes)
        rows = range(job, job + n)

        def requests(t, rows=rows):
            out = []
            for a in rows:
                word = chan_ref(t >> 2, t & 3, a)
                out += [(*word, False), (*word, False), none_request()]
            return out

        time += 1 + wave_cycles(64, requests, phase.reads)
        phase.lane_terms += 64 * n
        job += n
    phase.macs = 64 * ANTENNAS
    phase.cycles = time + ENTRY_EXIT["r_diag"]
    phase.lanes_used = lanes
    phase.writes[WORK3] += 1
    phase.reads[WORK3] += 1
    return phase


def pass_jobs(word):
    return [(2 * word, 2 * word), (2 * word + 1, 2 * word + 1), (2 * word, 2 * word + 1)]


def packed_jobs(lanes_per_wave):
    entry = 0
    while entry < PACKED_ENTRIES:
        n = min(lanes_per_wave, PACKED_ENTRIES - entry)
        yield [pair_place(e) for e in range(entry, entry + n)]
        entry += n


def r_entries(lanes):
    phase = Phase("r_entries", "Entries of R", True)
    time = 0
    waves = [(pass_jobs(w), 1) for w in range(PASS_WORDS)]
    waves += [(jobs, 0) for jobs in packed_jobs(lanes)]
    for jobs, gap in waves:

        def requests(t, jobs=jobs):
            out = []
            for m, i in jobs:
                out += [(*chan_ref(t >> 2, t & 3, m), False), (*chan_ref(t >> 2, t & 3, i), False), none_request()]
            return out

        time += gap + wave_cycles(64, requests, phase.reads)
        phase.lane_terms += 64 * len(jobs)
    phase.macs = 64 * ENTRIES
    phase.cycles = time + ENTRY_EXIT["r_entries"]
    phase.lanes_used = lanes
    phase.writes[WORK0] += PASS_WORDS + PACKED_ENTRIES // 2
    return phase


# Phases of a user

def leakage(lanes):
    phase = Phase("q", "Leakage-plus-noise Q", False)
    slots = Slots()
    time = 0
    q_lanes = min(lanes, 4)
    waves = [(pass_jobs(w), 1, 3) for w in range(PASS_WORDS)]
    waves += [(jobs, 0, len(jobs)) for jobs in packed_jobs(q_lanes)]
    for jobs, gap, need in waves:

        def requests(t, jobs=jobs):
            out = []
            for m, i in jobs:
                a = (*chan_ref(0, t, m), False)
                b = (*chan_ref(0, t, i), False)
                if t == 0:
                    address = 240 + (i >> 1) if m == i else fpos(i, m)
                    c = (WORK0, address, True)
                else:
                    c = none_request()
                out += [a, b, c]
            return out

        time = slots.place(time + gap, wave_cycles(4, requests, phase.reads), need)
        phase.lane_terms += 4 * len(jobs)
    phase.macs = VECTORS * ENTRIES
    phase.cycles = time + ENTRY_EXIT["q"]
    phase.lanes_used = q_lanes
    phase.writes[WORK1] += PASS_WORDS + PACKED_ENTRIES // 2
    phase.writes[WORK2] += PASS_WORDS + PACKED_ENTRIES // 2
    phase.writes[WORK3] += ANTENNAS
    return phase


def cholesky_waves(column, lanes):
    cap = min(lanes, 4)
    row = column
    first = True
    waves = []
    while row < ANTENNAS:
        n = cap
        if lanes > 3 and first and column & 1:
            n = 3
        n = min(n, ANTENNAS - row)
        waves.append((list(range(row, row + n)), first))
        row += n
        first = False
    return waves


def cholesky(lanes):
    phase = Phase("cholesky", "Cholesky factor", False)
    time = 0
    last_term = None
    for j in range(ANTENNAS):
        terms = max(4, j)
        for rows, first in cholesky_waves(j, lanes):

            def requests(t, rows=rows, first=first):
                out = []
                for lane, r in enumerate(rows):
                    pivot = first and lane == 0
                    if t < j:
                        a = (factor_copy(j), fpos(j, t), False) if pivot else (factor_copy(r), fpos(r, t), False)
                        b = (factor_copy(j), fpos(j, t), False) if first else none_request()
                    else:
                        a = b = none_request()
                    if t == 0:
                        c = (WORK3, j, True) if pivot else (WORK1, fpos(r, j), True)
                    else:
                        c = none_request()
                    out += [a, b, c]
                return out

            # one issue cycle for the scaling term of this wave and one for each word it writes
            written = sum(1 for r in rows if r & 1 and r > j)
            cycles = wave_cycles(terms, requests, phase.reads) + 1 + written
            if first and last_term is not None:
                cycles = max(cycles, last_term + CHOL_TURN - time + 1)
            time += cycles
            last_term = time - 1
            phase.lane_terms += terms * len(rows)
            phase.writes[WORK1] += written
            phase.writes[WORK2] += written
        phase.writes[WORK3] += 1
        phase.reads[WORK3] += 1
    phase.macs = sum(j * (ANTENNAS - j) for j in range(ANTENNAS))
    phase.cycles = time + ENTRY_EXIT["cholesky"]
    phase.lanes_used = min(lanes, 4)
    return phase


def forward(lanes):
    phase = Phase("forward", "Forward solve G = L^-1 H", False)
    time = 0
    last_term = None
    restart_loss = []
    groups = [[0, 1, 2], [3]] if lanes < 4 else [[0, 1, 2, 3]]
    for i in range(ANTENNAS):
        terms = max(4, i)
        for index, vectors in enumerate(groups):

            def requests(t, vectors=vectors):
                out = []
                for c in vectors:
                    if t < i:
                        held = t % 2 == 0 and t in (i - 1, i - 2)
                        a = none_request() if held else (*chan_ref(0, c, t), False)
                        b = (WORK1, fpos(i, t), False)
                    else:
                        a = b = none_request()
                    initial = (*chan_ref(0, c, i), True) if t == 0 else none_request()
                    out += [a, b, initial]
                return out

            gap = 1 if index < len(groups) - 1 else 2
            cycles = wave_cycles(terms, requests, phase.reads)
            if index == 0:
                cycles += len(groups)
                if i & 1 == 0 and i > 0:
                    cycles += G_WRITE_CLASH
                if last_term is not None:
                    restart_loss.append(restart_cost(cycles, FORWARD_TURN, 3))
                    cycles = max(cycles, last_term + FORWARD_TURN - time + 1)
            time += cycles
            if index == len(groups) - 1:
                last_term = time - 1
            time += gap
            phase.lane_terms += terms * len(vectors)
        phase.macs += VECTORS * i
    time += FORWARD_GROWTH * sum(restart_loss) / len(restart_loss)
    phase.cycles = round(time) + ENTRY_EXIT["forward"]
    phase.lanes_used = min(lanes, 4)
    for m in range(4):
        phase.writes[CHAN_SET + m] += ANTENNAS * VECTORS // 8
    return phase


def restart_cost(work, turn, gap):
    # A row restarts from its first term when the row before it grows its exponent. The
    # loss is what the reissue adds past the later of the gate and the row's own end.
    restart_end = RESTART_POINT + work
    return max(0, restart_end - max(turn, gap + work))


def single_term_waves(phase, lanes, count, requests_of):
    slots = Slots()
    time = 0
    job = 0
    while job < count:
        n = lanes_for(count - job, lanes)
        jobs = range(job, job + n)
        time = slots.place(time + 1, wave_cycles(1, lambda t, jobs=jobs: requests_of(jobs), phase.reads), n)
        phase.lane_terms += n
        job += n
    phase.macs += count
    return time


def align_g(lanes):
    phase = Phase("align_g", "Alignment of G", False)

    def requests(jobs):
        out = []
        for e in jobs:
            out += [(*chan_ref(0, e >> 5, e & 31), False), none_request(), none_request()]
        return out

    time = single_term_waves(phase, lanes, VECTORS * ANTENNAS, requests)
    phase.cycles = time + ENTRY_EXIT["align_g"]
    phase.lanes_used = lanes
    for m in range(4):
        phase.writes[CHAN_SET + m] += ANTENNAS * VECTORS // 8
    return phase


def exponent_waves(phase, lanes, count, terms, requests_of):
    time = 0
    job = 0
    while job < count:
        n = lanes_for(count - job, lanes)
        jobs = range(job, job + n)
        time += 1 + wave_cycles(terms, lambda t, jobs=jobs: requests_of(jobs, t), phase.reads)
        phase.lane_terms += terms * n
        job += n
    return time


GRAM_ENTRIES = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]


def gram(lanes):
    phase = Phase("gram", "Gram matrix G^H G", False)

    def diagonal(jobs, t):
        out = []
        for c in jobs:
            word = chan_ref(0, c, t)
            out += [(*word, False), (*word, False), none_request()]
        return out

    def upper(jobs, t):
        out = []
        for e in jobs:
            c, d = GRAM_ENTRIES[e]
            out += [(*chan_ref(0, d, t), False), (*chan_ref(0, c, t), False), none_request()]
        return out

    time = exponent_waves(phase, min(lanes, 4), VECTORS, ANTENNAS, diagonal) + MEASURE_DRAIN
    time += exponent_waves(phase, lanes, len(GRAM_ENTRIES), ANTENNAS, upper)
    phase.macs = (VECTORS + len(GRAM_ENTRIES)) * ANTENNAS
    phase.cycles = time + ENTRY_EXIT["gram"]
    phase.lanes_used = lanes
    return phase


def power(lanes, iterations):
    phase = Phase("power", "Power iteration, four starts", False)
    steps = VECTORS * (iterations + 1)
    if lanes < 4:
        # a step is a three-lane wave that holds its result slot and a one-lane wave that releases it
        time = 0
        release = None
        for _ in range(steps):
            hold_last = time + VECTORS - 1
            if release is not None:
                hold_last = max(hold_last, release)
            last = hold_last + 2 + VECTORS - 1
            release = last + READY + RETIRE_WAIT + 1 + SLOT_REUSE
            time = last + 3
    else:
        slots = Slots()
        time = 0
        for _ in range(steps):
            time = slots.place(time, VECTORS, POWER_RETIRE) + 2
    time += VECTORS * JUDGE + GROW_WAVES * GROW_WAVE
    phase.lane_terms = steps * 4 * VECTORS + GROW_WAVES * 3
    phase.macs = steps * VECTORS * VECTORS
    phase.cycles = time + ENTRY_EXIT["power"]
    phase.lanes_used = min(lanes, 4)
    return phase


def steer(lanes):
    phase = Phase("steer", "Steered vector v = A u", False)

    def requests(jobs, t):
        out = []
        for a in jobs:
            out += [(*chan_ref(0, t, a), False), none_request(), none_request()]
        return out

    time = exponent_waves(phase, lanes, ANTENNAS, VECTORS, requests) + MEASURE_DRAIN
    time += exponent_waves(phase, lanes, ANTENNAS, VECTORS, requests)
    phase.macs = 2 * ANTENNAS * VECTORS
    phase.cycles = time + ENTRY_EXIT["steer"]
    phase.lanes_used = lanes
    phase.writes[WORK3] += ANTENNAS // 2
    return phase


def back(lanes):
    phase = Phase("back", "Back solve w = L^-H v", False)
    time = 0
    last_term = None
    restart_loss = []
    for i in range(ANTENNAS - 1, -1, -1):
        real = ANTENNAS - 1 - i
        terms = max(4, real)

        def requests(t):
            if t < real:
                m = ANTENNAS - 1 - t
                held = m % 2 == 1 and m in (i + 1, i + 2)
                a = none_request() if held else (WORK3, W3_W + (m >> 1), False)
                b = (WORK1, fpos(m, i), False)
            else:
                a = b = none_request()
            c = (WORK3, W3_VS + (i >> 1), True) if t == 0 else none_request()
            return [a, b, c]

        cycles = wave_cycles(terms, requests, phase.reads) + 1
        if last_term is not None:
            restart_loss.append(restart_cost(cycles, BACK_TURN, 2))
            cycles = max(cycles, last_term + BACK_TURN - time + 1)
        time += cycles
        last_term = time - 1
        time += 2
        phase.lane_terms += terms
        phase.macs += real
    time += BACK_GROWTH * sum(restart_loss) / len(restart_loss)
    phase.cycles = round(time) + ENTRY_EXIT["back"]
    phase.lanes_used = 1
    phase.writes[WORK3] += ANTENNAS // 2
    return phase


def align_w(lanes):
    phase = Phase("align_w", "Alignment and power of w", False)

    def requests(jobs):
        out = []
        for e in jobs:
            out += [(WORK3, W3_W + (e >> 1), False), none_request(), none_request()]
        return out

    time = single_term_waves(phase, lanes, ANTENNAS, requests)

    # power of w on one lane, then its reciprocal square root
    def power_requests(t):
        return [(WORK3, W3_W + (t >> 1), False), (WORK3, W3_W + (t >> 1), False), none_request()]

    time += 1 + wave_cycles(ANTENNAS, power_requests, phase.reads)
    phase.lane_terms += ANTENNAS
    phase.macs += ANTENNAS
    phase.cycles = time + ENTRY_EXIT["align_w"]
    phase.lanes_used = lanes
    phase.writes[WORK3] += ANTENNAS // 2 + 1
    phase.reads[WORK3] += 1
    return phase


def output(lanes):
    phase = Phase("output", "Scaling and weight beats", False)

    def requests(jobs):
        out = []
        for e in jobs:
            out += [(WORK3, W3_W + (e >> 1), False), none_request(), none_request()]
        return out

    time = single_term_waves(phase, lanes, ANTENNAS, requests)
    phase.cycles = time + ENTRY_EXIT["output"]
    phase.lanes_used = lanes
    return phase


def schedule(lanes, served=SERVED, iterations=ITERATIONS):
    subband = [r_diag(lanes), r_entries(lanes)]
    user = [leakage(lanes), cholesky(lanes), forward(lanes), align_g(lanes), gram(lanes),
            power(lanes, iterations), steer(lanes), back(lanes), align_w(lanes), output(lanes)]
    return subband, user


def cycles_per_user_subband(lanes, served=SERVED, iterations=ITERATIONS):
    subband, user = schedule(lanes, served, iterations)
    # the idle state and the subband end take one cycle each
    total = 2 + sum(p.cycles for p in subband) + served * sum(p.cycles for p in user)
    return total / served


def work_table(lanes, served=SERVED, iterations=ITERATIONS):
    subband, user = schedule(lanes, served, iterations)
    rows = []
    for p in subband + user:
        share = 1 / served if p.per_subband else 1
        rows.append({
            "phase": p.title,
            "macs": p.macs * share,
            "lane_terms": p.lane_terms * share,
            "cycles": p.cycles * share,
            "lanes_used": p.lanes_used,
            "reads": [r / p.cycles for r in p.reads],
            "writes": [w / p.cycles for w in p.writes],
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="cycles per user-subband of the sequencer")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_COUNTS))
    parser.add_argument("--served", type=int, default=SERVED)
    parser.add_argument("--iterations", type=int, default=ITERATIONS)
    parser.add_argument("--bandwidth", action="store_true")
    args = parser.parse_args()
    for lanes in args.lanes:
        rows = work_table(lanes, args.served, args.iterations)
        print(f"LANES {lanes}")
        print(f"  {'phase':34s} {'MACs':>7s} {'terms':>7s} {'cycles':>8s} {'use':>5s}")
        for row in rows:
            use = row["macs"] / (lanes * row["cycles"])
            print(f"  {row['phase']:34s} {row['macs']:7.0f} {row['lane_terms']:7.0f} {row['cycles']:8.1f} {use:5.2f}")
            if args.bandwidth:
                busy = [f"{name} r{r:.2f} w{w:.2f}" for name, r, w in zip(MEMORIES, row["reads"], row["writes"]) if r or w]
                print("      " + ", ".join(busy))
        total = cycles_per_user_subband(lanes, args.served, args.iterations)
        macs = sum(row["macs"] for row in rows)
        print(f"  {'per user-subband':34s} {macs:7.0f} {'':7s} {total:8.1f} {macs / (lanes * total):5.2f}")


if __name__ == "__main__":
    main()
