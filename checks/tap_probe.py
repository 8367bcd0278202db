#!/usr/bin/env python3
# TAP table measured on the netlist

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelib  # noqa: E402
import tap_table  # noqa: E402

IR_LINE = re.compile(r"^TAP IR bits (\d+|none) first_out ([01xzXZ]+)$")
DR_LINE = re.compile(r"^TAP DR ([01xzXZ]+) bits (\d+|none) first_out ([01xzXZ]+)$")
HEADER = ("Instruction", "Code", "Data register bits", "Captures", "Effect")


class Probe:
    def __init__(self, lines):
        self.ir = None
        self.dr = {}
        for line in lines:
            line = line.strip()
            match = IR_LINE.match(line)
            if match:
                self.ir = (None if match.group(1) == "none" else int(match.group(1)), match.group(2).lower())
            match = DR_LINE.match(line)
            if match:
                code = match.group(1).lower()
                if code in self.dr:
                    raise tap_table.ParseError(f"code 0b{code} probed twice")
                self.dr[code] = (None if match.group(2) == "none" else int(match.group(2)), match.group(3).lower())
        if self.ir is None:
            raise tap_table.ParseError("no instruction register line in the probe log")
        if not any("TAP probe done" in line for line in lines):
            raise tap_table.ParseError("the probe did not finish")

    # Value of the first bits out, or None where one is unknown
    @staticmethod
    def value(first_out, bits):
        captured = first_out[:bits]
        if len(captured) < bits or not re.fullmatch(r"[01]*", captured):
            return None
        return sum(int(bit) << index for index, bit in enumerate(captured))


def hex_text(value, bits):
    if bits == 1:
        return str(value)
    digits = f"{value:0{(bits + 3) // 4}X}"
    groups = [digits[max(0, end - 4):end] for end in range(len(digits), 0, -4)]
    return "0x" + "_".join(reversed(groups))


# Compare the probe with the RTL and with the interface document
def compare(probe, tap, interface):
    problems = []
    ir_bits, ir_out = probe.ir
    ir_capture = tap.capture_ir[::-1]
    if ir_bits != tap.ir_width or ir_bits != interface.ir_width:
        shown = ir_bits if ir_bits is not None else "no"
        problems.append(f"instruction register: probed {shown} bits, RTL {tap.ir_width}, "
                        f"interface {interface.ir_width}")
    elif ir_out[:ir_bits] != ir_capture or ir_capture != interface.capture_ir[::-1]:
        problems.append(f"instruction register: probed capture 0b{ir_out[:ir_bits][::-1]}, "
                        f"RTL 0b{tap.capture_ir}, interface 0b{interface.capture_ir}")

    for value in range(2 ** tap.ir_width):
        code = format(value, f"0{tap.ir_width}b")
        if code not in probe.dr:
            problems.append(f"0b{code}: not probed")
            continue
        bits, first_out = probe.dr[code]
        name = tap_table.rtl_name(tap, code)
        documented = interface.by_code.get(code)
        label = f"0b{code} {name}"
        if documented != name:
            problems.append(f"{label}: the interface names 0b{code} {documented}")
            continue
        rtl_bits = tap.length(name)
        doc_bits, doc_capture, _ = interface.instructions[name]
        if bits != rtl_bits or bits != doc_bits:
            problems.append(f"{label}: probed {bits if bits is not None else 'no'} bits, RTL {rtl_bits}, "
                            f"interface {doc_bits}")
            continue

        # Bits after the register are the zeros shifted in behind the capture
        if set(first_out[bits:]) - {"0"}:
            problems.append(f"{label}: bits after the first {bits} are {first_out[bits:]}, not the zeros shifted in")

        # Captured bits against the RTL's constants, and every bit known
        captured = first_out[:bits]
        for index, (seen, source) in enumerate(zip(captured, tap.capture_bits(name))):
            if seen not in "01":
                problems.append(f"{label}: captured bit {index} is {seen}")
            elif source in "01" and seen != source:
                problems.append(f"{label}: captured bit {index} is {seen}, the RTL gives {source}")

        # Captured value against the interface
        measured = Probe.value(first_out, bits)
        if measured is None:
            continue
        if isinstance(doc_capture, int):
            if measured != doc_capture:
                problems.append(f"{label}: captured {hex_text(measured, bits)}, "
                                f"interface {hex_text(doc_capture, bits)}")
        else:
            # The core is held in reset, so no run has ended: DONE and RUNNING read 0 and the fail flags with them
            for index in range(bits):
                if measured >> index & 1:
                    problems.append(f"{label}: status bit {interface.describe(index)} is 1 with rst_n held")
    return problems


