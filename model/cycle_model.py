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


# Two users in flight, list-scheduled
#
# Each program (the R phases of a subband, or one served user) yields rounds of
# lane jobs. Every cycle the programs in flight are served oldest first, and
# they share the lanes, macro ports, initial-value word, result slots, retire
# engine and writer.

USER_PHASES = ["q", "cholesky", "forward", "align_g", "gram", "power", "steer", "back", "align_w", "output"]
SUBBAND_PHASES = ["r_diag", "r_entries"]
TITLES = {
    "r_diag": "Diagonal of R and exponent",
    "r_entries": "Entries of R",
    "q": "Leakage-plus-noise Q",
    "cholesky": "Cholesky factor",
    "forward": "Forward solve G = L^-1 H",
    "align_g": "Alignment of G",
    "gram": "Gram matrix G^H G",
    "power": "Power iteration, four starts",
    "steer": "Steered vector v = A u",
    "back": "Back solve w = L^-H v",
    "align_w": "Alignment and power of w",
    "output": "Scaling and weight beats",
}

# Phase of the older user that must have ended before the younger one enters a
# phase. The younger user waits for the phase itself (its wave state, the
# diagonal unit and the row buffer of the factor are single) and for the last
# phase that reads a register the phase writes (G exponents, Ms, the iterates,
# w exponents and the power of w). y and k of every column and the solve
# exponent are doubled, so the factor and the forward solve are not held by them.
RELEASE = {
    "q": "q",
    "cholesky": "cholesky",
    "forward": "align_g",
    "align_g": "align_g",
    "gram": "power",
    "power": "steer",
    "steer": "steer",
    "back": "align_w",
    "align_w": "output",
    "output": "output",
}

# Writer offsets after dispatch, read off the retire states: a plain round, the
# scaled column of the factor, the forward row (count 10 after the wait) and the
# back row (count 9 after the wait)
WRITE_DELAY = 4
CHOL_WRITE_DELAY = 8
FORWARD_WRITE_DELAY = 13
BACK_WRITE_DELAY = 12

W3_SCRATCH = 64

# Writer queue of the retire engine: three jobs, and a token that would make a fourth
# waits. A token whose writes go past the queue dispatches only when it is empty.
WRITER_DEPTH = 3

# Shorter solve retire: the speculative round at the row's present exponent
# replaces the three-cycle wait for its bit length, and the scaled value is
# forwarded from the lane to the hold register in place of its write and read.
SHORT_FORWARD_TURN = 20
SHORT_BACK_TURN = 16

# The RTL's solve rows read the row before from holding registers, so the next row is let go
# before the row is held: five cycles sooner forward below four lanes (four from four lanes on),
# four cycles sooner back
HELD_FORWARD_GAIN = {3: 5, 4: 4, 5: 4}
HELD_BACK_GAIN = 4
# and it rounds a row without waiting three cycles for its bit length, rounding again when that shows growth
EARLY_ROUND_GAIN = 3

# Late capture of initial values: a lane reads its initial value only when its
# first term reaches the accumulator, three cycles after the term's operands
# are captured, so an initial word may arrive up to three cycles after the
# first term issues. Every wave with an initial value has at least four terms.
LATE_WINDOW = 3

# Scaling term of a Cholesky wave in a free lane cycle: the lane keeps the
# rounded sum in a scaling register, so the term may issue up to three cycles
# after its dispatch, before the next factor token (four cycles apart at
# least) rounds into the same register. The scaling term of a column's first
# wave sits in the diagonal loop at cycle 7 (dispatch, pivot write, read back
# at loop cycle 1, six more), and the loop has no slack.
SCALE_SLACK = 3
SCALE_LOOP = 8

# The RTL drains the power of w for ten cycles and writes and reads it back before the other program may start
# a wave
SOLO_DRAIN = 12


@dataclass
class Options:
    lanes: int = 3
    second_user: bool = True
    r_overlap: bool = True
    packing: bool = True
    short_retire: bool = True
    layout: str = "split"        # copy (present), split or whole
    backfill: bool = False       # the younger user only takes lanes the older one will not need in time
    r_third: bool = True         # the next subband's R may start beside two users
    partial_older: bool = True   # the older user also issues narrower waves on the lanes left free
    late_initial: bool = True    # initial words captured up to LATE_WINDOW cycles after the first term
    scale_slot: bool = True      # the factor's scaling term takes a free cycle of its own lanes only
    r_diag_early: bool = False   # the next R's diagonal starts beside the last user's Q, its entries after it
    reserve: bool = False        # lanes kept for the older user's next wave while it is in a latency-bound phase
    gated_start: bool = False    # a gated wave starts only once its gates have opened
    held_solve: bool = False     # the solves' next row takes the row before from holding registers (long retire only)
    row_gate: bool = False       # a column's first wave waits for the rows it reads of the column before, not all of it
    early_round: bool = False    # with held_solve, a solve row is rounded before its bit length is known
    ahead: bool = False          # a wave takes its lanes in the cycle before its first term
    chained: bool = False        # with ahead, R's and Q's packed entries and the factor take the next wave's lanes
                                 # in the cycle of the last term, before the other program
    whole_first: bool = False    # the first wave of a column, a forward row and a power step needs its whole width
    slot_pair: bool = False      # two result slots for all lanes, taken in start order; a held slot stops the
                                 # other program's starts
    solo: bool = False           # the growth compare and the power of w run with no other wave
    scale_stall: bool = False    # a scaling term stops every lane for a cycle
    held_gate: bool = False      # a gated wave starts as soon as it can and holds its lanes until the gate opens
    subbands: int = 4


@dataclass
class Round:
    phase: str
    jobs: list
    width: int
    build: object                # build(jobs, index) -> Spec
    gap_first: int = 0
    gap_next: int = 0
    gate: int = 0
    whole: bool = False
    slotted: bool = True
    tail: int = 0
    chain: bool = False          # with chained, the next wave of this phase takes the lanes in the cycle they free
    whole_first: bool = False    # with whole_first, the round's first wave needs its whole width
    solo: int = 0                # with solo, cycles from the wave's start in which no other wave may start


@dataclass
class Spec:
    terms: list
    extra: list = field(default_factory=list)
    need: int = 1
    writes: list = field(default_factory=list)
    retire: bool = True
    scale: str = ""              # scaling term at retire: "loop" for a column's first wave, "column" for the others
    post: str = ""               # retire kind: "first" and "direct" wait for an idle writer, "column" is scaled
    pivot: tuple = None          # pivot word that the diagonal loop writes and reads back
    hold: bool = False           # keeps its result slot for the next wave's token to round
    stalls: list = field(default_factory=list)  # with scale_stall, cycles after dispatch that stop every lane


class Context:
    def __init__(self, options, subband, user, area):
        self.options = options
        self.subband = subband
        self.user = user
        self.area = area
        self.chan = 4 * (subband % 2)
        self.w3 = 128 * area if options.second_user else 0

    def chan_word(self, user, vector, antenna):
        macro = ((antenna >> 1) + vector) & 3
        return self.chan + macro, (user << 4) | (vector << 2) | (antenna >> 3)

    def factor(self, row, m):
        # row pair p of area s sits in u_work[1] when p and s have the same parity
        address = fpos(row, m)
        layout = self.options.layout
        if layout == "copy":
            return factor_copy(row), address
        if layout == "whole":
            return WORK1 + self.area, address
        return (WORK2 if ((row >> 1) ^ self.area) & 1 else WORK1), address

    def factor_writes(self, row, m):
        if self.options.layout == "copy":
            return [(WORK1, fpos(row, m)), (WORK2, fpos(row, m))]
        return [self.factor(row, m)]


