# Issue traces of two RTL trees, compared run by run

import argparse
import concurrent.futures
import json
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TRACE = "tb/issue_trace.sv"


def run(simulator, files, top, plusargs, period_ns, trace):
    command = shlex.split(simulator) + ["-f", str(files), "--top", top] + shlex.split(plusargs)
    command += [f"+period_ns={period_ns}", f"+issue_trace={trace}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def first_difference(a, b):
    number = 0
    with open(a) as left, open(b) as right:
        for number, (x, y) in enumerate(zip(left, right), 1):
            if x != y:
                return number, x.strip(), y.strip()
        left_rest, right_rest = left.readline(), right.readline()
        if left_rest or right_rest:
            return "end", left_rest.strip() or "end of trace", right_rest.strip() or "end of trace"
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--rtl-a", required=True)
    parser.add_argument("--rtl-b", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # Read every run of the benches, as the four-state runs take them
    design = json.loads((ROOT / "design.json").read_text())
    extra = tomllib.loads((ROOT / "signoff" / "dottyback.toml").read_text()).get("extra_bench", [])
    period_ns = design["clocks"][0]["period_ns"]
    memories = ["tb/fakeram_256x64.sv"]
    runs = [(design["bench"]["top"], design["bench"]["files"], plusargs) for plusargs in design["bench"]["plusargs"]]
    runs += [(bench["top"], bench["files"], plusargs) for bench in extra for plusargs in bench["plusargs"]]
    args.out.mkdir(parents=True, exist_ok=True)

    # Give each tree its own file list, with the trace module bound into the sequencer
    lists = {}
    for side, rtl in (("a", args.rtl_a), ("b", args.rtl_b)):
        names = sorted(str(path) for path in Path(rtl).glob("*.sv"))
        for top, files, _ in runs:
            key = (side, top)
            if key not in lists:
                out = args.out / f"{side}_{top}.f"
                out.write_text("\n".join(names + [str(ROOT / name) for name in memories + files + [TRACE]]) + "\n")
                lists[key] = out

    def one(index):
        top, _, plusargs = runs[index]
        traces = []
        for side in "ab":
            trace = args.out / f"{side}_{index:02d}.trace"
            if not run(args.simulator, lists[(side, top)], top, plusargs, period_ns, trace):
                return index, f"run failed on tree {side}"
            traces.append(trace)
        difference = first_difference(*traces)
        if difference is None:
            lines = sum(1 for _ in open(traces[0]))
            return index, f"same ({lines} changes of state)"
        number, left, right = difference
        return index, f"DIFFERENT at trace line {number}:\n    a: {left}\n    b: {right}"

    # Run both trees on every entry and compare the traces
    differ = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, verdict in pool.map(one, range(len(runs))):
            top, _, plusargs = runs[index]
            print(f"{top} {plusargs}: {verdict}", flush=True)
            differ += not verdict.startswith("same")
    print(f"traces: {len(runs) - differ} of {len(runs)} equal")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
