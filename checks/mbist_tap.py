#!/usr/bin/env python3
# MBIST through the TAP, with good memories and with each macro failing in turn

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelib  # noqa: E402
import tap_table  # noqa: E402

MACROS = [f"u_chan_buf[{index}]" for index in range(8)] + [f"u_work[{index}]" for index in range(4)]
DONE = 1 << 12
STATUS_LINE = re.compile(r"^MBIST_STATUS (before|after|again) 0x([0-9a-fA-FxXzZ]{4})$")


def macro_names(mask):
    return ", ".join(name for bit, name in enumerate(MACROS) if mask >> bit & 1) or "none"


# Run MBIST once and list what went wrong
def run(words, listing, out, name, plusargs, expected, fault, timeout):
    log = out / f"mbist_{name}.log"
    if words is None:
        lines = gatelib.require(log, "saved log").read_text().splitlines()
        code, seconds = 0, 0.0
        print(f"mbist: {name} run read from {log}", flush=True)
    else:
        code, lines, seconds = gatelib.simulate(words, listing, "mbist_tap_tb", plusargs, log, timeout)
        print(f"mbist: {name} run, exit {code} after {seconds:.0f} s", flush=True)
    if words is None and not any(line.startswith("MBIST DONE") for line in lines):
        problems = ["the saved log does not reach MBIST DONE"]
    else:
        problems = []
    problems += [line.strip() for line in lines if line.lstrip().startswith("ERROR")]
    if code != 0:
        problems.append(f"simulator exit {code}")
    statuses = {}
    for line in lines:
        match = STATUS_LINE.match(line.strip())
        if match:
            statuses[match.group(1)] = match.group(2).lower()
    for when in ("before", "after", "again"):
        if when not in statuses:
            problems.append(f"no MBIST_STATUS {when} the run")
        elif not re.fullmatch(r"[0-9a-f]{4}", statuses[when]):
            problems.append(f"MBIST_STATUS {when} the run has unknown bits: 0x{statuses[when]}")
    values = {when: int(text, 16) for when, text in statuses.items() if re.fullmatch(r"[0-9a-f]{4}", text)}
    if values.get("before", 0) != 0:
        problems.append(f"MBIST_STATUS 0x{values['before']:04x} before any run, expected 0x0000")
    if "after" in values and values["after"] != DONE | expected:
        problems.append(f"MBIST_STATUS 0x{values['after']:04x}, expected 0x{DONE | expected:04x} "
                        f"(failed: {macro_names(values['after'] & 0xfff)}; expected: {macro_names(expected)})")
    if "after" in values and "again" in values and values["again"] != values["after"]:
        problems.append(f"second read 0x{values['again']:04x} differs from 0x{values['after']:04x}")

    # The model must have armed its fault in exactly the named macro
    armed = [line for line in lines if "stuck at 1" in line]
    if fault is None and armed:
        problems.append(f"a macro fault is armed in the good run: {armed[0].strip()}")
    if fault is not None and (len(armed) != 1 or fault not in armed[0]):
        problems.append(f"fault {fault} armed in {len(armed)} macros")
    return problems, values.get("after"), seconds


# Name each set bit of a status word as the interface document does
def status_problems(interface, status, fault):
    if status is None:
        return ["no known MBIST_STATUS to compare"]
    fails = {interface.status[bit][1] for bit in range(16) if status >> bit & 1 and
             interface.status.get(bit, ("ZERO",))[0] == "FAIL"}
    problems = []
    for bit in range(16):
        kind = interface.status.get(bit, ("ZERO", None))[0]
        if status >> bit & 1 and kind in ("ZERO", "RUNNING"):
            problems.append(f"bit {interface.describe(bit)} is set after the run")
    if not status >> interface.bit_of("DONE") & 1:
        problems.append(f"DONE (bit {interface.bit_of('DONE')}) is not set")
    if fails != ({fault} if fault else set()):
        problems.append(f"the interface names the set fail bits {', '.join(sorted(fails)) or 'none'}, "
                        f"the failing macro is {fault or 'none'}")
    return problems


def status_rows(interface, results):
    rows = []
    for name, fault, _, status, _, _ in results:
        bits = [bit for bit in range(16) if status is not None and status >> bit & 1]
        named = [interface.status[bit][1] for bit in bits if interface.status.get(bit, ("ZERO",))[0] == "FAIL"]
        rows.append((f"{fault} failing" if fault else "good memories",
                     "unknown" if status is None else f"0x{status:04X}",
                     ", ".join(interface.describe(bit) for bit in bits) or "none",
                     ", ".join(named) or "none"))
    return rows