def packed_order(lanes_per_wave, enabled):
    words = [(m, r) for r in range(1, 16) for m in range(2 * r)]
    if not enabled:
        return [(m, 2 * r + h) for m, r in words for h in (0, 1)]

    def pairs(entries):
        return {p for m, i in entries for p in (m >> 1, i >> 1)}

    def clashes(entries):
        seen = {}
        count = 0
        for p in sorted(pairs(entries)):
            count += seen.get(p & 3, 0)
            seen[p & 3] = seen.get(p & 3, 0) + 1
        return count

    # place the words greedily, each wave taking the word that adds the fewest clashes
    order = []
    left = list(words)
    while left:
        wave = order[len(order) - len(order) % lanes_per_wave:]
        room = lanes_per_wave - len(wave)

        def cost(word):
            m, r = word
            entries = [(m, 2 * r), (m, 2 * r + 1)]
            here = clashes(wave + entries[:room])
            spill = clashes(entries[room:]) if room < 2 else 0
            return here + spill

        best = min(left, key=cost)
        left.remove(best)
        m, r = best
        order += [(m, 2 * r), (m, 2 * r + 1)]
    return order


def nominal_cycles(spec, late=False):
    scratch = [0] * 12
    terms = spec.terms
    if late and len(terms) > LATE_WINDOW:
        first = [r for r in terms[0] if not r[2]] + [r for r in terms[0] if r[2]][:1]
        terms = [first] + terms[1:]
    return sum(resolve(t, scratch) for t in terms) + len(spec.extra)


# Programs

