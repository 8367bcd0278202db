#!/usr/bin/env python3
# Workload power check on the routed layout and on spoiled bump files

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))

import workload_power  # noqa: E402

# FIGURE lines of the RTL's workload run, whose power window is the steady interval from cycle 232,763 to cycle 305,269
STEADY = ["FIGURE user_subband_cycles 9053", "FIGURE power_from_ns 236719.462", "FIGURE power_to_ns 310458.064"]
STEADY_WINDOW = (232763, 72506)


def spoiled(old, new):
    return [line.replace(old, new) for line in STEADY]


WINDOW_CASES = [
    ("steady-state window of the workload run", STEADY, None),
    ("window end missing", [line for line in STEADY if "power_to_ns" not in line], "printed no FIGURE"),
    ("window end before its start", spoiled("310458.064", "236709.292"), "not after its start"),
    ("window start off the clock edge", spoiled("236719.462", "236719.900"), "not on a rising edge"),
]


# Hold the window parser to the run's lines and to spoiled copies of them
def window_cases(period_ns):
    results = []
    for name, lines, expected in WINDOW_CASES:
        try:
            window = workload_power.workload_window(lines, period_ns)
            ok = expected is None and window == STEADY_WINDOW
            seen = f"{window[1]} cycles from cycle {window[0]}"
        except workload_power.CheckError as error:
            ok = expected is not None and expected in str(error)
            seen = f"FAIL  {error}"
        print(f"{'pass' if ok else 'FAIL'}  {name}: {seen}", flush=True)
        results.append(ok)
    return results


def points_text(net, points):
    return f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points) + "]"


def write_bumps(target, sources):
    lines = ["[power]"] + [points_text(net, points) for net, points in sources.items()]
    target.write_text("\n".join(lines) + "\n")


# Drop every VDD feed point
def without_vdd(sources):
    return {"VSS": sources["VSS"]}


# Feed VDD only from the bumps of the top-left corner of the west leg, far from the south leg
def vdd_in_one_corner(sources):
    corner = [point for point in sources["VDD"] if point[1] < 60.0 and point[2] > 140.0]
    return {"VDD": corner, "VSS": sources["VSS"]}


CASES = [
    ("committed bump file", None, None),
    ("VDD feed points removed", without_vdd, "holds no feed points for VDD"),
    ("VDD fed from one corner only", vdd_in_one_corner, r"^VDD .* FAIL$"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--activity", type=Path, required=True, help="folder of a full run of the check")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    sources = tomllib.loads((ROOT / "signoff/bumps.toml").read_text())["power"]["sources"]
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    print("workload power check: the steady-state window from the workload run's lines and from three spoiled copies",
          flush=True)
    results = window_cases(period_ns)
    print("workload power check: the committed bump file and two spoiled copies, on the earlier run's activity",
          flush=True)
    for name, spoil, expected in CASES:
        folder = args.out / re.sub(r"\W+", "_", name)
        folder.mkdir(exist_ok=True)
        bumps = ROOT / "signoff/bumps.toml"
        if spoil:
            bumps = folder / "bumps.toml"
            write_bumps(bumps, spoil(sources))
        command = [sys.executable, "checks/workload_power.py", "--router", args.router,
                   "--netlist", args.netlist, "--odb", args.odb, "--spef", args.spef, "--bumps", str(bumps),
                   "--reuse-activity", str(args.activity), "--out", str(folder)]
        begin = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        if expected is None:
            ok = result.returncode == 0
            seen = ([line for line in lines if line.startswith("workload power:")] or [""])[-1]
        else:
            seen = next((line for line in lines if re.search(expected, line)), "")
            ok = result.returncode == 1 and bool(seen)
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} ({time.time() - begin:.0f} s)"
              f"{'; ' + seen.strip() if seen else ''}", flush=True)
        if not ok:
            print(result.stdout[-3000:] + result.stderr[-2000:])
        results.append(ok)
    print(f"workload power check: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
