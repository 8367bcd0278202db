#!/usr/bin/env python3
# Reset runs on good and spoiled patches and bench logs

import difflib
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests"))
import reset_runs  # noqa: E402

PORT = ("  input  logic             clk,\n", "  input  logic             rst_n,\n")
RESET = ("    diag_bits  <= length;\n", "    if (!rst_n) diag_valid <= 1'b0;\n")
CONNECTION = ("  bank_xbar #(.LANES(LANES)) u_xbar (\n    .clk        (clk),\n", "    .rst_n      (logic_rst_n),\n")


# Add a line after an anchor, which must stand once in the text
def add_after(text, anchor, line):
    if text.count(anchor) != 1:
        raise SystemExit(f"test_reset_patch: anchor {anchor.strip()!r} stands {text.count(anchor)} times")
    return text.replace(anchor, anchor + line)


def diff(name, old, new):
    return "".join(difflib.unified_diff(old.splitlines(keepends=True), new.splitlines(keepends=True),
                                        f"a/rtl/{name}", f"b/rtl/{name}"))


# Take a line out of a text, where it must stand once
def take_out(text, line):
    if text.count(line) != 1:
        raise SystemExit(f"test_reset_patch: line {line.strip()!r} stands {text.count(line)} times")
    return text.replace(line, "")


# Copy the RTL without the reset of the crossbar's diag_valid, as release 1.3 had it, for the patches to apply to
def base_rtl(folder):
    base = Path(folder) / "base"
    base.mkdir()
    for source in (ROOT / "rtl").glob("*.sv"):
        (base / source.name).write_text(source.read_text())
    crossbar = take_out(take_out((base / "bank_xbar.sv").read_text(), PORT[1]), RESET[1])
    (base / "bank_xbar.sv").write_text(crossbar)
    (base / "dottyback.sv").write_text(take_out((base / "dottyback.sv").read_text(), CONNECTION[1]))
    return base


# Write a patch that resets the crossbar's diag_valid, with its reset line or its text spoiled
def make_patch(folder, name, spoil=lambda line: line, edit=lambda text: text, anchor=RESET[0]):
    crossbar = (Path(folder) / "base" / "bank_xbar.sv").read_text()
    top = (Path(folder) / "base" / "dottyback.sv").read_text()
    new_crossbar = add_after(add_after(crossbar, *PORT), anchor, spoil(RESET[1]))
    patch = diff("bank_xbar.sv", crossbar, new_crossbar)
    patch += diff("dottyback.sv", top, add_after(top, *CONNECTION))
    path = Path(folder) / name
    path.write_text(edit(patch))
    return path