def r_program(ctx):
    lanes = ctx.options.lanes
    chan = ctx.chan_word

    def diag_build(jobs, index):
        terms = []
        for t in range(64):
            out = []
            for a in jobs:
                word = chan(t >> 2, t & 3, a)
                out += [(*word, False), (*word, False)]
            terms.append(out)
        return Spec(terms, need=len(jobs))

    yield Round("r_diag", list(range(ANTENNAS)), lanes, diag_build, gap_first=3, gap_next=1)

    def entry_build(jobs, index):
        terms = []
        for t in range(64):
            out = []
            for m, i in jobs:
                out += [(*chan(t >> 2, t & 3, m), False), (*chan(t >> 2, t & 3, i), False)]
            terms.append(out)
        writes = [(WORK0, 0)] * ((len(jobs) + 1) // 2)
        return Spec(terms, need=len(jobs), writes=writes)

    delay = ENTRY_EXIT["r_diag"] + 1
    for w in range(PASS_WORDS):
        tail = ENTRY_EXIT["r_diag"] if w == 0 else 0
        yield Round("r_entries", pass_jobs(w), 3, entry_build, gap_first=delay, whole=True, tail=tail)
        delay = 1
    order = packed_order(lanes, ctx.options.packing)
    yield Round("r_entries", order, lanes, entry_build, chain=True)
    yield ENTRY_EXIT["r_entries"]


def user_program(ctx, iterations):
    options = ctx.options
    lanes = options.lanes
    chan = ctx.chan_word
    u = ctx.user
    w3 = ctx.w3
    forward_turn = SHORT_FORWARD_TURN if options.short_retire else FORWARD_TURN
    back_turn = SHORT_BACK_TURN if options.short_retire else BACK_TURN
    if options.held_solve and not options.short_retire:
        forward_turn -= HELD_FORWARD_GAIN[lanes]
        back_turn -= HELD_BACK_GAIN
        if options.early_round:
            forward_turn -= EARLY_ROUND_GAIN
            back_turn -= EARLY_ROUND_GAIN

    # Q
    def q_build(jobs, index):
        terms = []
        for t in range(4):
            out = []
            for m, i in jobs:
                out += [(*chan(u, t, m), False), (*chan(u, t, i), False)]
                if t == 0:
                    address = 240 + (i >> 1) if m == i else fpos(i, m)
                    out.append((WORK0, address, True))
            terms.append(out)
        # the writer takes a pass word's two d values and the word itself, and a packed word once both entries are in
        writes = [(WORK3, w3 + i) for m, i in jobs if m == i]
        writes += [ctx.factor_writes(i, m) for m, i in jobs if i & 1 and m != i]
        return Spec(terms, need=len(jobs), writes=writes)

    delay = 0
    for w in range(PASS_WORDS):
        yield Round("q", pass_jobs(w), 3, q_build, gap_first=1 + delay, whole=True)
        delay = 0
    q_lanes = min(lanes, 4)
    yield Round("q", packed_order(q_lanes, options.packing), q_lanes, q_build, chain=True)

    # Cholesky, one round a column
    delay = ENTRY_EXIT["q"]
    last = None
    for j in range(ANTENNAS):
        terms_count = max(4, j)

        def chol_build(rows, index, j=j, terms_count=terms_count):
            first = index == 0
            terms = []
            for t in range(terms_count):
                out = []
                for lane, r in enumerate(rows):
                    pivot = first and lane == 0
                    if t < j:
                        out.append((*ctx.factor(j if pivot else r, t), False))
                        if first:
                            out.append((*ctx.factor(j, t), False))
                    if t == 0:
                        out.append((WORK3, w3 + j, True) if pivot else (*ctx.factor(r, j), True))
                terms.append(out)
            # a stall cycle for each word of L written back, and the word itself on the writer
            written = [r for r in rows if r & 1 and r > j]
            extra = [] if options.scale_slot or options.scale_stall else [[]]
            writes = []
            for r in written:
                extra.append([])
                writes.append(ctx.factor_writes(r, j))
            scale = ("loop" if first else "column") if options.scale_slot else ""

            # the scaling term of a column's first wave sits in the diagonal loop, the others follow the dispatch
            stalls = []
            if options.scale_stall and not (first and len(rows) == 1):
                stalls = [SCALE_LOOP] if first else [1]
            return Spec(terms, extra=extra, need=max(len(rows), 4), writes=writes, scale=scale,
                        post="first" if first else "column", pivot=(WORK3, w3 + j) if first else None, stalls=stalls)

        width = min(lanes, 4)
        gate = 0 if last is None else last + CHOL_TURN
        if options.row_gate and last is not None:
            # the first wave reads rows j to j + width - 1 of column j - 1, from the wave that held the last of them
            covering = min((j + width - 1) - (j - 1), ANTENNAS - j) // width
            gate = previous[min(covering, len(previous) - 1)][0] + CHOL_TURN
        result = yield Round("cholesky", list(range(j, ANTENNAS)), width, chol_build, gap_first=delay, gate=gate,
                             tail=delay, chain=True, whole_first=True)
        previous = result
        last = result[-1][0] + result[-1][2]
        delay = 0

    # forward solve, one round a row
    delay = ENTRY_EXIT["cholesky"]
    last = None
    restart = []
    groups = 2 if lanes < 4 else 1
    for i in range(ANTENNAS):
        terms_count = max(4, i)

        def forward_build(vectors, index, i=i, terms_count=terms_count):
            terms = []
            for t in range(terms_count):
                out = []
                for c in vectors:
                    if t < i:
                        held = t % 2 == 0 and t in (i - 1, i - 2)
                        if not held:
                            out.append((*chan(u, c, t), False))
                        out.append((*ctx.factor(i, t), False))
                    if t == 0:
                        out.append((*chan(u, c, i), True))
                terms.append(out)
            extra = []
            writes = []
            if index == 0:
                extra = [[] for _ in range(groups)]
                if i & 1 == 0 and i > 0:
                    extra += [[] for _ in range(G_WRITE_CLASH)]
            if i & 1:
                writes = [chan(u, c, i) for c in vectors]

            # the row's token scales it, and a second time for the lane that holds two vectors
            closing = index == groups - 1
            stalls = ([2, 6] if groups > 1 else [2]) if closing else []
            hold = options.slot_pair and index == 0 and groups > 1
            return Spec(terms, extra=extra, need=len(vectors), writes=writes, post="direct", stalls=stalls, hold=hold)

        gate = 0 if last is None else last + forward_turn
        result = yield Round("forward", list(range(VECTORS)), 3 if lanes < 4 else 4, forward_build,
                             gap_first=delay, gap_next=1, gate=gate,
                             tail=delay if i == 0 else 0, whole_first=lanes < 4)
        first_cycles = result[0][1]
        if i > 0:
            restart.append(restart_cost(first_cycles, forward_turn, 3))
        last = result[-1][0] + result[-1][2]
        delay = 2
    delay += round(FORWARD_GROWTH * sum(restart) / len(restart)) + ENTRY_EXIT["forward"]

    # alignment of G
    def align_g_build(elements, index):
        return Spec([[(*chan(u, e >> 5, e & 31), False) for e in elements]], need=len(elements),
                    writes=[chan(u, e >> 5, e & 31) for e in elements if e & 1])

    elements = list(range(VECTORS * ANTENNAS))
    yield Round("align_g", elements, lanes, align_g_build, gap_first=delay + 1, gap_next=1, tail=delay)

    # Gram matrix
    def gram_diag_build(vectors, index):
        terms = []
        for t in range(ANTENNAS):
            out = []
            for c in vectors:
                word = chan(u, c, t)
                out += [(*word, False), (*word, False)]
            terms.append(out)
        return Spec(terms, need=len(vectors))

    def gram_upper_build(entries, index):
        terms = []
        for t in range(ANTENNAS):
            out = []
            for e in entries:
                c, d = GRAM_ENTRIES[e]
                out += [(*chan(u, d, t), False), (*chan(u, c, t), False)]
            terms.append(out)
        return Spec(terms, need=len(entries), post="direct")

    yield Round("gram", list(range(VECTORS)), min(lanes, 4), gram_diag_build, gap_first=ENTRY_EXIT["align_g"] + 1,
                gap_next=1, tail=ENTRY_EXIT["align_g"])
    yield Round("gram", list(range(len(GRAM_ENTRIES))), lanes, gram_upper_build, gap_first=MEASURE_DRAIN + 1,
                gap_next=1)

    # power iteration
    def power_build(starts, index):
        return Spec([[] for _ in range(VECTORS)], need=POWER_RETIRE if index else 0, retire=index > 0,
                    post="direct", hold=index == 0)

    steps = VECTORS * (iterations + 1)
    delay = ENTRY_EXIT["gram"]
    release = 0
    for _ in range(steps):
        if lanes < 4:
            result = yield Round("power", list(range(VECTORS)), 3, power_build, gap_first=delay, gap_next=1,
                                 gate=release, slotted=False, tail=delay, whole_first=True)
            release = result[-1][0] + READY + result[-1][2] + RETIRE_WAIT + 1 + SLOT_REUSE
            delay = 2
        else:
            yield Round("power", list(range(VECTORS)), 4,
                        lambda jobs, index: Spec([[]] * VECTORS, need=POWER_RETIRE, post="direct"),
                        gap_first=delay, tail=delay)
            delay = 2
    delay += VECTORS * JUDGE
    for _ in range(GROW_WAVES):
        if options.solo:
            # the compare runs alone from its start until it has drained, and the other program may start a wave
            # in the cycle before the next compare
            yield Round("power", [0], 1, lambda jobs, index: Spec([[]], retire=False), gap_first=delay,
                        solo=GROW_WAVE - 2)
            delay = GROW_WAVE - 1
        else:
            yield Round("power", [0], 1, lambda jobs, index: Spec([[]], retire=False), gap_first=delay + GROW_WAVE - 1)
            delay = 0
    delay = ENTRY_EXIT["power"] + (GROW_WAVE - 1 if options.solo else 0)

    # steered vector
    def steer_build(rows, index):
        return Spec([[(*chan(u, t, a), False) for a in rows] for t in range(VECTORS)], need=len(rows),
                    writes=[(WORK3, w3 + W3_VS + (a >> 1)) for a in rows if a & 1])

    yield Round("steer", list(range(ANTENNAS)), lanes, steer_build, gap_first=delay + 1, gap_next=1, tail=delay)
    yield Round("steer", list(range(ANTENNAS)), lanes, steer_build, gap_first=MEASURE_DRAIN + 1, gap_next=1)

    # back solve, one round a row
    delay = ENTRY_EXIT["steer"]
    last = None
    restart = []
    for i in range(ANTENNAS - 1, -1, -1):
        real = ANTENNAS - 1 - i
        terms_count = max(4, real)

        def back_build(jobs, index, i=i, real=real, terms_count=terms_count):
            terms = []
            for t in range(terms_count):
                out = []
                if t < real:
                    m = ANTENNAS - 1 - t
                    held = m % 2 == 1 and m in (i + 1, i + 2)
                    if not held:
                        out.append((WORK3, w3 + W3_W + (m >> 1), False))
                    out.append((*ctx.factor(m, i), False))
                if t == 0:
                    out.append((WORK3, w3 + W3_VS + (i >> 1), True))
                terms.append(out)
            writes = [(WORK3, w3 + W3_W + (i >> 1))] if i & 1 == 0 else []
            return Spec(terms, extra=[[]], need=1, writes=writes, post="direct", stalls=[2])

        gate = 0 if last is None else last + back_turn
        result = yield Round("back", [i], 1, back_build, gap_first=delay, gate=gate,
                             tail=delay if last is None else 0)
        if last is not None:
            restart.append(restart_cost(result[0][1], back_turn, 2))
        last = result[-1][0] + result[-1][2]
        delay = 2
    delay += round(BACK_GROWTH * sum(restart) / len(restart)) + ENTRY_EXIT["back"]

    # alignment and power of w
    def w_build(elements, index):
        return Spec([[(WORK3, w3 + W3_W + (e >> 1), False) for e in elements]], need=len(elements),
                    writes=[(WORK3, w3 + W3_W + (e >> 1)) for e in elements if e & 1])

    def w_power_build(jobs, index):
        terms = [[(WORK3, w3 + W3_W + (t >> 1), False)] * 2 for t in range(ANTENNAS)]
        return Spec(terms, need=1, writes=[(WORK3, w3 + W3_SCRATCH)])

    yield Round("align_w", list(range(ANTENNAS)), lanes, w_build, gap_first=delay + 1, gap_next=1, tail=delay)
    yield Round("align_w", [0], 1, w_power_build, gap_first=1, slotted=False, solo=ANTENNAS + SOLO_DRAIN)

    # weight beats
    def out_build(elements, index):
        return Spec([[(WORK3, w3 + W3_W + (e >> 1), False) for e in elements]], need=len(elements), post="direct")

    yield Round("output", list(range(ANTENNAS)), lanes, out_build, gap_first=ENTRY_EXIT["align_w"] + 1, gap_next=1,
                tail=ENTRY_EXIT["align_w"])
    yield ENTRY_EXIT["output"]


# Phases in which the older user issues one short wave at a time and waits on its own
# results. While the older user is in one, the younger user may hold no more lanes than
# the older user's round leaves free.
LATENCY_PHASES = {"forward", "align_g", "gram", "power", "steer", "back", "align_w", "output"}


# Scheduler

class Program:
    def __init__(self, kind, subband, user, generator):
        self.kind = kind
        self.subband = subband
        self.user = user
        self.generator = generator
        self.round = None
        self.taken = 0
        self.waves = 0
        self.results = []
        self.ready = None
        self.wave = None
        self.phase = None
        self.phase_start = {}
        self.phase_end = {}
        self.finished = None
        self.started = None
        self.held = []
        self.held_slot = None
        self.hold_close = float("inf")
        self.solo_until = -1
        self.last_final = None

    def label(self):
        return f"R{self.subband}" if self.kind == "r" else f"U{self.subband}.{self.user}"


class Wave:
    def __init__(self, program, spec, lanes, start, gate, bound, round_, late=False):
        self.program = program
        self.spec = spec
        self.lanes = lanes
        self.start = start
        self.gate = gate
        self.bound = bound
        self.round = round_
        self.term = 0
        self.extra = 0
        self.pending = None
        self.estimate = nominal_cycles(spec, late)
        self.first = start
        self.phase = program.phase
        self.touched = None


class Scheduler:
    def __init__(self, options, served=SERVED, iterations=ITERATIONS):
        self.options = options
        self.served = served
        self.iterations = iterations
        self.lanes = options.lanes
        self.lane_holder = [None] * self.lanes
        self.slot_free = [[0, 0] for _ in range(self.lanes)]
        self.retire_last = None
        self.writer = {}
        self.writer_jobs = []
        self.writer_tail = -1
        self.last_scaled = False
        self.loop = {}
        self.idle_rule = options.second_user
        self.freeing = []
        self.cycle = 0
        self.queue = []
        self.flight = []
        self.done = []
        self.reads = {}
        self.writes = {}
        self.terms = {}
        self.span = {}
        self.shared = {}
        self.crossed = {}
        self.lane_busy = {}
        self.retire_busy = 0
        self.late = []
        self.late_words = 0
        self.scales = []
        self.scale_taken = 0
        self.scale_free = 0
        self.blocked = set()
        self.scaling = set()
        self.gate_stall = 0
        self.pair = [0, 0]
        self.next_slot = 0
        self.stall_cycles = set()
        self.pipe_free = 0
        for subband in range(options.subbands):
            self.queue.append(Program("r", subband, None, None))
            for user in range(served):
                self.queue.append(Program("user", subband, user, None))

    # admission of the next program
    def admit(self):
        limit = 2 if self.options.second_user else 1
        while self.queue:
            program = self.queue[0]
            third = program.kind == "r" and self.options.r_third and self.options.r_overlap
            if len(self.flight) > limit or len(self.flight) == limit and not third:
                return
            if not self.may_start(program):
                return
            self.queue.pop(0)
            if program.kind == "r":
                ctx = Context(self.options, program.subband, None, 0)
                program.generator = r_program(ctx)
            else:
                index = program.subband * self.served + program.user
                ctx = Context(self.options, program.subband, program.user, index % 2)
                program.generator = user_program(ctx, self.iterations)
            program.started = self.cycle
            program.ready = self.cycle
            self.flight.append(program)
            self.advance_round(program, None)

    def last_user(self):
        users = [p for p in self.flight + self.done if p.kind == "user"]
        return max(users, key=lambda p: (p.subband, p.user)) if users else None

    def q_ended(self, program):
        end = program.phase_end.get("q")
        return end is not None and end <= self.cycle

    def may_start(self, program):
        previous = self.flight + self.done
        if not previous:
            return True
        if program.kind == "r":
            last = self.last_user()
            if last is None:
                return True
            if not self.options.r_overlap:
                return not self.flight
            return self.options.r_diag_early or self.q_ended(last)
        r = [p for p in previous if p.kind == "r" and p.subband == program.subband]
        return bool(r) and r[0].finished is not None and r[0].finished <= self.cycle

    def older_of(self, program):
        index = self.flight.index(program)
        return self.flight[index - 1] if index > 0 else None

    def close_phase(self, program, end):
        if program.phase is not None and program.phase not in program.phase_end:
            program.phase_end[program.phase] = end

    def phase_allowed(self, program):
        # R's entries overwrite u_work[0], which the last user's Q reads until it ends
        if program.kind == "r" and program.round.phase == "r_entries" and self.options.r_diag_early:
            last = self.last_user()
            return last is None or last.subband == program.subband or self.q_ended(last)
        older = self.older_of(program)
        if older is None or program.kind == "r" or older.kind == "r":
            return True
        need = RELEASE[program.round.phase]
        end = older.phase_end.get(need)
        return end is not None and end <= self.cycle

    # lanes
    def slot_bound(self, lane):
        return min(self.slot_free[lane])

    def wave_bound(self, wave):
        if self.options.slot_pair:
            return 0 if wave.round.solo else self.pair[wave.slot]
        # a lane's result slots are shared, so the bound holds whenever another program is in flight
        if not (wave.round.slotted or len(self.flight) > 1):
            return 0
        return max(self.slot_bound(lane) for lane in wave.lanes)

    def free_lanes(self, program=None):
        # the lanes of a wave that ends in this cycle are free only for its own program
        def own_ending(lane):
            holder = self.lane_holder[lane]
            return lane in self.freeing and holder.program is program
        return [lane for lane in range(self.lanes) if self.lane_holder[lane] is None or own_ending(lane)]

    def hold_open(self, program):
        return program.held_slot is not None and self.cycle < program.hold_close

    # A held slot stops every other program from starting a wave that would take it, and a held wave from
    # starting beside another one
    def slot_pair_blocks(self, program, round_):
        for other in self.flight:
            if other is program or not self.hold_open(other):
                continue
            if other.held_slot == self.next_slot:
                return True
            if round_.whole_first and round_.phase in ("forward", "power") and program.waves == 0:
                return True
        return False

    def wants_solo(self, program):
        round_ = program.round
        return (round_ is not None and round_.solo and program.wave is None and program.taken == 0
                and program.ready <= self.cycle)

    # A program that runs alone waits for every other wave and an empty retire pipe, and no other wave starts
    # while it waits or runs
    def solo_blocks(self, program, round_):
        others = [p for p in self.flight if p is not program]
        if any(p.solo_until >= self.cycle for p in others):
            return True
        if round_.solo:
            return any(p.wave is not None for p in others) or self.cycle < self.pipe_free
        return any(self.wants_solo(p) for p in others)

    def older_need(self, program):
        # earliest cycle and lane count of the older program's next wave
        older = self.older_of(program)
        if older is None or older.finished is not None:
            return None
        if older.wave is not None:
            wave = older.wave
            end = max(wave.start + wave.estimate - 1, wave.gate, wave.bound)
            return end + 1, min(wave.round.width, self.lanes)
        if older.round is None:
            return None
        round_ = older.round
        width = min(round_.width, len(round_.jobs) - older.taken)
        start = older.ready
        if older.taken == 0 and round_.gate:
            spec = round_.build(round_.jobs[:width], 0)
            start = max(start, round_.gate - nominal_cycles(spec, self.options.late_initial) + 1)
        return start, width

    def try_start(self, program, chaining=False):
        round_ = program.round
        lead = 1 if self.options.ahead else 0
        if round_ is None or program.ready > self.cycle + lead or not self.phase_allowed(program):
            return
        if self.options.ahead and program.last_final == self.cycle and not chaining:
            return
        if program.phase not in program.phase_start:
            program.phase_start[program.phase] = self.cycle
        if self.options.solo and self.solo_blocks(program, round_):
            return
        if self.options.slot_pair and not round_.solo and self.slot_pair_blocks(program, round_):
            return
        free = self.free_lanes(program)
        left = len(round_.jobs) - program.taken
        width = min(round_.width, left)
        younger = self.older_of(program) is not None
        partial = younger or (self.options.partial_older and len(self.flight) > 1 and round_.phase != "power")
        whole = round_.whole or self.options.whole_first and round_.whole_first and program.waves == 0
        count = min(width, len(free))
        if count < width and (whole or not partial or count == 0):
            return
        jobs = round_.jobs[program.taken:program.taken + count]
        spec = round_.build(jobs, program.waves)
        gate = round_.gate if program.waves == 0 else 0
        free.sort(key=self.slot_bound)
        lanes = free[:count]
        bound = max(self.slot_bound(lane) for lane in lanes) if round_.slotted or len(self.flight) > 1 else 0
        if self.options.slot_pair:
            bound = 0 if round_.solo else self.pair[self.slot_for(program, spec)]
        estimate = nominal_cycles(spec, self.options.late_initial)

        # start a gated wave late, so that it does not hold its lanes through the gate
        if self.cycle < max(gate, bound) - estimate + 1 and not self.options.held_gate:
            return

        # start a gated wave only once its column, row or result slot has landed
        if self.options.gated_start and self.cycle < max(gate, bound):
            return

        if younger and self.reserved(program) > self.lanes - self.held_by(program) - count:
            return

        if younger and self.options.backfill:
            need = self.older_need(program)
            if need is not None:
                when, lanes_needed = need
                held = sum(1 for holder in self.lane_holder if holder is not None and holder.program is program)
                spare = self.lanes - held - count >= lanes_needed
                if not spare and self.cycle + estimate > when:
                    return
        if round_.phase == "r_entries":
            last = self.last_user()
            assert last is None or last.subband == program.subband or self.q_ended(last), \
                f"{program.label()} writes R while {last.label()} reads it in Q"
        wave = Wave(program, spec, lanes, self.cycle, gate, bound, round_, self.options.late_initial)
        wave.first = self.cycle + lead
        for lane in lanes:
            if lane in self.freeing:
                self.freeing.remove(lane)
            self.lane_holder[lane] = wave
        program.wave = wave
        if round_.solo:
            program.solo_until = self.cycle + round_.solo - 1
        if self.options.slot_pair:
            self.take_slot(program, wave)
        if younger:
            self.check_reserve(program)
        program.taken += count
        program.waves += 1

    # Slots are taken in turn. The partner of a held wave takes the other slot and leaves the held one next.
    def slot_for(self, program, spec):
        if program.held_slot is not None and self.hold_open(program) and not spec.hold:
            return 1 - program.held_slot
        return self.next_slot

    def take_slot(self, program, wave):
        spec = wave.spec
        wave.slot = self.slot_for(program, spec)
        if program.held_slot is not None and self.hold_open(program) and not spec.hold:
            self.next_slot = program.held_slot
            return
        if spec.retire or spec.hold:
            self.next_slot = 1 - self.next_slot
        if spec.hold:
            program.held_slot = wave.slot
            program.hold_close = float("inf")

    # A streaming phase takes the lanes of its next wave in the cycle of its last term, before the other program
    def chain(self, program, ended):
        following = program.round
        if (self.options.chained and self.options.ahead and following is not None and following.chain
                and following.phase == ended.phase and program.ready == self.cycle + 1):
            self.try_start(program, chaining=True)

    def held_by(self, program):
        return sum(1 for lane, holder in enumerate(self.lane_holder)
                   if holder is not None and holder.program is program and lane not in self.freeing)

    # lanes the younger program must leave to the older one
    def reserved(self, program):
        older = self.older_of(program)
        if not self.options.reserve or older is None or older.kind != "user" or older.phase not in LATENCY_PHASES:
            return 0
        if older.round is None:
            return 0
        return min(older.round.width, self.lanes)

    def check_reserve(self, program):
        assert self.held_by(program) <= self.lanes - self.reserved(program), \
            f"{program.label()} takes lanes kept for {self.older_of(program).label()} at cycle {self.cycle}"

    # one cycle of an issuing wave
    def step(self, wave, claims, state):
        program = wave.program
        key = (program.label(), program.phase)
        user = id(program)
        if self.cycle < wave.first:
            return False
        if wave.term < len(wave.spec.terms):
            # a scaling term at its deadline takes the lanes and restarts the term being issued
            if self.blocked.intersection(wave.lanes):
                wave.pending = None
                return False
            if wave.pending is None:
                wave.pending = list(wave.spec.terms[wave.term])
            asked = len(wave.pending)
            leaders = {}
            for source, address, _ in wave.pending:
                if source in state["written"] and state["written"][source] != user:
                    continue
                if source in claims:
                    leaders.setdefault(source, claims[source])
                else:
                    leaders.setdefault(source, address)
            first_initial = next(((s, a) for s, a, initial in wave.pending if initial), None)
            if state["bus"] is None and first_initial is not None:
                state["bus"] = first_initial
            for source, address in leaders.items():
                if source not in claims:
                    claims[source] = address
                    state["owner"][source] = program
                    self.count(self.reads, key, source)
            wave.pending = [r for r in wave.pending
                            if not (leaders.get(r[0]) == r[1] and (not r[2] or (r[0], r[1]) == state["bus"]))]
            if len(wave.pending) < asked:
                wave.touched = self.cycle

            # leave the first term's missing initial words to arrive later
            if (wave.pending and wave.term == 0 and self.options.late_initial
                    and len(wave.spec.terms) > LATE_WINDOW and all(r[2] for r in wave.pending)):
                words = list(dict.fromkeys((r[0], r[1]) for r in wave.pending))
                if self.defer_initial(words, program, key):
                    wave.pending = []
                    wave.touched = self.cycle
            if wave.pending:
                if any(state["owner"].get(r[0], program) is not program or r[0] in state["written"]
                       and state["written"][r[0]] != user for r in wave.pending):
                    self.count(self.crossed, key, None)
                return False
            final = wave.term == len(wave.spec.terms) - 1 and not wave.spec.extra
            if final and self.cycle < max(wave.gate, self.wave_bound(wave)):
                self.stall_on_gate(wave)
                return False
            wave.term += 1
            wave.pending = None
            wave.touched = self.cycle
            self.count(self.terms, key, None, len(wave.lanes))
            return final
        sources = wave.spec.extra[wave.extra]
        if any(s in claims or (s in state["written"] and state["written"][s] != user) for s in sources):
            return False
        for s in sources:
            claims[s] = "write"
            state["owner"][s] = program
            self.count(self.writes, key, s)
        final = wave.extra == len(wave.spec.extra) - 1
        if final and self.cycle < max(wave.gate, self.wave_bound(wave)):
            self.stall_on_gate(wave)
            return False
        wave.extra += 1
        return final

    def stall_on_gate(self, wave):
        self.gate_stall += len(wave.lanes)
        assert not self.options.gated_start, \
            f"{wave.program.label()} {wave.phase} wave holds its lanes on a closed gate at cycle {self.cycle}"

    # Late initial words: one word a cycle on the initial-value bus, earliest deadline first. A
    # word is accepted only if it and those already waiting still meet their deadlines in
    # the cycles that the writer leaves free on their macros.
    def defer_initial(self, words, program, key):
        deadline = self.cycle + LATE_WINDOW
        waiting = [(w["deadline"], w["source"], w["address"]) for w in self.late]
        waiting += [(deadline, source, address) for source, address in words]
        cycle = self.cycle
        while waiting:
            cycle += 1
            taken = list(self.writer.get(cycle, ([],))[0])
            if cycle in self.loop:
                taken.append(self.loop[cycle][0])
            open_words = [w for w in waiting if w[1] not in taken]
            if open_words:
                waiting.remove(min(open_words))
            if any(d <= cycle for d, _, _ in waiting):
                return False
        for source, address in words:
            self.late.append({"source": source, "address": address, "deadline": deadline,
                              "program": program, "key": key})
        return True

    def serve_late(self, claims, state):
        open_words = [w for w in self.late if w["source"] not in state["written"] and w["source"] not in claims]
        if open_words:
            word = min(open_words, key=lambda w: (w["deadline"], w["source"], w["address"]))
            source, address = word["source"], word["address"]
            claims[source] = address
            state["owner"][source] = word["program"]
            state["bus"] = (source, address)
            self.count(self.reads, word["key"], source)
            served = [w for w in self.late if (w["source"], w["address"]) == (source, address)]
            self.late_words += len(served)
            self.late = [w for w in self.late if w not in served]
        assert all(w["deadline"] > self.cycle for w in self.late), "initial word missed its accumulate stage"

    # Scaling terms: one at its deadline takes its lanes before any wave issues, the others
    # take a cycle in which none of their lanes captures a term's operands
    def scale_at_deadline(self):
        self.blocked = set()
        self.scaling = set()
        for scale in sorted(self.scales, key=lambda x: x["kind"] != "loop"):
            if scale["deadline"] != self.cycle:
                continue
            if self.scaling.intersection(scale["lanes"]):
                raise AssertionError("two scaling terms meet on one lane at their deadlines")
            self.issue_scale(scale)
            self.blocked.update(scale["lanes"])
            self.scale_taken += 1

    # The loop's scaling term keeps its cycle, so a column's scaling term whose deadline meets
    # it on a lane moves its deadline earlier, or one cycle later when it has no earlier cycle
    def clear_deadlines(self, new):
        loops = [x for x in self.scales if x["kind"] == "loop"]
        for scale in self.scales:
            if scale["kind"] == "loop" or not (scale is new or new["kind"] == "loop"):
                continue

            def meets(cycle):
                return any(x["deadline"] == cycle and set(x["lanes"]) & set(scale["lanes"]) for x in loops)

            if meets(scale["deadline"]):
                earlier = [c for c in range(max(scale["earliest"], self.cycle + 1), scale["deadline"]) if not meets(c)]
                scale["deadline"] = earlier[-1] if earlier else scale["deadline"] + 1

    def lane_capture_free(self, lane):
        if lane in self.scaling:
            return False
        wave = self.lane_holder[lane]
        if wave is None:
            return True
        if wave.touched == self.cycle:
            return False
        if wave.term >= len(wave.spec.terms) or wave.pending is None:
            return True
        return len(wave.pending) in (0, len(wave.spec.terms[wave.term]))

    def scale_in_free_cycles(self):
        for scale in sorted(self.scales, key=lambda x: x["deadline"]):
            if scale["earliest"] > self.cycle:
                continue
            if all(self.lane_capture_free(lane) for lane in scale["lanes"]):
                self.issue_scale(scale)
                self.scale_free += 1

    def issue_scale(self, scale):
        self.scales.remove(scale)
        self.scaling.update(scale["lanes"])
        idle = sum(1 for lane in scale["lanes"] if self.lane_holder[lane] is None)
        self.count(self.lane_busy, scale["key"], None, idle)

    def count(self, table, key, source, amount=1):
        entry = table.setdefault(key, {})
        entry[source] = entry.get(source, 0) + amount

    def finish(self, wave):
        program = wave.program
        final = self.cycle
        self.freeing += wave.lanes
        dispatch = final
        pair = self.options.slot_pair
        if (wave.spec.retire or wave.spec.hold) and not pair:
            for lane in wave.lanes:
                assert self.slot_bound(lane) <= final, \
                    f"{program.label()} {program.phase} wave ends on lane {lane} with both result slots held"
        if wave.spec.hold and pair:
            self.pair[wave.slot] = float("inf")
        elif wave.spec.hold:
            for lane in wave.lanes:
                slots = self.slot_free[lane]
                slot = slots.index(min(slots))
                slots[slot] = float("inf")
                program.held.append((lane, slot))
        if wave.spec.retire:
            ready = final + READY
            dispatch = ready if self.retire_last is None else max(ready, self.retire_last + wave.spec.need)
            dispatch = self.writer_allows(dispatch, wave.spec.post)
            self.retire_last = dispatch
            self.retire_busy += wave.spec.need
            if pair and not wave.spec.hold:
                self.pair[wave.slot] = dispatch + SLOT_REUSE
                if program.held_slot is not None and program.hold_close == float("inf"):
                    # a solve row rounds the held slot as it starts, a power step after its wait
                    release = dispatch + (1 if program.phase == "forward" else RETIRE_WAIT + 1)
                    self.pair[program.held_slot] = release + SLOT_REUSE
                    program.hold_close = release + 1
            elif not pair:
                for lane in wave.lanes:
                    slots = self.slot_free[lane]
                    slots[slots.index(min(slots))] = dispatch + SLOT_REUSE
                for lane, slot in program.held:
                    self.slot_free[lane][slot] = dispatch + RETIRE_WAIT + 1 + SLOT_REUSE
                program.held = []
            if self.options.scale_stall:
                self.stall_cycles.update(dispatch + offset for offset in wave.spec.stalls)
            if wave.spec.pivot is not None:
                self.open_loop(dispatch, wave.spec.pivot[0], program)
            if wave.spec.scale:
                loop = wave.spec.scale == "loop"
                lanes = wave.lanes[1:] if loop else list(wave.lanes)
                earliest = dispatch + (SCALE_LOOP if loop else 1)
                if lanes:
                    scale = {"lanes": lanes, "earliest": earliest, "kind": wave.spec.scale,
                             "deadline": earliest if loop else earliest + SCALE_SLACK,
                             "key": (program.label(), program.phase)}
                    self.scales.append(scale)
                    self.clear_deadlines(scale)
            delay = {"cholesky": CHOL_WRITE_DELAY, "forward": FORWARD_WRITE_DELAY,
                     "back": BACK_WRITE_DELAY}.get(program.phase, WRITE_DELAY)
            self.queue_writes(wave.spec, dispatch, dispatch + delay, program)
            self.pipe_free = max(self.pipe_free, dispatch + wave.spec.need, self.writer_tail + 1)
        program.wave = None
        program.results.append((final, wave.estimate, dispatch - final - READY if wave.spec.retire else 0))
        round_ = program.round
        if program.taken < len(round_.jobs):
            program.ready = final + 1 + round_.gap_next
        else:
            program.ready = final + 1
            results = program.results
            program.round = None
            self.advance_round(program, results)
        program.last_final = final

    # Writer jobs leave in order, one word a cycle, each from a fixed offset after its
    # dispatch. A job is queued from its dispatch until its last write. The wait of the
    # solves and the pivot for an idle writer is part of their calibrated turnarounds with
    # one user, so it is added only with a second user in flight.
    def writer_allows(self, dispatch, post):
        while True:
            queued = [last for start, last in self.writer_jobs if start < dispatch and last > dispatch]
            idle = not queued
            if post in ("first", "direct") and self.idle_rule:
                allowed = idle
            else:
                allowed = len(queued) < WRITER_DEPTH and (idle or self.last_scaled == (post == "column"))
            if allowed:
                return dispatch
            dispatch = min(queued)

    def queue_writes(self, spec, dispatch, earliest, program):
        if not spec.writes:
            return
        at = max(earliest, self.writer_tail + 1)
        for word in spec.writes:
            sources = [source for source, _ in word] if isinstance(word, list) else [word[0]]
            self.writer[at] = (sources, id(program), (program.label(), program.phase))
            at += 1
        self.writer_tail = at - 1
        self.writer_jobs = [job for job in self.writer_jobs if job[1] >= dispatch] + [(dispatch, at - 1)]
        self.last_scaled = spec.post in ("first", "column")

    # The diagonal loop writes the pivot in the cycle after its dispatch and reads it back
    # in the next. Both take u_work[3] ahead of every wave and late word, because the loop
    # has no slack.
    def open_loop(self, dispatch, source, program):
        key = (program.label(), program.phase)
        for cycle, kind in ((dispatch + 1, "write"), (dispatch + 2, "read")):
            assert cycle not in self.loop, f"{program.label()} diagonal loop meets another at cycle {cycle}"
            self.loop[cycle] = (source, kind, key)

    def claim_loop(self, claims, state):
        entry = self.loop.pop(self.cycle, None)
        if entry is None:
            return
        source, kind, key = entry
        assert source not in claims and source not in state["written"], \
            f"{key[0]} diagonal loop {kind} of u_work[3] delayed at cycle {self.cycle}"
        claims[source] = "loop"
        self.count(self.writes if kind == "write" else self.reads, key, source)

    def advance_round(self, program, results):
        try:
            item = program.generator.send(results)
        except StopIteration:
            item = None
        if item is None or isinstance(item, int):
            end = program.ready + (item or 0)
            self.close_phase(program, end)
            program.finished = end
            return
        if item.phase != program.phase:
            self.close_phase(program, program.ready + item.tail)
            program.phase = item.phase
        program.round = item
        program.taken = 0
        program.waves = 0
        program.results = []
        program.ready += item.gap_first

    def run(self, limit=2_000_000):
        self.admit()
        while (self.queue or self.flight or self.late or self.scales or self.loop) and self.cycle < limit:
            claims = {}
            state = {"bus": None, "written": {}, "owner": {}}
            entry = self.writer.pop(self.cycle, None)
            if entry is not None:
                sources, owner, key = entry
                for source in sources:
                    state["written"][source] = owner
                    self.count(self.writes, key, source)
            self.claim_loop(claims, state)
            self.serve_late(claims, state)
            self.scale_at_deadline()
            if self.cycle in self.stall_cycles:
                self.stall_cycles.discard(self.cycle)
                self.blocked = set(range(self.lanes))
            for program in list(self.flight):
                if program.wave is None and program.round is not None:
                    self.try_start(program)
                if program.wave is not None:
                    if self.step(program.wave, claims, state):
                        ended = program.wave
                        self.finish(ended)
                        self.chain(program, ended)
            self.scale_in_free_cycles()
            busy = set()
            for wave in {h for h in self.lane_holder if h is not None}:
                key = (wave.program.label(), wave.phase)
                self.count(self.lane_busy, key, None, len(wave.lanes))
                busy.add(wave.program)
            for program in self.flight:
                if program.phase is None or program.finished is not None:
                    continue
                key = (program.label(), program.phase)
                self.count(self.span, key, None)
                if any(other is not program for other in busy):
                    self.count(self.shared, key, None)
            for lane in self.freeing:
                self.lane_holder[lane] = None
            self.freeing = []
            self.cycle += 1
            for program in list(self.flight):
                if program.finished is not None and program.finished <= self.cycle:
                    self.flight.remove(program)
                    self.done.append(program)
            self.admit()
        return self


# Issue rules of the RTL's two program contexts
CONTEXT_RULES = ("ahead", "chained", "whole_first", "slot_pair", "solo", "scale_stall", "held_gate")


# The built two-user schedule: split factor areas, packed order of R and Q, solve rows from holding registers with
# early rounding, the row gate of the Cholesky waves, and the RTL's two program contexts with R in one of them
BUILT_TWO = Options(3, packing=True, short_retire=False, layout="split", late_initial=False, scale_slot=False,
                    r_third=False, held_solve=True, row_gate=True, early_round=True,
                    **{name: True for name in CONTEXT_RULES})


def two_user_schedule(options, served=SERVED, iterations=ITERATIONS):
    return Scheduler(options, served, iterations).run()


def subband_ends(scheduler):
    ends = {}
    for p in scheduler.done:
        if p.kind == "user":
            ends[p.subband] = max(ends.get(p.subband, 0), p.finished)
    return [ends[s] for s in sorted(ends)]


# The schedule can repeat over two subbands rather than one, because the channel set
# alternates, so figures are taken over the two subbands before the last one. The last
# subband has no next R beside its last users.
PERIOD = 2


def measured_subbands(options):
    return list(range(options.subbands - 1 - PERIOD, options.subbands - 1))


def steady_cycles(scheduler):
    ends = subband_ends(scheduler)
    return (ends[-2] - ends[-2 - PERIOD]) / (PERIOD * scheduler.served)


# The last subband has no next R beside its last users, and with a second user in flight its window also leaves out
# its own R when the user before it ends only after that R
def last_subband_cycles(scheduler):
    ends = subband_ends(scheduler)
    return (ends[-1] - ends[-2]) / scheduler.served


# The workload run takes the mean interval between subband ends, leaving out the first (pipeline fill) and the last
def workload_cycles(scheduler):
    ends = subband_ends(scheduler)
    return (ends[-2] - ends[1]) / ((len(ends) - 3) * scheduler.served)


def phase_spans(scheduler, subbands):
    # mean span of each phase of the subbands' users, and the R phases over the served users
    spans = {}
    share = 1 / (scheduler.served * len(subbands))
    for p in scheduler.done:
        if p.subband not in subbands:
            continue
        names = SUBBAND_PHASES if p.kind == "r" else USER_PHASES
        start = p.started
        for name in names:
            end = p.phase_end[name]
            spans[name] = spans.get(name, 0) + (end - start) * share
            start = end
    return spans


def two_user_table(options, served=SERVED, iterations=ITERATIONS):
    scheduler = two_user_schedule(options, served, iterations)
    subbands = measured_subbands(options)
    spans = phase_spans(scheduler, subbands)
    users = served * len(subbands)
    subband_phases, user_phases = schedule(options.lanes, served, iterations)
    one = {p.name: p for p in subband_phases + user_phases}

    # sum a counter over the programs of the measured subbands
    def total(table, name):
        out = {}
        for (label, phase), entry in table.items():
            if phase != name or int(label[1:].split(".")[0]) not in subbands:
                continue
            for source, n in entry.items():
                out[source] = out.get(source, 0) + n
        return out

    rows = []
    for name in SUBBAND_PHASES + USER_PHASES:
        share = 1 / served if name in SUBBAND_PHASES else 1
        reads = total(scheduler.reads, name)
        writes = total(scheduler.writes, name)
        span = spans[name]
        in_flight = total(scheduler.span, name).get(None, 0)
        rows.append({
            "phase": TITLES[name],
            "name": name,
            "macs": one[name].macs * share,
            "lane_terms": total(scheduler.terms, name).get(None, 0) / users,
            "lane_cycles": total(scheduler.lane_busy, name).get(None, 0) / users,
            "span": span,
            "overlap": total(scheduler.shared, name).get(None, 0) / in_flight if in_flight else 0,
            "crossed": total(scheduler.crossed, name).get(None, 0) / users,
            "reads": [reads.get(m, 0) / users / span for m in range(12)],
            "writes": [writes.get(m, 0) / users / span for m in range(12)],
        })
    return scheduler, rows


def users_all(scheduler):
    return scheduler.served * scheduler.options.subbands


def print_two_user_table(options, served, iterations, bandwidth):
    scheduler, rows = two_user_table(options, served, iterations)
    lanes = options.lanes
    cycles = steady_cycles(scheduler)
    print(f"LANES {lanes}, two users in flight: {options.second_user}, R beside the last user: {options.r_overlap}, "
          f"packed order: {options.packing}, short solve retire: {options.short_retire}, factor layout: {options.layout}, "
          f"late initial values: {options.late_initial}, scaling in free cycles: {options.scale_slot}, "
          f"lanes kept for the older user: {options.reserve}, gated start: {options.gated_start}, "
          f"RTL contexts: {all(getattr(options, name) for name in CONTEXT_RULES)}")
    print(f"  {'phase':34s} {'MACs':>7s} {'held':>7s} {'span':>8s} {'use':>5s} {'shared':>6s} {'crossed':>7s}")
    for row in rows:
        use = row["macs"] / row["lane_cycles"] if row["lane_cycles"] else 0
        print(f"  {row['phase']:34s} {row['macs']:7.0f} {row['lane_cycles']:7.0f} {row['span']:8.1f} {use:5.2f} "
              f"{row['overlap']:6.2f} {row['crossed']:7.1f}")
        if bandwidth:
            busy = [f"{name} r{r:.2f} w{w:.2f}" for name, r, w in zip(MEMORIES, row["reads"], row["writes"]) if r or w]
            print("      " + ", ".join(busy))
    macs = sum(row["macs"] for row in rows)
    held = sum(row["lane_cycles"] for row in rows)
    crossed = sum(row["crossed"] for row in rows)
    print(f"  {'per user-subband':34s} {macs:7.0f} {held:7.0f} {cycles:8.1f} {macs / (lanes * cycles):5.2f} "
          f"{held / (lanes * cycles):6.2f} {crossed:7.1f}")
    if options.subbands >= 4:
        print(f"  steady state, as the workload run measures it over {options.subbands} subbands: "
              f"{workload_cycles(scheduler):.1f}")
    print(f"  last subband, with no next R beside it: {last_subband_cycles(scheduler):.1f}")
    print(f"  retire engine busy {scheduler.retire_busy / scheduler.cycle:.2f} of the cycles")
    print(f"  lane-cycles held by last terms waiting on their gates: {scheduler.gate_stall / users_all(scheduler):.0f} a user")
    users = scheduler.served * scheduler.options.subbands
    if options.late_initial:
        print(f"  initial words captured late: {scheduler.late_words / users:.1f} a user")
    if options.scale_slot:
        print(f"  factor scaling terms a user: {scheduler.scale_free / users:.1f} in free lane cycles, "
              f"{scheduler.scale_taken / users:.1f} taking their lanes")


def main():
    parser = argparse.ArgumentParser(description="cycles per user-subband of the sequencer")
    parser.add_argument("--lanes", type=int, nargs="*", default=list(LANE_COUNTS))
    parser.add_argument("--served", type=int, default=SERVED)
    parser.add_argument("--iterations", type=int, default=ITERATIONS)
    parser.add_argument("--bandwidth", action="store_true")
    parser.add_argument("--subbands", type=int, default=4, help="subbands of the list-scheduled run")
    parser.add_argument("--two-users", action="store_true", help="list-scheduled table with a second user in flight")
    parser.add_argument("--one-user", action="store_true", help="list scheduler with the second user disabled")
    parser.add_argument("--no-r-overlap", action="store_true")
    parser.add_argument("--no-packing", action="store_true")
    parser.add_argument("--long-retire", action="store_true")
    parser.add_argument("--no-late-initial", action="store_true")
    parser.add_argument("--no-scale-slot", action="store_true")
    parser.add_argument("--packing", action="store_true", help="packed order of R and Q with --one-user")
    parser.add_argument("--early-round", action="store_true",
                        help="with --held-solve, round a solve row before its bit length is known, as the RTL")
    parser.add_argument("--row-gate", action="store_true",
                        help="a Cholesky column waits only for the rows it reads of the column before, as the RTL")
    parser.add_argument("--held-solve", action="store_true",
                        help="solve rows from holding registers, as the RTL, with the long retire")
    parser.add_argument("--r-after-two", action="store_true")
    parser.add_argument("--r-diag-early", action="store_true", help="next R's diagonal beside the last user's Q")
    parser.add_argument("--backfill", action="store_true")
    parser.add_argument("--reserve", action="store_true", help="keep lanes for the older user's latency-bound phases")
    parser.add_argument("--gated-start", action="store_true", help="start a gated wave only once its gates are open")
    parser.add_argument("--contexts", action="store_true",
                        help="the issue rules of the RTL's two program contexts, with R in one of them")
    parser.add_argument("--without", nargs="*", default=[], choices=CONTEXT_RULES,
                        help="with --contexts, rules to leave out")
    parser.add_argument("--layout", choices=["split", "whole", "copy"],
                        help="factor layout: split by default with two users, copy with one")
    args = parser.parse_args()
    if args.two_users or args.one_user:
        for lanes in args.lanes:
            if args.one_user:
                options = Options(lanes, second_user=False, r_overlap=False, packing=args.packing, short_retire=False,
                                  layout=args.layout or "copy", late_initial=False, scale_slot=False,
                                  held_solve=args.held_solve, row_gate=args.row_gate,
                                  early_round=args.early_round, subbands=args.subbands)
            else:
                rules = {name: name not in args.without for name in CONTEXT_RULES} if args.contexts else {}
                options = Options(lanes, r_overlap=not args.no_r_overlap, packing=not args.no_packing,
                                  short_retire=not args.long_retire, layout=args.layout or "split", backfill=args.backfill,
                                  r_third=not (args.r_after_two or args.contexts), late_initial=not args.no_late_initial,
                                  scale_slot=not args.no_scale_slot, r_diag_early=args.r_diag_early,
                                  reserve=args.reserve, gated_start=args.gated_start,
                                  held_solve=args.held_solve, row_gate=args.row_gate, early_round=args.early_round,
                                  subbands=args.subbands, **rules)
            print_two_user_table(options, args.served, args.iterations, args.bandwidth)
        return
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
