#!/usr/bin/env python3
# Faults that the flow through placement must stop at

import os
import subprocess
import sys

FOLDER = "build/flow/tests"

CASES = [
    ("clean design", "place", "read_constraints\ncheck_constraints\ncheck_macros\ncheck_supplies", None),
    ("unconstrained endpoint", "place",
     "read_constraints\nunset_output_delay -clock clk [get_ports wgt_tvalid]\ncheck_constraints",
     "check_setup found gaps"),
    ("constraint that matches nothing", "place",
     "read_constraints $::env(FAULT_SDC)",
     "matches nothing"),
    ("overlapping macro", "floorplan",
     "set work [[ord::get_db_block] findInst {u_work\\[1\\].u_ram.u_macro}]\n"
     "$work setPlacementStatus PLACED\n"
     "$work setLocation {*}[[[ord::get_db_block] findInst {u_work\\[0\\].u_ram.u_macro}] getLocation]\n"
     "check_macros",
     "overlaps"),
    ("macro off the grid", "floorplan",
     "set work [[ord::get_db_block] findInst {u_work\\[1\\].u_ram.u_macro}]\n"
     "$work setPlacementStatus PLACED\n"
     "lassign [$work getLocation] x y\n$work setLocation [expr {$x + 10}] $y\ncheck_macros",
     "off the placement grid"),
    ("turned macro", "floorplan",
     "set buffer [[ord::get_db_block] findInst {u_chan_buf\\[7\\].u_ram.u_macro}]\n"
     "$buffer setPlacementStatus PLACED\n$buffer setOrient R90\ncheck_macros",
     "orientation R90"),
    ("unconnected supply", "place",
     "foreach inst [[ord::get_db_block] getInsts] {\n"
     "    if {[string match INV* [[$inst getMaster] getName]]} { [$inst findITerm VDD] disconnect; break }\n"
     "}\ncheck_supplies",
     "is not on VDD"),
]


def run(name, stage, body, expected):
    script = os.path.join(FOLDER, name.replace(" ", "_") + ".tcl")
    with open(script, "w") as out:
        out.write(f"source flow/common.tcl\nsource build/flow/size.tcl\nload_stage {stage}\n{body}\n")
    result = subprocess.run(["make", "-s", "router", f"SCRIPT={script}"], capture_output=True, text=True,
                            env=dict(os.environ, FAULT_SDC=os.path.join(FOLDER, "fault.sdc")))
    output = result.stdout + result.stderr
    if expected is None:
        ok = result.returncode == 0
    else:
        ok = result.returncode != 0 and expected in output
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}"
          f"{'' if expected is None else ', stops with ' + repr(expected)}")
    if not ok:
        print(output[-2000:])
    return ok


def main():
    os.makedirs(FOLDER, exist_ok=True)
    with open(os.path.join(FOLDER, "fault.sdc"), "w") as out:
        out.write("source constraints/func.sdc\n")
        out.write("# Deliberate test fault: a port that the design lacks\n")
        out.write("set_false_path -to [get_ports wgt_tvalid_missing]\n")
    print("flow checks: running each fault on the saved stages")
    results = [run(*case) for case in CASES]
    print(f"flow checks: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
