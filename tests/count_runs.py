# Counter event runs in the four-state simulator

import argparse
import json
import sys
from pathlib import Path

from run_bench import run

ROOT = Path(__file__).resolve().parents[1]
TOP = "count_events_tb"
BENCH = ["tb/fakeram_256x64.sv", "tb/dottyback_tb_pkg.sv", "tb/count_events_tb.sv"]

# Discards of one beat, the short count across its top, and a clear swept across each kind of event
RUNS = [
    "+test=cut_open",
    "+test=short_saturate",
    "+test=clear_short",
    "+test=clear_subband",
    "+test=clear_zero",
    "+test=clear_pivot",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, help="take the design's files from this folder, a copy of rtl/")
    args = parser.parse_args()

    # List the design's files, from rtl/ or from the copy
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    sources = [ROOT / name for name in design["files"]]
    if args.rtl:
        sources = [args.rtl.resolve() / Path(name).name for name in design["files"]]
        print(f"counter runs: design files from {args.rtl}", flush=True)
    missing = [str(name) for name in sources if not name.is_file()]
    if missing:
        sys.exit(f"counter runs: ERROR {len(missing)} design files missing, first {missing[0]}")
    args.out.mkdir(parents=True, exist_ok=True)
    listing = args.out / "files.f"
    listing.write_text("\n".join([*map(str, sources), *(str(ROOT / name) for name in BENCH)]) + "\n")

    # Run each test and count the misses
    misses = 0
    for plusargs in RUNS:
        passed, seconds, last = run(args.simulator, listing, TOP, plusargs, period_ns)
        print(f"{'pass' if passed else 'FAIL'}  {TOP} {plusargs} ({seconds:.1f} s): {last}", flush=True)
        misses += not passed
    print(f"counter runs: {len(RUNS) - misses} of {len(RUNS)} passed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
