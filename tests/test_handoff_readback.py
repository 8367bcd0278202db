#!/usr/bin/env python3
# Hand-off read-back on spoiled views

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BLOCK = "dottyback"
VIEWS = [f"{BLOCK}.lef", f"{BLOCK}.v", f"{BLOCK}_SS.lib", f"{BLOCK}_FF.lib"]
VIEWS += [f"{BLOCK}_{mode}.sdc" for mode in ("func", "shift", "capture", "mbist")]


def say(text):
    print(text, flush=True)


# Cut the slow model off in the middle of a cell group
def truncated_liberty(text):
    return text[: len(text) // 2]


# Drop one signal pin from the abstract
def lef_without_pin(text):
    spoiled, count = re.subn(r"^  PIN chan_tvalid\n.*?^  END chan_tvalid\n", "", text, count=1, flags=re.M | re.S)
    return spoiled if count else None


# Drop every input delay of one port from the functional constraints
def sdc_without_input_delay(text):
    spoiled, count = re.subn(r"^set_input_delay .*\[get_ports \{chan_tvalid\}\]\n", "", text, flags=re.M)
    return spoiled if count else None


# Make the functional constraints lean on a file of their own
def sdc_with_source(text):
    return text + "source constraints/func.sdc\n"


# Drop one port from the netlist's header and declarations
def netlist_without_port(text):
    head, separator, body = text.partition("\n wire ")
    spoiled = re.sub(r"\n\s*chan_tvalid,", "", head, count=1)
    spoiled = re.sub(r"\n input chan_tvalid;", "", spoiled, count=1)
    return spoiled + separator + body if spoiled != head else None


# Drop the input delay of the core reset from the shift constraints
def shift_sdc_without_reset_delay(text):
    spoiled, count = re.subn(r"^set_input_delay .*\[get_ports \{rst_n\}\]\n", "", text, flags=re.M)
    return spoiled if count else None


# Hold the clock gates' test enables at 1 in the shift constraints, as the scan-mode register does in the hardware
def shift_sdc_with_gates_held(text):
    return text + "set_case_analysis 1 [get_pins {clockgate$_*/SE}]\n"


# Each case names the view it spoils, the sessions that must catch it, and words that the failure must carry
CASES = [
    ("truncated slow Liberty", f"{BLOCK}_SS.lib", truncated_liberty,
     ["--sessions", "top", "--corners", "SS", "--modes", "func"], r"dottyback_SS\.lib line \d+"),
    ("LEF without the pin chan_tvalid", f"{BLOCK}.lef", lef_without_pin,
     ["--sessions", "top", "--tools", "router", "--corners", "SS", "--modes", "func"], r"LEF.*chan_tvalid"),
    ("functional SDC without the input delay of chan_tvalid", f"{BLOCK}_func.sdc", sdc_without_input_delay,
     ["--sessions", "top,block", "--tools", "router", "--corners", "SS", "--modes", "func", "--no-spef"],
     r"chan_tvalid \(input\) has no clock"),
    ("functional SDC that sources a file", f"{BLOCK}_func.sdc", sdc_with_source,
     ["--sessions", "top", "--tools", "router", "--corners", "SS", "--modes", "func"], r"source is not an SDC"),
    ("netlist without the port chan_tvalid", f"{BLOCK}.v", netlist_without_port,
     ["--sessions", "block", "--tools", "router", "--corners", "SS", "--modes", "func", "--no-spef"],
     r"netlist.*chan_tvalid"),
    ("shift SDC without the input delay of rst_n", f"{BLOCK}_shift.sdc", shift_sdc_without_reset_delay,
     ["--sessions", "block", "--tools", "router,timer", "--corners", "SS", "--modes", "shift", "--no-spef"],
     r"shift: check_setup, \d+ unconstrained endpoints?: .*u_rst_core"),
    ("shift SDC with the clock gates' test enables held at 1", f"{BLOCK}_shift.sdc", shift_sdc_with_gates_held,
     ["--sessions", "block", "--tools", "timer", "--corners", "SS", "--modes", "shift", "--no-spef"],
     r"shift: check_setup, \d+ unconstrained endpoints: .*\n.*shift: \d+ port bits without a timed path"),
]

# The real views run the same cheap sessions in a core and a scan mode, with the block sessions that show the top's
# held ports
REAL = ["--sessions", "top,block", "--corners", "SS", "--modes", "func,shift", "--no-spef", "--tools", "router,timer"]


# A clock gate in front of one register, beside a register on the free clock
GATE_NETLIST = """module gate_case (clk, test_enable, enable, d, q_gated, q_free);
  input clk, test_enable, enable, d;
  output q_gated, q_free;
  wire clk_root, gated_clk;
  BUFx4_ASAP7_75t_R u_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d), .QN(q_gated));
  DFFHQNx1_ASAP7_75t_R u_free (.CLK(clk_root), .D(d), .QN(q_free));
endmodule
"""

# Time the case with the test enable held at 1 or left unknown, and log each port's setup slack and the clock's
# arrival at the gated register
GATE_SCRIPT = """foreach file $::env(GATE_LIBRARIES) { read_liberty $file }
read_verilog gate_case.v
link_design gate_case
create_clock -name clk -period 10000 [get_ports clk]
if {$::env(GATE_HELD)} { set_case_analysis 1 [get_ports test_enable] }
set_propagated_clock [all_clocks]
set_input_delay -clock clk 100 -reference_pin [get_pins u_gated/CLK] [get_ports enable]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {q_gated q_free}]
foreach port [get_ports {enable q_gated q_free}] {
    puts "gate: slack [get_full_name $port] [get_property $port slack_max]"
}
report_checks -path_delay min -to u_gated/D -format full_clock
"""


# The timer passes no rising edge through the kit's clock gate once its test enable is held at 1, and times the gate
# when that pin is left unknown
def clock_gate_case(args):
    folder = args.out / "clock_gate"
    folder.mkdir(parents=True)
    (folder / "gate_case.v").write_text(GATE_NETLIST)
    (folder / "gate_case.tcl").write_text(GATE_SCRIPT)
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    libraries = f"{kit}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {kit}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    found = {}
    for held in (1, 0):
        result = subprocess.run(args.timer.split() + ["gate_case.tcl"], cwd=folder, capture_output=True, text=True,
                                env=dict(os.environ, GATE_LIBRARIES=libraries, GATE_HELD=str(held)))
        (folder / f"held_{held}.log").write_text(result.stdout + result.stderr)
        slacks = dict(re.findall(r"^gate: slack (\S+) (\S+)$", result.stdout, re.M))
        arrival = re.search(r"\^ u_gated/CLK", result.stdout) is not None
        found[held] = (slacks, arrival)
        say(f"      test enable {'held at 1' if held else 'unknown'}: slacks {slacks}, "
            f"gated clock {'arrives' if arrival else 'absent'}")
    held_slacks, held_arrival = found[1]
    open_slacks, open_arrival = found[0]
    untimed = lambda value: not re.match(r"^-?[0-9.]+$", value or "") or abs(float(value)) > 1e20
    reproduced = untimed(held_slacks.get("q_gated")) and untimed(held_slacks.get("enable")) and not held_arrival
    timed = open_arrival and len(open_slacks) == 3 and not any(untimed(value) for value in open_slacks.values())
    return reproduced and timed


def run_check(args, views, out, options):
    command = [sys.executable, str(ROOT / "checks" / "handoff_readback.py"), "--router", args.router,
               "--timer", args.timer, "--views", str(views), "--out", str(out)] + options
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "      "))]
    return result.returncode, time.monotonic() - start, lines, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "readback_test")
    args = parser.parse_args()

    missing = [name for name in VIEWS if not (args.views / name).is_file()]
    if missing:
        say(f"FAIL  views missing in {args.views}: {', '.join(missing)}")
        return 1
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    failures = 0

    # The timer's own behaviour at a clock gate held open
    caught = clock_gate_case(args)
    say(f"{'pass' if caught else 'FAIL'}  clock gate held open: the timer leaves the gated register untimed, and times "
        f"it once the test enable is left unknown")
    failures += not caught

    for number, (name, view, spoil, options, expected) in enumerate(CASES, 1):
        # Link every view into a folder of its own, and write the spoiled one in place of its link
        folder = args.out / f"case{number}"
        views = folder / "views"
        views.mkdir(parents=True)
        for other in VIEWS:
            if other != view:
                os.symlink((args.views / other).resolve(), views / other)
        spoiled = spoil((args.views / view).read_text(errors="replace"))
        if spoiled is None:
            say(f"FAIL  {name}: the copy could not be spoiled")
            failures += 1
            continue
        (views / view).write_text(spoiled)
        code, seconds, lines, output = run_check(args, views, folder / "out", options)
        caught = code == 1 and re.search(expected, output) is not None
        say(f"{'pass' if caught else 'FAIL'}  {name}: exit {code} in {seconds:.1f} s"
            f"{'' if caught else f', no fault matching {expected}'}")
        for line in lines[:4]:
            say(f"      {line.strip()}")
        failures += not caught

    # The real views must pass the same sessions
    code, seconds, lines, output = run_check(args, args.views, args.out / "real", REAL)
    last = output.strip().splitlines()[-1:] or [""]
    say(f"{'pass' if code == 0 else 'FAIL'}  real views: exit {code} in {seconds:.1f} s, {last[0]}")
    for line in [line for line in lines if not line.strip().startswith("note:")][:8]:
        say(f"      {line.strip()}")
    failures += code != 0

    say(f"handoff readback tests: {'all caught, real views pass' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
