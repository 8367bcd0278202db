# Trace of the sequencer's overwrite in reset

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
import gatelib  # noqa: E402

TRACE = re.compile(r"^overwrite: cycle (\d+): (.*)$")
SEEDS = (1, 2)

# Reset of eight edges from a random start in the Verilator build, and the core reset test of the testbench in the
# four-state simulator, which asserts rst_n at power-up and again in mid-run
BENCH_PLUSARGS = ["+verilator+rand+reset+2", "+reset_edges=8", "+overwrite_trace"]
FOUR_STATE_PLUSARGS = ["+test=rst_core", "+overwrite_trace"]


class TraceError(Exception):
    pass


def read_trace(text, label):
    cycles = []
    for line in text.splitlines():
        match = TRACE.match(line.strip())
        if match:
            values = {}
            for item in match.group(2).split(", "):
                name, _, value = item.rpartition(" ")
                if not name or not value:
                    raise TraceError(f"{label}: unreadable trace item '{item}'")
                values[name] = value.lower()
            cycles.append((int(match.group(1)), values))
    if len(cycles) < 3:
        raise TraceError(f"{label}: {len(cycles)} reset cycles traced, at least 3 expected")
    return cycles


# Every traced value must be known, and the set of values must change from one reset cycle to the next
def judge(cycles, label):
    for cycle, values in cycles:
        unknown = [name for name, value in values.items() if re.search(r"[xz]", value)]
        if unknown:
            raise TraceError(f"{label}: cycle {cycle}: {', '.join(unknown)} not known after a reset edge")
    repeats = [cycle for (_, before), (cycle, after) in zip(cycles, cycles[1:]) if before == after]
    if repeats:
        raise TraceError(f"{label}: values repeat at cycle {repeats[0]}")
    changing = {name for name in cycles[0][1] if len({values[name] for _, values in cycles}) > 1}
    still = sorted(set(cycles[0][1]) - changing)
    if still:
        raise TraceError(f"{label}: {', '.join(still)} never change over {len(cycles)} reset cycles")
    return cycles[0][1]


def run(command, label, out):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600,
                            preexec_fn=gatelib.four_processors)
    (out / f"{label.replace(' ', '_')}.log").write_text(shlex.join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise TraceError(f"{label}: exit {result.returncode}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", type=Path, required=True, help="Verilator build of reset_length_tb on the copy")
    parser.add_argument("--files", type=Path, required=True, help="four-state file list of dottyback_tb on the copy")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]

    try:
        for path in (args.bench, args.files):
            if not path.is_file():
                raise TraceError(f"no {path}")
        firsts = {}
        for seed in SEEDS:
            runs = {
                f"verilator seed {seed}": [str(args.bench), f"+verilator+seed+{seed}", *BENCH_PLUSARGS,
                                           f"+period_ns={period_ns}"],
                f"four-state seed {seed}": [*shlex.split(args.simulator), "-f", str(args.files), "--top",
                                            "dottyback_tb", *FOUR_STATE_PLUSARGS, f"+overwrite_seed={seed}",
                                            f"+period_ns={period_ns}"],
            }
            for label, command in runs.items():
                cycles = read_trace(run(command, label, args.out), label)
                firsts[label] = judge(cycles, label)
                print(f"overwrite trace: {label}: {len(cycles)} reset cycles, every traced register known and "
                      f"changing; first {', '.join(f'{n} {v}' for n, v in list(cycles[0][1].items())[:3])}",
                      flush=True)

        # The seeds must give different values
        for kind in ("verilator", "four-state"):
            first, second = (firsts[f"{kind} seed {seed}"] for seed in SEEDS)
            if first == second:
                raise TraceError(f"{kind}: seeds {SEEDS[0]} and {SEEDS[1]} give the same first values")
    except (TraceError, OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"overwrite trace: ERROR {error}")
    print(f"overwrite trace: values change every reset cycle and differ between seeds {SEEDS[0]} and {SEEDS[1]} "
          f"in both simulators", flush=True)


if __name__ == "__main__":
    main()
