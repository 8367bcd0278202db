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

# Probes that read the RTL's own signals, built only into these four-state runs of the RTL
PROBES = {"two_user_tb": ["+define+INGRESS_PROBE", "tb/ingress_probe.sv"]}

# A run with a memory that reads bit 0 stuck at 1, which the workload must catch
SPOILED = "+test=workload +sram_fault=u_chan_buf[0]"


def run(simulator, files, top, plusargs, period_ns):
    command = shlex.split(simulator) + ["-f", str(files), "--top", top] + shlex.split(plusargs)
    command.append(f"+period_ns={period_ns}")
    begin = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    failed = [line for line in lines if "BENCH FAIL" in line or line.lstrip().startswith("ERROR")]
    passed = result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" and not failed
    return passed, time.time() - begin, (failed or lines[-1:] or [result.stderr.strip()[-200:]])[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read the bench from the design description, and the further benches from the sign-off configuration
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    extra = tomllib.loads((ROOT / "signoff" / "dottyback.toml").read_text()).get("extra_bench", [])
    period_ns = design["clocks"][0]["period_ns"]
    memories = [m for m in ["tb/fakeram_256x64.sv"] if m not in design["files"]]
    args.out.mkdir(parents=True, exist_ok=True)
    listing = args.out / "files.f"
    listing.write_text("\n".join(str(ROOT / name) for name in [*design["files"], *memories, *bench["files"]]) + "\n")

    # Run every entry, then the spoiled one
    misses = 0
    for plusargs in bench["plusargs"]:
        passed, seconds, last = run(args.simulator, listing, bench["top"], plusargs, period_ns)
        print(f"{'pass' if passed else 'FAIL'}  {plusargs} ({seconds:.1f} s): {last}", flush=True)
        misses += not passed
    passed, seconds, last = run(args.simulator, listing, bench["top"], SPOILED, period_ns)
    print(f"{'FAIL' if passed else 'pass'}  spoiled {SPOILED} must fail ({seconds:.1f} s): {last}", flush=True)
    misses += passed
    total = len(bench["plusargs"]) + 1

    # Run every entry of each further bench
    for other in extra:
        listing = args.out / f"{other['top']}.f"
        probes = PROBES.get(other["top"], [])
        names = [str(ROOT / name) for name in [*design["files"], *memories]]
        names += [name if name.startswith("+") else str(ROOT / name) for name in probes]
        names += [str(ROOT / name) for name in other["files"]]
        listing.write_text("\n".join(names) + "\n")
        for plusargs in other["plusargs"]:
            passed, seconds, last = run(args.simulator, listing, other["top"], plusargs, period_ns)
            print(f"{'pass' if passed else 'FAIL'}  {other['top']} {plusargs} ({seconds:.1f} s): {last}", flush=True)
            misses += not passed
            total += 1

    print(f"four-state runs: {total - misses} of {total} as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