def write_status_table(tsv, rst, rows, design):
    header = ("Case", "MBIST_STATUS", "Bits set", "Failing macro named by the interface")
    tap_table.write_tsv(tsv, header, rows)
    with open(rst, "w") as out:
        out.write("MBIST status\n============\n\n")
        out.write(f"Each row is one MBIST run through the TAP on {design}, with good memories or with one macro "
                  "whose read bit 0 is stuck at 1. ``MBIST_STATUS`` was read after the run, and each set bit is "
                  "named as the Test access port section of the interface document gives it.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            out.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                out.write(f"     - {cell}\n")
    print(f"mbist: status table written to {tsv} and {rst}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL instead of a netlist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator")
    parser.add_argument("--fault", nargs="+", default=MACROS, choices=MACROS, metavar="MACRO",
                        help="macros to fail, one run each (default: all twelve)")
    parser.add_argument("--expect", default="fault", choices=["fault", "pass"],
                        help="what the run with the failing macro must report")
    parser.add_argument("--hold-cycles", type=int, default=3500)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-logs", action="store_true", help="read the logs saved in --out instead of simulating")
    parser.add_argument("--status-table", nargs=2, type=Path, metavar=("TSV", "RST"),
                        help="write the status word of every run, checked against the interface document")
    parser.add_argument("--interface", type=Path, default=gatelib.ROOT / "doc" / "interface.rst")
    args = parser.parse_args()
    if args.rtl == (args.netlist is not None) and not args.from_logs:
        parser.error("give a netlist or --rtl")
    if not args.from_logs and not args.simulator:
        parser.error("give --simulator, or --from-logs")
    args.out.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    design = "the RTL" if args.rtl else args.netlist or f"the logs in {args.out}"
    report = [f"MBIST through the TAP on {design}", ""]

    runs = [("good", [], 0, None)]
    for fault in args.fault:
        expected = 1 << MACROS.index(fault) if args.expect == "fault" else 0
        runs.append((f"faulty_{fault.replace('[', '').replace(']', '')}", [f"+sram_fault={fault}"], expected, fault))
    results = []
    interface = None
    try:
        if args.status_table:
            interface = tap_table.read_interface(args.interface)
            documented = set(interface.fail_bits())
            if documented != set(MACROS):
                raise gatelib.CheckError(f"the interface's fail bits name {', '.join(sorted(documented))}, "
                                         f"not the twelve macros")
            print(f"mbist: status bits read from {args.interface}", flush=True)
        if args.from_logs:
            words, listing = None, None
        else:
            words = gatelib.simulator_words(args.simulator)
            files = [*gatelib.design_files(args.out, None if args.rtl else args.netlist),
                     gatelib.ROOT / "tb" / "mbist_tap_tb.sv"]
            listing = gatelib.write_list(args.out, "mbist_files.f", files)
        for name, plusargs, expected, fault in runs:
            problems, status, seconds = run(words, listing, args.out, name,
                                            [*plusargs, f"+hold_cycles={args.hold_cycles}"],
                                            expected, fault, args.timeout)
            if interface is not None:
                problems += [f"interface: {problem}" for problem in status_problems(interface, status, fault)]
            results.append((name, fault, expected, status, problems, seconds))
    except (gatelib.CheckError, tap_table.ParseError, OSError) as error:
        print(f"mbist: FAIL, {error}")
        gatelib.write_report(args.out, "mbist_tap.txt", report + [f"FAIL: {error}"])
        return 1

    report += ["run                 fault           expected  MBIST_STATUS  result  time"]
    failed = 0
    for name, fault, expected, status, problems, seconds in results:
        shown = "unknown" if status is None else f"0x{status:04x}"
        line = (f"{name:18}  {fault or 'none':14}  0x{DONE | expected:04x}    {shown:12}  "
                f"{'FAIL' if problems else 'pass':6}  {seconds:.0f} s")
        report.append(line)
        print(f"mbist: {line}", flush=True)
        for problem in problems:
            report.append(f"    {problem}")
            print(f"mbist:     {problem}", flush=True)
        failed += bool(problems)
    if interface is not None:
        rows = status_rows(interface, results)
        report += ["", "case                    MBIST_STATUS  bits set                  macro named by the interface"]
        report += [f"{row[0]:22}  {row[1]:12}  {row[2]:24}  {row[3]}" for row in rows]
        for path in args.status_table:
            path.unlink(missing_ok=True)
        if not failed:
            for path in args.status_table:
                path.parent.mkdir(parents=True, exist_ok=True)
            write_status_table(*args.status_table, rows, "the RTL" if args.rtl else "the gate-level netlist")
    verdict = "PASS" if not failed else f"FAIL, {failed} of {len(results)} runs"
    report += ["", f"{verdict} in {time.time() - begin:.0f} s"]
    print(f"mbist: {verdict} in {time.time() - begin:.0f} s")
    gatelib.write_report(args.out, "mbist_tap.txt", report)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