def main():
    failures = 0
    passes = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        # Read, apply and place the good patch, then take its reset line out again
        base = base_rtl(folder)
        good = make_patch(folder, "good.patch")
        try:
            resets = reset_runs.reset_lines(good)
            rtl = reset_runs.patched_copy(base, good, folder / "good")
            reset_runs.place_reset_lines(resets, folder / "good")
            copy = reset_runs.variant(rtl, resets[0], folder / "variant" / "rtl")
            taken = (copy / "bank_xbar.sv").read_text()
            ok = ([r["register"] for r in resets] == ["diag_valid"] and RESET[1] not in taken
                  and PORT[1] in taken)
            said = f"{len(resets)} reset line, {resets[0]['register']} in {resets[0]['file']}"
        except reset_runs.RunError as error:
            ok, said = False, str(error)
        print(f"{'pass' if ok else 'FAIL'}  good patch read, applied and left out: {said}", flush=True)
        passes += ok
        failures += not ok

        # Each spoiled patch must stop the leave-out runs before any build
        spoiled = {
            "blocking assignment in the reset line": (
                make_patch(folder, "blocking.patch", lambda line: line.replace("<=", "=")), "neither"),
            "reset written as a comparison": (
                make_patch(folder, "compare.patch", lambda line: line.replace("!rst_n", "rst_n == 1'b0")), "neither"),
            "no reset line": (
                make_patch(folder, "none.patch", lambda line: ""), "no reset line"),
            "context that the RTL does not hold": (
                make_patch(folder, "context.patch", edit=lambda text: text.replace("[3][39:0]", "[2][39:0]")),
                "does not apply"),
            "reset line ahead of the block's last statement": (
                make_patch(folder, "early.patch", anchor="    diag_data  <= work_rdata[3][39:0];\n"), "last statement"),
        }

        for name, (patch, expected) in spoiled.items():
            result = subprocess.run([sys.executable, "tests/reset_runs.py", "--rtl", str(base), "--patch", str(patch),
                                     "--leave-out", "--out", str(folder / patch.stem)], cwd=ROOT, capture_output=True, text=True,
                                    timeout=120)
            said = (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]
            ok = result.returncode != 0 and expected in said[0] and "building" not in result.stdout
            print(f"{'pass' if ok else 'FAIL'}  {name} stops the runs (exit {result.returncode}): {said[0]}",
                  flush=True)
            passes += ok
            failures += not ok

        # Judge made-up bench logs: the count of rst_n assertions must match the run, and a run must end
        logs = {
            "right count": ("rst_n asserted 42 times, 0 of them for other than 1 clk edges\nBENCH PASS", True),
            "no count": ("BENCH PASS", False),
            "a pulse missing": ("rst_n asserted 41 times, 0 of them for other than 1 clk edges\nBENCH PASS", False),
            "one assertion too long": ("rst_n asserted 42 times, 1 of them for other than 1 clk edges\nBENCH PASS",
                                       False),
            "another length": ("rst_n asserted 42 times, 0 of them for other than 2 clk edges\nBENCH PASS", False),
            "no end": ("", False),
        }
        for name, (log, expected) in logs.items():
            command = [sys.executable, "-c", f"print({log!r})"]
            result = reset_runs.run(command, folder, 1.0172, 1, 1, "power", 60, False)
            ok = result["passed"] == expected
            said = "passed" if result["passed"] else result["first"]
            print(f"{'pass' if ok else 'FAIL'}  bench log with {name}, power window at one edge: {said}", flush=True)
            passes += ok
            failures += not ok

        # Judge made-up logs of the netlist bench: the pulse in flight must find the request in the last take_diag
        # stage, and on a netlist without the reset the reset checks must fail where the reset misses
        count = "rst_n asserted 2 times, 0 of them for other than 1 clk edges"
        start = "core reset 1 acts on the next edge: u_seq.take_diag xxxx, u_xbar.diag_valid x"
        pulse = "core reset 2 acts on the next edge: u_seq.take_diag {}, u_xbar.diag_valid 0"
        early = "ERROR at cycle 3: reset check diag_valid_reset: u_xbar.diag_valid x after a core reset edge"
        late = "ERROR at cycle 45393: reset check diag_valid_reset: u_xbar.diag_valid 1 after a core reset edge"
        done = "after power-up: 1 weight packets as the case gives"
        netlist_logs = {
            "the request in flight": ([start, done, pulse.format("1000"), count, "BENCH PASS"], True, False),
            "the pulse a cycle early": ([start, done, pulse.format("0100"), count, "BENCH PASS"], False, False),
            "no stages at the pulse": ([start, done, count, "BENCH PASS"], False, False),
            "both checks failing": ([start, early, done, pulse.format("1000"), late, count, "BENCH FAIL: 2 errors"],
                                    False, True),
            "a check failing at power-up alone": ([start, early, done, pulse.format("1000"), count,
                                                   "BENCH FAIL: 1 errors"], False, False),
            "another error after the pulse": ([start, done, pulse.format("1000"), "ERROR at cycle 45400: wgt_tlast 0",
                                               count, "BENCH FAIL: 1 errors"], False, False),
        }
        for name, (lines, expected, caught) in netlist_logs.items():
            command = [sys.executable, "-c", f"print({chr(10).join(lines)!r})"]
            result = reset_runs.run(command, folder, 1.0172, 1, None, "power_pulse18", 60, False)
            missed = reset_runs.expected_failures([result])
            ok = result["passed"] == expected and (not missed) == caught
            said = "passed" if result["passed"] else result["first"]
            said += ", reset checks caught the missing reset" if not missed else ""
            print(f"{'pass' if ok else 'FAIL'}  netlist log with {name}, power pulse 18 at one edge: {said}",
                  flush=True)
            passes += ok
            failures += not ok

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
