# Core reset length runs

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOP = "reset_length_tb"
BENCH = ["tb/dottyback_tb_pkg.sv", "tb/reset_length_tb.sv"]
MEMORIES = ["tb/fakeram_256x64.sv"]

# Pulse windows in cycles before the first weight beat of lone_user. The power read enters the diagonal unit 79
# cycles ahead of the weights, and the pivot read of one of the factor's last columns 3,756 cycles ahead.
WINDOWS = {
    "power": "+pulses=41 +pulse_lead=100",
    "factor": "+pulses=41 +pulse_lead=3780",
}

ASSERTION = re.compile(r"Assertion failed in \S*?\.(\w+)(?::|\s|$)")


def build(rtl, out):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(Path(rtl) / Path(name).name) if rtl else str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in MEMORIES + BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--top-module", TOP, "--Mdir", str(out / "obj"), "-o", "bench", *sources]
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"reset runs: build failed, see {out / 'build.log'}")
    return out / "obj" / "bench"


def run(binary, out, period_ns, length, seed, window):
    name = f"edges{length}_seed{seed}_{window or 'start'}"
    plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+verilator+error+limit+50",
                f"+reset_edges={length}", f"+period_ns={period_ns}"]
    if window:
        plusargs += WINDOWS[window].split()
    begin = time.time()
    result = subprocess.run([str(binary), *plusargs], cwd=ROOT, capture_output=True, text=True)
    text = result.stdout + result.stderr
    (out / f"{name}.log").write_text(" ".join(plusargs) + "\n" + text)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    fired = ASSERTION.findall(text)

    # Tell the checks that failed before the first run of the case ended from those after a pulse
    early, _, late = text.partition("after power-up:")
    fired_early = set(ASSERTION.findall(early))
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    passed = (result.returncode == 0 and "BENCH PASS" in lines and not fired and not errors
              and not any("BENCH FAIL" in line for line in lines))
    first = (errors or [line for line in lines if "BENCH FAIL" in line] or [text.strip()[-160:]])[0]
    return {"name": name, "length": length, "seed": seed, "window": window or "start", "passed": passed,
            "fired": fired, "early": fired_early, "late": set(ASSERTION.findall(late)),
            "seconds": time.time() - begin, "first": first}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_runs")
    parser.add_argument("--rtl", help="another RTL folder, for a run on an older release")
    parser.add_argument("--lengths", default="2,3,4,5,6,7,8")
    parser.add_argument("--start-seeds", type=int, default=15, help="random starts a length, without pulses")
    parser.add_argument("--pulse-seeds", type=int, default=3, help="random starts a length and window, with pulses")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("edges*.log"):
        old.unlink()
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    lengths = [int(text) for text in args.lengths.split(",")]

    # Build once
    print(f"reset runs: building {TOP} in {args.out}", flush=True)
    begin = time.time()
    binary = build(args.rtl, args.out)
    print(f"reset runs: built in {time.time() - begin:.0f} s", flush=True)

    # Random starts of every length, then the pulse windows, each run with a seed of its own
    grid = [(length, None) for length in lengths for _ in range(args.start_seeds)]
    grid += [(length, window) for window in WINDOWS for length in lengths for _ in range(args.pulse_seeds)]
    grid = [(length, seed, window) for seed, (length, window) in enumerate(grid, 1)]
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, binary, args.out, period_ns, *point) for point in grid]
        for count, future in enumerate(futures, 1):
            result = future.result()
            results.append(result)
            verdict = "pass" if result["passed"] else "FAIL"
            fired = f" [{', '.join(sorted(set(result['fired'])))}]" if result["fired"] else ""
            detail = "" if result["passed"] else f": {result['first']}"
            print(f"{count:4d}/{len(grid)} {verdict}  {result['name']} ({result['seconds']:.1f} s){fired}{detail}",
                  flush=True)

    # Summarize by length and kind of run
    print("\nedges  random starts  power window  factor window  assertions fired (runs)", flush=True)
    for length in lengths:
        cells = []
        for window in ["start", *WINDOWS]:
            mine = [r for r in results if r["length"] == length and r["window"] == window]
            cells.append(f"{sum(r['passed'] for r in mine)}/{len(mine)}")
        names = {}
        for result in results:
            if result["length"] == length:
                for name in result["early"]:
                    names[f"{name} at power-up"] = names.get(f"{name} at power-up", 0) + 1
                for name in result["late"]:
                    names[f"{name} later"] = names.get(f"{name} later", 0) + 1
        fired = ", ".join(f"{name} ({count})" for name, count in sorted(names.items())) or "none"
        print(f"{length:5d}  {cells[0]:>13}  {cells[1]:>12}  {cells[2]:>13}  {fired}", flush=True)
    if not results:
        sys.exit("reset runs: no run in the grid")
    failed = [r for r in results if not r["passed"]]
    passing = [length for length in lengths if not any(r["length"] == length for r in failed)]
    print(f"reset runs: {len(results) - len(failed)} of {len(results)} passed; lengths passing every run: "
          f"{', '.join(map(str, passing)) or 'none'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
