# Cycle model against the RTL

import pytest

import cycle_model as model

# Steady-state cycles per user-subband from the testbench's workload run, with
# LANES set to 3, 4 and 5 in the top and nothing else changed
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
