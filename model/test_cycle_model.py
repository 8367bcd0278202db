# Cycle model against the RTL

import dataclasses

import pytest

import cycle_model as model

# Steady-state cycles per user-subband from the testbench's workload run on the RTL of
# release 1.0, whose schedule the phase model describes, with LANES set to 3, 4 and 5
MEASURED = {3: 9882, 4: 7342, 5: 7255}
TOLERANCE = 0.01


@pytest.mark.parametrize("lanes", model.LANE_COUNTS)
def test_cycles_per_user_subband(lanes):
    cycles = model.cycles_per_user_subband(lanes)
    error = cycles / MEASURED[lanes] - 1
    print(f"LANES {lanes}: model {cycles:.1f}, workload run {MEASURED[lanes]}, {100 * error:+.2f}%")
    assert abs(error) <= TOLERANCE


def test_work_matches_algorithm():
    # complex MACs of one user and of one subband, counted from the algorithm: Q, the factor, the forward
    # solve, the alignment of G, the Gram matrix, nine steps of four starts, v twice, the back solve, the
    # alignment and power of w, and the output scaling
    factor = sum(j * (32 - j) for j in range(32))
    user = 4 * 528 + factor + 4 * 496 + 128 + 14 * 32 + 36 * 16 + 2 * 128 + 496 + 2 * 32 + 32
    subband = 64 * 32 + 64 * 528
    for lanes in model.LANE_COUNTS:
        rows = model.work_table(lanes)
        total = sum(row["macs"] for row in rows)
        print(f"LANES {lanes}: {total:.0f} MACs per user-subband")
        assert total == pytest.approx(user + subband / model.SERVED)


def test_ports_within_one_access():
    for lanes in model.LANE_COUNTS:
        for row in model.work_table(lanes):
            for memory, reads, writes in zip(model.MEMORIES, row["reads"], row["writes"]):
                assert reads + writes <= 1, f"LANES {lanes}, {row['phase']}, {memory}"


# List scheduler with a second user in flight

ONE_USER = model.Options(3, second_user=False, r_overlap=False, packing=False, short_retire=False, layout="copy",
                         late_initial=False, scale_slot=False)
PHASE_TOLERANCE = 0.02

# Figure the list scheduler reaches with every idea in, late capture of initial values
# and the factor's scaling term in free lane cycles included, with the writer queue of
# three jobs and the result slots shared by both users; it misses the 7,000 goal
TWO_USERS = 7852


def test_list_scheduler_matches_phase_model():
    scheduler = model.two_user_schedule(ONE_USER)
    spans = model.phase_spans(scheduler, model.measured_subbands(ONE_USER))
    subband, user = model.schedule(3)
    for phase in subband + user:
        expected = phase.cycles / model.SERVED if phase.per_subband else phase.cycles
        error = spans[phase.name] / expected - 1
        print(f"{phase.name}: phase model {expected:.1f}, list scheduler {spans[phase.name]:.1f}, {100 * error:+.2f}%")
        assert abs(error) <= PHASE_TOLERANCE
    cycles = model.steady_cycles(scheduler)
    error = cycles / model.cycles_per_user_subband(3) - 1
    print(f"total: list scheduler {cycles:.1f}, {100 * error:+.2f}%")
    assert abs(error) <= PHASE_TOLERANCE


def test_two_users_figure():
    _, one = model.two_user_table(ONE_USER)
    scheduler, two = model.two_user_table(model.Options(3))
    cycles = model.steady_cycles(scheduler)
    print(f"LANES 3, two users in flight: {cycles:.1f} cycles per user-subband, {3 * cycles:.0f} lane-cycles")
    for a, b in zip(one, two):
        assert a["lane_terms"] == pytest.approx(b["lane_terms"]), a["phase"]
    assert cycles == pytest.approx(TWO_USERS, rel=TOLERANCE)


# Lanes kept for the older user and gated starts, each alone and both, on the base
# two-user schedule and with every idea in
BASE = dict(r_overlap=False, packing=False, short_retire=False, late_initial=False, scale_slot=False)
LANE_RULES = [
    ({}, {}, 7852),
    ({}, dict(reserve=True), 8724),
    ({}, dict(gated_start=True), 8788),
    ({}, dict(reserve=True, gated_start=True), 9880),
    (BASE, {}, 8348),
    (BASE, dict(reserve=True), 9351),
    (BASE, dict(gated_start=True), 9555),
    (BASE, dict(reserve=True, gated_start=True), 10981),
]


@pytest.mark.parametrize("ideas, rules, expected", LANE_RULES)
def test_lane_rules(ideas, rules, expected):
    scheduler, rows = model.two_user_table(model.Options(3, **ideas, **rules))
    cycles = model.steady_cycles(scheduler)
    held = sum(row["lane_cycles"] for row in rows)
    print(f"{ideas or 'every idea'} {rules}: {cycles:.1f} cycles, {held:.0f} lane-cycles held, "
          f"{held / (3 * cycles):.2f} of the lanes")
    if rules.get("gated_start"):
        assert scheduler.gate_stall == 0
    assert cycles == pytest.approx(expected, rel=TOLERANCE)


# The built one-user schedule: split factor areas, packed order of R and Q, solve rows
# from holding registers with early rounding, and the row gate of the Cholesky waves.
# The workload run gives 9,290 cycles per user-subband at LANES 3.
BUILT = model.Options(3, second_user=False, r_overlap=False, packing=True, short_retire=False, layout="split",
                      late_initial=False, scale_slot=False, held_solve=True, row_gate=True, early_round=True)
BUILT_MEASURED = 9290


def test_built_schedule():
    cycles = model.steady_cycles(model.two_user_schedule(BUILT))
    error = cycles / BUILT_MEASURED - 1
    print(f"LANES 3, built schedule: model {cycles:.1f}, workload run {BUILT_MEASURED}, {100 * error:+.2f}%")
    assert abs(error) <= TOLERANCE


# The built two-user schedule: the one-user changes above with the RTL's two program contexts, R in one of
# them, the solve retire through holding registers, no late capture of initial values and the scaling term in
# its wave. The workload run streams the six subbands of the case workload_long and takes the mean interval
# between subband completions from the end of subband 1 to the end of subband 4, leaving out the pipeline fill
# and the last subband, which has no next R beside it (160,362 to 377,636 over 3 x 8 users).
BUILT_TWO = dataclasses.replace(model.BUILT_TWO, subbands=6)
BUILT_TWO_MEASURED = 9053


def test_built_two_users():
    scheduler = model.two_user_schedule(BUILT_TWO)
    cycles = model.workload_cycles(scheduler)
    error = cycles / BUILT_TWO_MEASURED - 1
    print(f"LANES 3, built two-user schedule: model {cycles:.1f}, workload run {BUILT_TWO_MEASURED}, "
          f"{100 * error:+.2f}%; last subband {model.last_subband_cycles(scheduler):.1f}")
    assert abs(error) <= TOLERANCE
