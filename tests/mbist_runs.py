# MBIST hold and status runs in the four-state simulator

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402
from run_bench import run  # noqa: E402

PACKAGE = "tb/dottyback_tb_pkg.sv"
MEMORY = "tb/fakeram_256x64.sv"

# MBIST_RUN left while the hold waits for a stalled weight packet: served users, beats taken before wgt_tready
# falls, clk cycles from the load to the leave, and the way the TAP leaves the instruction
LEAVE_RUNS = [
    (2, 2, 500, "idcode"),
    (3, 5, 1500, "idcode"),
    (4, 8, 2500, "idcode"),
    (2, 8, 1500, "trst"),
    (3, 2, 2500, "trst"),
    (4, 5, 500, "trst"),
    (2, 5, 2500, "tms"),
    (3, 8, 500, "tms"),
    (4, 3, 1000, "tms"),
    (3, 6, 800, "return"),
]

# rst_n falling near the status capture, in ns from the TCK edge that enters Capture-DR, with u_work[1] failing
STATUS_OFFSETS = "-40,-30,-20,-15,-10,-5,0,2,5,8,12,16,19,25"
STATUS_RUNS = [
    f"+sram_fault=u_work[1] +expected=1200 +offsets={STATUS_OFFSETS}",
    f"+sram_fault=u_chan_buf[6] +expected=1040 +offsets={STATUS_OFFSETS}",
    "+expected=1000 +offsets=2,10",
]


# Write two subbands of a model case with ITERATIONS 1
def write_case(folder, served):
    source = gen_cases.Source(940 + served)
    channels = [gen_cases.users(source, served, neighbors) for neighbors in (3, 6)]
    settings = gen_cases.config(served, iterations=1)
    files, _ = gen_cases.render(channels, settings)
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (folder / name).write_text(text)
    print(f"mbist-runs: case of {served} served users, ITERATIONS 1, in {folder}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, help="take the design's files from this folder, a copy of rtl/")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    sources = [ROOT / name for name in design["files"]]
    if args.rtl:
        sources = [args.rtl.resolve() / Path(name).name for name in design["files"]]
        missing = [name for name in sources if not name.is_file()]
        if missing:
            sys.exit(f"mbist-runs: ERROR {len(missing)} design files missing from {args.rtl}, first {missing[0]}")
        print(f"mbist-runs: design files from {args.rtl}", flush=True)
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # List the files of each bench
    listings = {}
    for top in ("mbist_leave_tb", "mbist_status_tb"):
        listings[top] = args.out / f"{top}.f"
        names = [*sources, ROOT / MEMORY, ROOT / PACKAGE, ROOT / "tb" / f"{top}.sv"]
        listings[top].write_text("\n".join(str(name) for name in names) + "\n")

    # Write the cases
    for served in sorted({run_case[0] for run_case in LEAVE_RUNS}):
        write_case(args.out / "cases" / f"served{served}", served)

    # Run every entry
    misses = 0
    total = 0
    for served, stall_beat, delay, leave in LEAVE_RUNS:
        plusargs = (f"+case_dir={args.out / 'cases' / f'served{served}'} +stall_beat={stall_beat} "
                    f"+leave_delay={delay} +leave={leave}")
        passed, seconds, last = run(args.simulator, listings["mbist_leave_tb"], "mbist_leave_tb", plusargs, period_ns)
        print(f"{'pass' if passed else 'FAIL'}  mbist_leave_tb SERVED {served} stall after {stall_beat} beats, "
              f"leave by {leave} after {delay} cycles ({seconds:.1f} s): {last}", flush=True)
        misses += not passed
        total += 1
    for plusargs in STATUS_RUNS:
        passed, seconds, last = run(args.simulator, listings["mbist_status_tb"], "mbist_status_tb", plusargs, period_ns)
        print(f"{'pass' if passed else 'FAIL'}  mbist_status_tb {plusargs} ({seconds:.1f} s): {last}", flush=True)
        misses += not passed
        total += 1

    print(f"mbist-runs: {total - misses} of {total} passed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
