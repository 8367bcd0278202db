#!/usr/bin/env python3
# Overwrite copy on spoiled sources and with a planted fault

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SOURCE = "seq_ctrl.sv"
EXPECTED = 129

# Control register whose reset the planted fault takes out
FAULT = "state"

TAKE_DIAG_RESET = "    if (!rst_n) begin\n      take_diag <= 4'd0;\n"
TOKEN_HOLD = "    tok_held <= tok_push;\n"


def replace_once(text, anchor, new):
    if text.count(anchor) != 1:
        raise SystemExit(f"test_overwrite_copy: anchor {anchor.strip()!r} stands {text.count(anchor)} times")
    return text.replace(anchor, new)


# Spoiled sequencers: each edit, the generator's options and a phrase its error must hold
SPOILED = {
    "repeat statement in an always_ff block": (
        lambda text: replace_once(text, TOKEN_HOLD, "    repeat (2) tok_held <= tok_push;\n"), [],
        "statement 'repeat' is not read"),
    "always block without _ff": (
        lambda text: text[:text.rindex("endmodule")] + "  always @(posedge clk) take_diag <= 4'd0;\n\nendmodule\n", [],
        "'always' in seq_ctrl is not read"),
    "reset read in a compound condition": (
        lambda text: replace_once(text, TAKE_DIAG_RESET, TAKE_DIAG_RESET.replace("!rst_n", "!rst_n || hold_req")), [],
        "is read below the top"),
    "register written by two always_ff blocks": (
        lambda text: replace_once(text, TOKEN_HOLD, TOKEN_HOLD + "    tok_q[0] <= tok_push;\n"), [],
        "tok_q is written by always_ff blocks"),
    "reset line taken out": (
        lambda text: replace_once(text, TAKE_DIAG_RESET, "    if (!rst_n) begin\n"), ["--expect", str(EXPECTED)],
        f"{EXPECTED + 1} registers without reset, {EXPECTED} expected"),
    "function that writes a register": (
        lambda text: replace_once(text, "    im = abs16(x[31:16]);\n", "    im = abs16(x[31:16]);\n    hold_w = x;\n"), [],
        "function maxabs32 writes hold_w"),
    "preprocessor directive": (
        lambda text: replace_once(text, "  // Phase sequencer\n", "`ifdef SPOILED\n`endif\n  // Phase sequencer\n"),
        [], "is not SystemVerilog that this reader knows"),
    "file cut in the middle": (
        lambda text: text[:len(text) // 2], [], "ERROR"),
    "no sequencer source": (
        None, [], f"no {SOURCE}"),
    "planted fault on a register without reset": (
        lambda text: text, ["--fault", "row_buffer"], "not a register with a reset branch assignment"),
}

SUMMARY_RESET = re.compile(r"reset runs on .*: (\d+) of (\d+) passed")
SUMMARY_FOUR_STATE = re.compile(r"four-state runs: (\d+) of (\d+) as expected")


def generate(rtl, out, options):
    command = [sys.executable, str(ROOT / "tests" / "overwrite_copy.py"), "--rtl", str(rtl), "--out", str(out),
               *options]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def spoiled_copy(folder, edit):
    rtl = folder / "rtl_source"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    if edit is None:
        (rtl / SOURCE).unlink()
    else:
        (rtl / SOURCE).write_text(edit((rtl / SOURCE).read_text()))
    return rtl


# Run a check on the fault copy and return its closing count, which must show failed runs
def fault_runs(command, summary, label, log, counted="passed"):
    print(f"test_overwrite_copy: {label}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    counts = [match for match in (summary.search(line) for line in result.stdout.splitlines()) if match]
    failed = [line for line in result.stdout.splitlines() if "FAIL" in line]
    if not counts:
        return False, f"no closing count, exit {result.returncode}; see {log}"
    passed, total = int(counts[-1].group(1)), int(counts[-1].group(2))
    said = f"{passed} of {total} {counted}, exit {result.returncode}"
    if failed:
        said += f"; first failure {failed[0].strip()[:160]}"
    return result.returncode != 0 and passed < total, said


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="four-state simulator command")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    passes = failures = 0

    def verdict(ok, text):
        nonlocal passes, failures
        print(f"{'pass' if ok else 'FAIL'}  {text}", flush=True)
        passes += ok
        failures += not ok

    # The unchanged sequencer gives the expected count
    result = generate(ROOT / "rtl", args.out / "good", ["--expect", str(EXPECTED)])
    copy = args.out / "good" / "rtl" / SOURCE
    inserted = copy.read_text().count("// Overwrite the registers without reset") if copy.is_file() else 0
    ok = result.returncode == 0 and f", {EXPECTED} without" in result.stdout and inserted > 0
    verdict(ok, f"unchanged RTL: exit {result.returncode}, {inserted} always_ff blocks with an overwrite branch; "
                f"{(result.stdout.splitlines()[1:2] or [result.stderr.strip()])[0][:160]}")

    # Each spoiled source must stop the generator with its own message
    for name, (edit, options, phrase) in SPOILED.items():
        folder = args.out / "spoiled" / re.sub(r"\W+", "_", name)
        result = generate(spoiled_copy(folder, edit), folder, options)
        said = (result.stderr.strip().splitlines() or ["(nothing)"])[-1]
        ok = result.returncode != 0 and phrase in said and "Traceback" not in result.stderr
        verdict(ok, f"{name}: exit {result.returncode}: {said[:200]}")

    # The planted fault: the state of both contexts overwritten too, its reset taken out
    fault = args.out / "fault"
    result = generate(ROOT / "rtl", fault, ["--expect", str(EXPECTED), "--fault", FAULT])
    ok = result.returncode == 0 and f"reset of {FAULT} taken out" in result.stdout
    verdict(ok, f"fault copy with {FAULT} overwritten and its reset taken out: exit {result.returncode}")
    if ok:
        ok, said = fault_runs([sys.executable, "tests/reset_runs.py", "--rtl", str(fault / "rtl"), "--out",
                               str(fault / "reset_runs"), "--jobs", str(args.jobs)], SUMMARY_RESET, "reset runs",
                              fault / "reset_runs.txt")
        verdict(ok, f"fault copy must fail reset runs: {said}")
        ok, said = fault_runs([sys.executable, "tests/run_bench.py", "--simulator", args.simulator, "--rtl",
                               str(fault / "rtl"), "--seed-plusarg", "overwrite_seed", "--out", str(fault / "sim")],
                              SUMMARY_FOUR_STATE, "four-state runs", fault / "sim.txt", "as expected")
        verdict(ok, f"fault copy must fail four-state runs: {said}")

    print(f"{passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
