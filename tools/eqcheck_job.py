#!/usr/bin/env python3
# Equivalence job for the placed netlist

import glob
import os
import re
import shutil
import subprocess
import sys

netlist, hints, folder = sys.argv[1:4]
sources = sys.argv[4:]
top = "dottyback"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")

# eqcheck refuses paths through symbolic links and inputs in its working folder, so the job lives in the real
# folder behind build/ with its inputs one folder below.
folder = os.path.realpath(folder)
inputs = os.path.join(folder, "inputs")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(inputs)

libraries = []
for vt in ("L", "R", "SL"):
    for part in ("AO_%sVT_SS_nldm_211120.lib.gz", "INVBUF_%sVT_SS_nldm_220122.lib.gz", "OA_%sVT_SS_nldm_211120.lib.gz",
                 "SEQ_%sVT_SS_nldm_220123.lib", "SIMPLE_%sVT_SS_nldm_211120.lib.gz"):
        libraries.append(os.path.realpath(os.path.join(platform, "asap7sc7p5t_" + part % vt)))
libraries.append(os.path.realpath(os.path.join(platform, "fakeram_256x64.lib")))

print("eqcheck job: writing the reference")
reference = os.path.join(inputs, "ref.v")
command = ["gatesyn", "ref", "--top", top, "--remove-port", "scan_out", "-o", reference,
           "--findings", os.path.join(inputs, "findings.txt")]
for library in libraries:
    command += ["--lib", library]
subprocess.run(command + [os.path.realpath(source) for source in sources], check=True)

# Take the scan outputs and taps off the netlist's copy, and tie the inferred clock gates' test enables low again.
# The RTL has no gate there, so the proof covers functional mode, with scan_en held at 0 in the job.
print("eqcheck job: copying the netlist without scan outputs, taps and the inferred gates' test enables")
text = open(netlist).read()
text = re.sub(r"^\s*TAPCELL_\w+\s+\S+\s*\(\s*\);\s*$", "", text, flags=re.M)
text = re.sub(r"(\bmodule\s+" + top + r"\s*\()([^;]*?)\);",
              lambda match: match.group(1) + re.sub(r",?\s*\bscan_out\b", "", match.group(2)) + ");", text, count=1, flags=re.S)
text = re.sub(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
text = re.sub(r"(ICGx1_ASAP7_75t_R\s+\\?clockgate\S*\s*\((?:(?!\);).)*?\.SE\()[^)]*\)", r"\g<1>1'b0)", text, flags=re.S)
copy = os.path.join(inputs, "net.v")
open(copy, "w").write(text)

shutil.copytree(hints, os.path.join(inputs, "hints"))
findings = open(os.path.join(inputs, "findings.txt")).read()
dont_care = any(re.match(rf"\s*{kind}\b", line) for line in findings.splitlines()
                for kind in ("x", "undriven", "full_case", "parallel_case"))

boxes = "inputs/ref.v.boxes"
job = [
    "input_paths:",
    f"  - ['inputs/ref.v', '{boxes}']",
    f"  - ['inputs/net.v', '{boxes}']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
    "mode: replace",
    f"golden_x: {'dont_care' if dont_care else 'free'}",
    "coarse_cells: true",
    "clock: [clk, reg_clk, tck]",
    "control_rule: off",
    "constants: {scan_en: 0}",
    "hints: ['inputs/hints']",
    "clock_gates: as_enables",
    "reset: {rst_n: 0, reg_rst_n: 0, trst_n: 0}",
    "reset_cycles: 4",
    "settle_on: each_clock",
    "threads: 8",
    "budget_wall_s: 1800",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")
print(f"eqcheck job: {os.path.join(folder, 'job.yaml')}")
