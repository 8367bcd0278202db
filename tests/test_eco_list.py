#!/usr/bin/env python3
# Faults that the reset ECO's register list must stop on

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


# Write a patch of one reset line in a module file
def one_line_patch(path, module_file, line):
    path.write_text(f"--- a/rtl/{module_file}\n+++ b/rtl/{module_file}\n@@ -1,1 +1,2 @@\n+    {line}\n")
    return path


def run(name, patch, netlist, out, expected_code, expected):
    command = [sys.executable, str(ROOT / "flow" / "eco_reset_list.py"), str(patch), str(netlist), str(out),
               str(out.with_name("reset_nets.tsv"))]
    print(f"test: {name}", flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = result.returncode == expected_code and expected in output
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} (expected {expected_code})", flush=True)
    if not ok:
        print(output.strip()[-400:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out / "list.tsv"

    cases = [
        ("the project's patch", ROOT / "eco" / "reset.patch", 0, "1 flip-flops, 0 clock gates"),
        ("reset line that can't be read",
         one_line_patch(args.out / "unread.patch", "bank_xbar.sv", "if (!rst_n) begin diag_valid <= 1'b0; end"),
         1, "a reset line that can't be read"),
        ("register that resets already",
         one_line_patch(args.out / "reset.patch", "dottyback.sv", "if (!core_rst_n) hold_ack <= 1'b0;"),
         1, "is not a plain or enabled register without reset"),
        ("register not in the netlist",
         one_line_patch(args.out / "missing.patch", "bank_xbar.sv", "if (!rst_n) no_such_register <= 1'b0;"),
         1, "matches no flip-flop"),
        ("clock gate shared with registers left without reset",
         one_line_patch(args.out / "shared.patch", "seq_ctrl.sv", "if (!rst_n) hold_ctx <= 1'b0;"),
         1, "also clocks"),
        ("value that sets bits apart",
         one_line_patch(args.out / "mixed.patch", "bank_xbar.sv", "if (!rst_n) diag_bits <= 6'd5;"),
         1, "does not set every bit alike"),
    ]
    results = [run(name, patch, args.netlist, out, code, expected) for name, patch, code, expected in cases]
    print(f"eco list tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
