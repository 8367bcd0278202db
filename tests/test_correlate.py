#!/usr/bin/env python3
# Faults that the timer correlation must stop on

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# A router that answers every listed endpoint with 10 ps, except those whose names begin with "lost"
ROUTER = """import os
from pathlib import Path
check = os.environ["CHECK"]
rows = ["kind\\tendpoint\\trole\\tslack_ps\\tstartpoint"]
for name in Path(os.environ["ENDPOINTS"]).read_text().split():
    if name.startswith("lost"):
        rows.append(f"missing\\t{name}")
    else:
        rows.append(f"slack\\t{name}\\t{check}\\t10.000\\tstart_reg/QN")
Path(os.environ["SLACKS"]).write_text("\\n".join(rows) + "\\n")
print("Found 0 unannotated drivers.")
print("correlate: done")
"""

SLACK_ROWS = [
    "slack\tmax\tsetup\t0\t0.031000\tu_seq.loading_bank[1][4]$_DFFE_PP_/D\tu_seq.shift_r_bank[1][0]$_DFFE_PP_/QN",
    "slack\tmax\tsetup\t0\t0.044994\tu_xbar.b_data[79]$_DFF_P_/D\tu_diag.pivot_pipe[4]$_SDFF_PP0_/QN",
    "slack\tmax\toutput setup\t1\t0.120000\twgt_tdata[3]\tu_egress.wgt_tdata[3]$_DFFE_PP_/QN",
    "slack\tmax\trecovery\t0\t0.500000\tu_rst_core.meta$_DFF_P_/SETN\trst_n",
    "slack\tmin\thold\t0\t0.012682\tu_seq.k_col[1][147]$_DFFE_PP_/SI\tu_seq.k_col[0][148]$_DFFE_PP_/QN",
    "slack\tmin\toutput hold\t1\t0.017122\tscan_out[15]\tu_regs.u_rst_reg.held$_DFF_P_/QN",
]


# Write a sign-off run with one table for each mode and corner, and a layout folder
def fabricate(folder, rows=SLACK_ROWS, extra=(), drop=None):
    if folder.exists():
        shutil.rmtree(folder)
    run = folder / "run"
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            table = run / "timing" / mode / corner / "sta.tsv"
            table.parent.mkdir(parents=True)
            if (mode, corner) != drop:
                table.write_text("\n".join(["sdc\tcreate_clock\t-name\tclk\t-period\t1.017200\tports:clk", *rows,
                                            *extra, "worst\tmax\t0.031000", "worst\tmin\t0.012682"]) + "\n")
    (run / "parasitics").mkdir()
    layout = folder / "layout"
    layout.mkdir()
    for path in (run / "parasitics" / "SS.spef", run / "parasitics" / "FF.spef", layout / "final.odb",
                 layout / "final.spef"):
        path.write_text("")
    return run, layout


def run(name, folder, expected_code, expected, router, stopped=None, **spoil):
    print(f"test: {name}", flush=True)
    signoff_run, layout = fabricate(folder, **spoil)
    router = stopped or router
    command = [sys.executable, str(ROOT / "flow" / "correlate.py"), str(signoff_run), "--layout", str(layout),
               "--router", f"{sys.executable} {router}", "--out", str(folder / "out"), "--jobs", "2"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = result.returncode == expected_code and expected in output
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} (expected {expected_code})", flush=True)
    if not ok:
        print(output.strip()[-600:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    router = args.out / "router.py"
    router.write_text(ROUTER)
    stopped = args.out / "stopped.py"
    stopped.write_text("import sys\nprint('Error: correlate.tcl, 12 cannot open file')\nsys.exit(1)\n")

    lost = [f"slack\tmax\tsetup\t0\t0.02{index}000\tlost_{index}$_DFF_P_/D\tstart_reg/QN" for index in range(4)]
    spoiled = list(SLACK_ROWS)
    spoiled[1] = spoiled[1].replace("0.044994", "0.04x994")
    cases = [
        ("complete tables", {}, 0, "0 unmatched"),
        ("missing table", {"drop": ("shift", "FF")}, 1, "missing"),
        ("slack that can't be read", {"rows": spoiled}, 1, "a slack row that can't be read"),
        ("slack row without its startpoint", {"extra": [SLACK_ROWS[0].rsplit("\t", 1)[0]]}, 1,
         "a slack row that can't be read"),
        ("one endpoint that the router can't find", {"extra": lost[:1]}, 0,
         "unmatched func setup on own parasitics: lost_0$_DFF_P_/D (not found)"),
        ("four endpoints that the router can't find", {"extra": lost}, 1, "8 endpoints unmatched, more than 3"),
        ("router session that stops", {"stopped": stopped}, 1, "the router's session func_setup_own failed"),
    ]
    results = [run(name, args.out / f"case{index}", code, expected, router, **spoil)
               for index, (name, spoil, code, expected) in enumerate(cases)]
    print(f"correlation tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