# Group the codes by instruction as the RTL table does
def rows(probe, tap):
    effects = {row[0]: row[4] for row in tap.rows()}
    grouped = {}
    for value in range(2 ** tap.ir_width):
        code = format(value, f"0{tap.ir_width}b")
        grouped.setdefault(tap_table.rtl_name(tap, code), []).append(code)
    table = []
    for name, code_text, _, _, _ in tap.rows():
        codes = grouped[name]
        if name == "BYPASS":
            codes = sorted(codes, key=lambda code: (code != "1" * tap.ir_width, code))
        lengths = sorted({probe.dr[code][0] for code in codes}, key=str)
        captures = sorted({hex_text(Probe.value(probe.dr[code][1], probe.dr[code][0]), probe.dr[code][0])
                           for code in codes})
        if name == "MBIST_STATUS":
            captures = [f"{capture} (status word, no run)" for capture in captures]
        effect = effects[name]
        table.append((name, ", ".join(f"0b{code}" for code in codes), ", ".join(map(str, lengths)),
                      ", ".join(captures), f"{effect} (from the RTL)"))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--rtl", type=Path, default=gatelib.ROOT / "rtl" / "jtag_tap.sv", help="the TAP's RTL")
    parser.add_argument("--interface", type=Path, default=gatelib.ROOT / "doc" / "interface.rst")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator")
    parser.add_argument("--log", type=Path, help="read this probe log instead of simulating")
    parser.add_argument("--tsv", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if (args.log is None) == (args.netlist is None):
        parser.error("give a netlist or --log")
    args.out.mkdir(parents=True, exist_ok=True)
    begin = time.time()

    # Read the RTL table and the interface document
    try:
        tap = tap_table.Tap(args.rtl.read_text())
        tap.rows()
        interface = tap_table.read_interface(args.interface)
    except (tap_table.ParseError, OSError) as error:
        print(f"tap probe: FAIL, {error}")
        return 1
    print(f"tap probe: RTL {args.rtl}, interface {args.interface}", flush=True)

    # Run the probe, or take a saved log
    try:
        if args.log is None:
            words = gatelib.simulator_words(args.simulator)
            files = [*gatelib.design_files(args.out, args.netlist), gatelib.ROOT / "tb" / "tap_probe_tb.sv"]
            listing = gatelib.write_list(args.out, "tap_probe_files.f", files)
            log = args.out / "tap_probe.log"
            code, lines, seconds = gatelib.simulate(words, listing, "tap_probe_tb", [], log, args.timeout)
            print(f"tap probe: simulation exit {code} after {seconds:.0f} s, log {log}", flush=True)
            if code != 0:
                raise gatelib.CheckError(f"simulator exit {code}")
        else:
            lines = gatelib.require(args.log, "probe log").read_text().splitlines()
            print(f"tap probe: reading {args.log}", flush=True)
        if any(line.lstrip().startswith("ERROR") for line in lines):
            raise gatelib.CheckError("the probe log holds an ERROR")
        probe = Probe(lines)
    except (gatelib.CheckError, tap_table.ParseError) as error:
        print(f"tap probe: FAIL, {error}")
        return 1

    # Compare, then write the measured table
    problems = compare(probe, tap, interface)
    for problem in problems:
        print(f"tap probe:     {problem}")
    if problems:
        print(f"tap probe: FAIL, {len(problems)} differences")
        return 1
    table = rows(probe, tap)
    for row in table:
        print("      " + " | ".join(row))
    design = args.netlist or args.log
    for path, writer in ((args.tsv, "tsv"), (args.rst, "rst")):
        if path is None:
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        if writer == "tsv":
            tap_table.write_tsv(path, HEADER, table)
        else:
            tap_table.write_rst(path, HEADER, table, tap,
                                "Each register was measured through the TAP on the gate-level netlist, with "
                                "``rst_n`` and ``reg_rst_n`` held low. The effects are taken from the RTL, "
                                "because the probe does not observe them. ")
        print(f"tap probe: wrote {path}")
    print(f"tap probe: PASS, {2 ** tap.ir_width} codes of {design} agree with the RTL and the interface "
          f"in {time.time() - begin:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
