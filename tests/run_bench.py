# Testbench runs in the four-state simulator

import argparse
import json
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
import gatelib  # noqa: E402

# Probes that read the RTL's own signals, built only into these four-state runs of the RTL
PROBES = {"two_user_tb": ["+define+INGRESS_PROBE", "tb/ingress_probe.sv"],
          "full_scale_tb": ["+define+Q_DIAGONAL_PROBE", "tb/q_diagonal_probe.sv"]}

# A run with a memory that reads bit 0 stuck at 1, which the workload must catch
SPOILED = "+test=workload +sram_fault=u_chan_buf[0]"


def run(simulator, files, top, plusargs, period_ns, seed=None):
    command = shlex.split(simulator) + ["-f", str(files), "--top", top] + shlex.split(plusargs)
    command.append(f"+period_ns={period_ns}")
    if seed:
        command.append(f"+{seed[0]}={seed[1]}")
    begin = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, preexec_fn=gatelib.four_processors)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or line.lstrip().startswith("ERROR")]
    if seed and not any(f"+{seed[0]}={seed[1]}" in line for line in lines):
        failed.append(f"ERROR: the design did not report +{seed[0]}={seed[1]}")
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not failed
    return passed, time.time() - begin, (failed or lines[-1:] or [result.stderr.strip()[-200:]])[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, help="take the design's files from this folder, a copy of rtl/")
    parser.add_argument("--seed-plusarg", help="give run N the plusarg +NAME=N")
    args = parser.parse_args()

    # Read the bench from the design description, and the further benches from the sign-off configuration
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    extra = tomllib.loads((ROOT / "signoff" / "dottyback.toml").read_text()).get("extra_bench", [])
    period_ns = design["clocks"][0]["period_ns"]
    memories = [m for m in ["tb/fakeram_256x64.sv"] if m not in design["files"]]
    sources = [str(ROOT / name) for name in design["files"]]
    if args.rtl:
        sources = [str(args.rtl.resolve() / Path(name).name) for name in design["files"]]
        missing = [name for name in sources if not Path(name).is_file()]
        if missing:
            sys.exit(f"four-state runs: ERROR {len(missing)} design files missing from {args.rtl}, first {missing[0]}")
        print(f"four-state runs: design files from {args.rtl}", flush=True)
    args.out.mkdir(parents=True, exist_ok=True)
    listing = args.out / "files.f"
    listing.write_text("\n".join([*sources, *(str(ROOT / name) for name in [*memories, *bench["files"]])]) + "\n")
    number = 0

    # Give each run its own seed where one is asked for
    def seed():
        nonlocal number
        number += 1
        return (args.seed_plusarg, number) if args.seed_plusarg else None

    # Run every entry, then the spoiled one
    misses = 0
    for plusargs in bench["plusargs"]:
        passed, seconds, last = run(args.simulator, listing, bench["top"], plusargs, period_ns, seed())
        print(f"{'pass' if passed else 'FAIL'}  {plusargs} ({seconds:.1f} s): {last}", flush=True)
        misses += not passed
    passed, seconds, last = run(args.simulator, listing, bench["top"], SPOILED, period_ns, seed())
    print(f"{'FAIL' if passed else 'pass'}  spoiled {SPOILED} must fail ({seconds:.1f} s): {last}", flush=True)
    misses += passed
    total = len(bench["plusargs"]) + 1

    # Run every entry of each further bench
    for other in extra:
        listing = args.out / f"{other['top']}.f"
        probes = PROBES.get(other["top"], [])
        names = [*sources, *(str(ROOT / name) for name in memories)]
        names += [name if name.startswith("+") else str(ROOT / name) for name in probes]
        names += [str(ROOT / name) for name in other["files"]]
        listing.write_text("\n".join(names) + "\n")
        for plusargs in other["plusargs"]:
            passed, seconds, last = run(args.simulator, listing, other["top"], plusargs, period_ns, seed())
            print(f"{'pass' if passed else 'FAIL'}  {other['top']} {plusargs} ({seconds:.1f} s): {last}", flush=True)
            misses += not passed
            total += 1

    print(f"four-state runs: {total - misses} of {total} as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
