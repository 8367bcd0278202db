# Lane count runs in the four-state simulator

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
import gatelib  # noqa: E402

TOP = "lanes_tb"
BENCH = ["tb/fakeram_256x64.sv", "tb/dottyback_tb_pkg.sv", "tb/lanes_tb.sv"]
TESTS = ["gauss", "crosspol", "overlap"]
CASES = ["tests/cases/lanes_gauss", "tests/cases/lanes_crosspol", "tests/cases/lanes_overlap"]


def run(simulator, listing, test, period_ns, log, timeout):
    command = shlex.split(simulator) + ["-f", str(listing), "--top", TOP, f"+test={test}", f"+period_ns={period_ns}"]
    begin = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                preexec_fn=gatelib.four_processors)
    except subprocess.TimeoutExpired:
        return False, time.time() - begin, f"ERROR: no end within {timeout} s"
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or line.lstrip().startswith("ERROR")]
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not failed
    summary = [line.split("  ", 1)[-1].strip() for line in lines if "packets right" in line]
    last = (failed or summary or lines[-1:] or [result.stderr.strip()[-200:]])[0]
    return passed, time.time() - begin, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lanes", default="3,4,5", help="lane counts to build, from 3 to 5")
    parser.add_argument("--rtl", type=Path, help="take the design's files from this folder, a copy of rtl/")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    args = parser.parse_args()

    # Read the design's files and clock from the design description
    design = json.loads((ROOT / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    sources = [str(ROOT / name) for name in design["files"]]
    if args.rtl:
        sources = [str(args.rtl.resolve() / Path(name).name) for name in design["files"]]
        print(f"lane runs: design files from {args.rtl}", flush=True)
    missing = [name for name in [*sources, *BENCH, *CASES] if not (ROOT / name).exists()]
    if missing:
        sys.exit(f"lane runs: ERROR {len(missing)} files missing, first {missing[0]}")
    lanes = [int(word) for word in args.lanes.split(",")]
    if not lanes or any(count not in (3, 4, 5) for count in lanes):
        sys.exit(f"lane runs: ERROR lane counts {args.lanes} outside 3 to 5")

    # Write one file list for each lane count, which sets the testbench's LANES
    args.out.mkdir(parents=True, exist_ok=True)
    runs = []
    for count in lanes:
        listing = args.out / f"lanes_{count}.f"
        names = [f"+define+LANES_BUILD={count}", *sources, *(str(ROOT / name) for name in BENCH)]
        listing.write_text("\n".join(names) + "\n")
        runs += [(count, test, listing) for test in TESTS]

    # Run every test at every lane count
    def one(entry):
        count, test, listing = entry
        return entry, run(args.simulator, listing, test, period_ns, args.out / f"{test}_{count}.log", args.timeout)

    print(f"lane runs: {len(runs)} runs at LANES {args.lanes}, {args.jobs} at a time", flush=True)
    misses = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (count, test, _), (passed, seconds, last) in pool.map(one, runs):
            print(f"{'pass' if passed else 'FAIL'}  LANES {count} +test={test} ({seconds:.1f} s): {last}", flush=True)
            misses += not passed
    print(f"lane runs: {len(runs) - misses} of {len(runs)} passed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
