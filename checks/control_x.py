#!/usr/bin/env python3
# Four-state check of the control outputs after reset

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelib  # noqa: E402

# Outputs that are checked at every sample, then those checked only while their valid or enable is high
ALWAYS = ["chan_tready", "wgt_tvalid", "wgt_tlast", "wgt_tuser", "cfg_awready", "cfg_wready", "cfg_bvalid",
          "cfg_bresp", "cfg_arready", "cfg_rvalid", "cfg_rresp", "cfg_irq", "jtag_tdo_en", "scan_out"]
QUALIFIED = {"jtag_tdo": "jtag_tdo_en", "cfg_rdata": "cfg_rvalid", "wgt_tdata": "wgt_tvalid"}

# The run sends no channel packet, so wgt_tvalid never rises and wgt_tdata is never sampled
MAY_BE_UNSAMPLED = {"wgt_tdata"}

IDENT = 0x534C4E52
IDCODE = 0x1D07B001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL instead of a netlist")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--run-cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.rtl == (args.netlist is not None):
        parser.error("give a netlist or --rtl")
    args.out.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    design = f"the RTL of {args.design}" if args.rtl else args.netlist
    name = "rtl" if args.rtl else "netlist"
    report = [f"Control outputs after reset on {design}, from an unknown start", ""]

    try:
        words = gatelib.simulator_words(args.simulator)
        files = [*gatelib.design_files(args.out, None if args.rtl else args.netlist, args.design),
                 gatelib.ROOT / "tb" / "control_x_tb.sv"]
        listing = gatelib.write_list(args.out, f"control_x_{name}_files.f", files)
        code, lines, seconds = gatelib.simulate(words, listing, "control_x_tb", [f"+run_cycles={args.run_cycles}"],
                                                args.out / f"control_x_{name}.log", args.timeout)
        print(f"control-x: simulation exit {code} after {seconds:.0f} s", flush=True)
        errors = [line.strip() for line in lines if line.lstrip().startswith("ERROR")]
        if code != 0 or errors or not any(line.startswith("CONTROL X DONE") for line in lines):
            raise gatelib.CheckError(f"simulation exit {code}: {(errors or lines[-1:] or ['no output'])[0]}")
    except gatelib.CheckError as error:
        print(f"control-x: FAIL, {error}")
        gatelib.write_report(args.out, f"control_x_{name}.txt", report + [f"FAIL: {error}"])
        return 1

    # Gather the tallies and the first unknown samples
    tallies = {}
    shown = {}
    reads = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SUMMARY"] and len(words) == 4:
            tallies[words[1]] = (int(words[2]), int(words[3]))
        elif words[:1] == ["UNKNOWN"] and len(words) == 4:
            shown.setdefault(words[2], f"{words[3]} at {int(words[1]) / 1000:.3f} ns")
        elif words[:1] in (["IDENT"], ["IDCODE"]) and len(words) == 2:
            reads[words[0]] = words[1].lower()

    problems = []
    report.append("output        checked while   samples  unknown  result")
    for signal in [*ALWAYS, *QUALIFIED]:
        if signal not in tallies:
            problems.append(f"no tally for {signal}")
            continue
        count, unknown = tallies[signal]
        bad = unknown > 0 or (count == 0 and signal not in MAY_BE_UNSAMPLED)
        line = (f"{signal:12}  {QUALIFIED.get(signal, 'always'):14}  {count:7}  {unknown:7}  "
                f"{'FAIL' if bad else 'pass'}")
        if unknown:
            line += f"  (first {shown.get(signal, '?')})"
            problems.append(f"{signal} unknown in {unknown} of {count} samples")
        elif count == 0 and signal not in MAY_BE_UNSAMPLED:
            problems.append(f"{signal} never sampled")
        report.append(line)
        print(f"control-x: {line}", flush=True)

    # The register read and the TAP shift must have worked, or the qualified checks saw nothing
    for register, expected in (("IDENT", IDENT), ("IDCODE", IDCODE)):
        text = reads.get(register)
        if text != f"0x{expected:08x}":
            problems.append(f"{register} read {text}, expected 0x{expected:08x}")
    report.append(f"IDENT read {reads.get('IDENT')}, IDCODE read {reads.get('IDCODE')}")

    verdict = "PASS" if not problems else "FAIL"
    report += ["", *problems, f"{verdict} in {time.time() - begin:.0f} s"]
    for problem in problems:
        print(f"control-x: {problem}")
    print(f"control-x: {verdict} on {design} in {time.time() - begin:.0f} s")
    gatelib.write_report(args.out, f"control_x_{name}.txt", report)
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
