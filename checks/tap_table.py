#!/usr/bin/env python3
# TAP instruction table from the RTL and the interface document

import argparse
import re
import sys

REQUIRED = ("IDCODE", "SCAN_MODE", "MBIST_RUN", "MBIST_STATUS")


class ParseError(Exception):
    pass


def find(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if not match:
        raise ParseError(f"no {what}")
    return match


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        depth += char in "{(["
        depth -= char in "})]"
        if char == "," and depth == 0:
            parts.append(text[start:index].strip())
            start = index + 1
    parts.append(text[start:].strip())
    return parts


class Tap:
    def __init__(self, text):
        self.text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        for high, low, name in re.findall(r"\blogic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*[,;)=\n]", self.text):
            self.widths[name] = int(high) - int(low) + 1 if high else 1
        self.parameters = dict(re.findall(r"\bparameter\s+logic\s*\[\d+:\d+\]\s*(\w+)\s*=\s*([\w']+)", self.text))
        self.assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*(.*?);", self.text, re.S))

        # Instruction codes
        self.ir_width = self.width("ir_shift")
        self.codes = {}
        for size, name, base, digits in re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s*INSTR_(\w+)\s*=\s*(\d+)'b([01_]+)\s*;",
                                                   self.text):
            digits = digits.replace("_", "")
            if int(size) + 1 != self.ir_width or int(base) != self.ir_width or len(digits) != self.ir_width:
                raise ParseError(f"INSTR_{name} is not {self.ir_width} bits wide")
            self.codes[name] = digits
        if not self.codes:
            raise ParseError("no INSTR_ codes")
        if len(set(self.codes.values())) != len(self.codes):
            raise ParseError("two instructions share a code")
        missing = [name for name in REQUIRED if name not in self.codes]
        if missing:
            raise ParseError(f"no instruction {', '.join(missing)}")

        # Instruction register capture and reset value
        capture_ir = find(r"state\s*==\s*CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*INSTR_(\w+)\s*;", self.text,
                          "instruction capture").group(1)
        self.capture_ir = self.codes[capture_ir]
        self.reset = find(r"if\s*\(!trst_n\)\s*begin\s*instruction\s*<=\s*INSTR_(\w+)\s*;", self.text,
                          "instruction reset").group(1)

        # Data register capture and shift for each instruction
        self.capture = self.cases("CAPTURE_DR")
        self.shift = self.cases("SHIFT_DR")
        for label in list(self.capture) + list(self.shift):
            if label != "default" and label not in self.codes:
                raise ParseError(f"case label {label} is no instruction")

        # Shift order, from the bit that drives TDO
        find(r"tdo\s*<=\s*\(state\s*==\s*SHIFT_IR\)\s*\?\s*ir_shift\[0\]\s*:\s*dr_shift\[0\]\s*;", self.text,
             "TDO from bit 0 of the shift registers")

        # Test controls that follow the current instruction
        update = find(r"state\s*==\s*UPDATE_IR\)\s*begin(.*?)\bend\b", self.text, "instruction update").group(1)
        self.effects = {}
        for output, name in re.findall(r"(\w+)\s*<=\s*ir_shift\s*==\s*INSTR_(\w+)\s*;", update):
            if name not in self.codes:
                raise ParseError(f"{output} follows unknown instruction {name}")
            self.effects.setdefault(name, []).append(output)

    def width(self, expression):
        expression = expression.strip()
        match = re.fullmatch(r"(\d+)'[bhd][\w]+", expression)
        if match:
            return int(match.group(1))
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
        if match:
            return int(match.group(2)) - int(match.group(3)) + 1
        if expression.startswith("{") and expression.endswith("}"):
            return sum(self.width(part) for part in split_top(expression[1:-1]))
        match = re.fullmatch(r"\w+\s*\?\s*(.+?)\s*:\s*(.+)", expression)
        if match:
            return max(self.width(match.group(1)), self.width(match.group(2)))
        if expression in self.widths:
            return self.widths[expression]
        raise ParseError(f"no width for {expression}")

    def cases(self, state):
        body = find(rf"state\s*==\s*{state}\)\s*begin\s*case\s*\(instruction\)(.*?)endcase", self.text,
                    f"{state} case").group(1)
        entries = {}
        for named, default, expression in re.findall(r"(?:INSTR_(\w+)|(default))\s*:\s*dr_shift\s*<=\s*(.*?);", body):
            entries[named or default] = expression.strip()
        if not entries:
            raise ParseError(f"no entries in the {state} case")
        return entries

    def entry(self, table, name, what):
        if name in table:
            return table[name]
        if "default" in table:
            return table["default"]
        raise ParseError(f"no {what} for {name}")

    def length(self, name):
        expression = self.entry(self.shift, name, "shift")
        if not (expression.startswith("{") and expression.endswith("}")):
            raise ParseError(f"shift of {name} is no concatenation: {expression}")
        parts = split_top(expression[1:-1])
        if "tdi" not in parts:
            raise ParseError(f"shift of {name} takes no tdi")
        return 1 + sum(self.width(part) for part in parts[parts.index("tdi") + 1:])

    # Name each field of a captured value within the shifted bits, most significant first
    def fields(self, expression, low, keep):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            found = []
            position = low + self.width(expression)
            for part in split_top(expression[1:-1]):
                position -= self.width(part)
                found += self.fields(part, position, keep)
            return found
        high = low + self.width(expression) - 1
        if low >= keep:
            return []
        bits = f"[{min(high, keep - 1)}]" if min(high, keep - 1) == low else f"[{min(high, keep - 1)}:{low}]"
        if re.fullmatch(r"\d+'[bhd][0_]+", expression):
            return []
        if expression in self.parameters:
            match = re.fullmatch(r"\d+'h([0-9A-Fa-f_]+)", self.parameters[expression])
            return [f"{bits} 0x{match.group(1).upper()}" if match and keep > high else f"{bits} {expression}"]
        if expression in self.assigns:
            return self.fields(self.assigns[expression], low, keep)
        match = re.fullmatch(r"(\w+)\s*\?\s*(\w+)\s*:\s*\d+'[bhd][0_]+", expression)
        if match:
            return [f"{bits} {match.group(2)} while {match.group(1)}, else 0"]
        if re.fullmatch(r"\w+", expression):
            return [f"{bits} {expression}"]
        raise ParseError(f"can't describe the capture {expression}")

    # Give each captured bit as 0, 1 or the signal that drives it, least significant first
    def capture_bits(self, name):
        length = self.length(name)
        bits = self.bit_sources(self.entry(self.capture, name, "capture"))
        return (bits + ["0"] * length)[:length]

    def bit_sources(self, expression):
        expression = expression.strip()
        if expression.startswith("{") and expression.endswith("}"):
            bits = []
            for part in reversed(split_top(expression[1:-1])):
                bits += self.bit_sources(part)
            return bits
        width = self.width(expression)
        value = self.parameters.get(expression, expression)
        match = re.fullmatch(r"(\d+)'([bhd])([0-9A-Fa-f_]+)", value)
        if match:
            number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [str(number >> bit & 1) for bit in range(width)]
        if expression in self.assigns:
            return self.bit_sources(self.assigns[expression])
        match = re.fullmatch(r"(\w+)\s*\?\s*(\w+)\s*:\s*\d+'[bhd][0_]+", expression)
        if match:
            return [f"{match.group(2)}[{bit}] while {match.group(1)}" for bit in range(width)]
        return [expression] * width

    def captures(self, name):
        length = self.length(name)
        found = self.fields(self.entry(self.capture, name, "capture"), 0, length)
        if length == 1 and not found:
            return "0"
        return ", ".join(found) if found else "0"

    def rows(self):
        rows = []
        for name, code in sorted(self.codes.items(), key=lambda item: item[1]):
            effects = [f"{output} high while current" for output in self.effects.get(name, [])]
            if name == self.reset:
                effects.append("current after reset")
            rows.append((name, f"0b{code}", str(self.length(name)), self.captures(name), ", ".join(effects) or "none"))
        ones = "1" * self.ir_width
        if ones in self.codes.values():
            raise ParseError(f"the all-ones code {ones} is not BYPASS")
        unused = [format(value, f"0{self.ir_width}b") for value in range(2 ** self.ir_width)]
        unused = [code for code in unused if code not in self.codes.values() and code != ones]
        if "default" not in self.shift or "default" not in self.capture:
            raise ParseError("no default data register for BYPASS")
        rows.append(("BYPASS", f"0b{ones}" + (", " + ", ".join(f"0b{code}" for code in unused) if unused else ""),
                     str(self.length("BYPASS")), self.captures("BYPASS"), "none"))
        return rows


INTERFACE_HEADER = ["Instruction", "Code", "Data register bits", "Captures", "Effect"]
STATUS_HEADER = ["Bit", "Name", "Meaning"]
STATUS_CAPTURE = "the MBIST status word"


def plain(cell):
    return re.sub(r"``([^`]*)``", r"\1", cell).strip()


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^[^\n]+\n[-=~^]{{3,}}\n|\Z)", text, re.S | re.M)
    if not match:
        raise ParseError(f"no section {title}")
    return match.group(1)


# Read every list-table of a section as a header and rows of cells
def list_tables(text):
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        index += 1
        options, rows = {}, []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index]
            stripped = line.strip()
            index += 1
            if not stripped:
                continue
            option = re.fullmatch(r":([\w-]+):\s*(.*)", stripped)
            if option and not rows:
                options[option.group(1)] = option.group(2)
            elif stripped.startswith("* - "):
                rows.append([stripped[4:].strip()])
            elif stripped.startswith("- ") and rows:
                rows[-1].append(stripped[2:].strip())
            elif rows:
                rows[-1][-1] += " " + stripped
            else:
                raise ParseError(f"can't read the list-table line '{stripped}'")
        if options.get("header-rows") != "1" or not rows:
            raise ParseError("a list-table without one header row")
        for row in rows:
            if len(row) != len(rows[0]):
                raise ParseError(f"list-table row '{' | '.join(row)}' has {len(row)} cells, the header {len(rows[0])}")
        tables.append(([plain(cell) for cell in rows[0]], rows[1:]))
    return tables


def table_with(tables, header, what):
    found = [rows for head, rows in tables if head == header]
    if len(found) != 1:
        raise ParseError(f"{len(found)} {what} tables with the columns {', '.join(header)}")
    return found[0]


def number(text):
    text = text.replace("_", "")
    if re.fullmatch(r"0x[0-9A-Fa-f]+", text):
        return int(text, 16)
    if re.fullmatch(r"0b[01]+", text):
        return int(text, 2)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


class Interface:
    def __init__(self, text):
        body = section(text, "Test access port")
        found = find(r"instruction register has (\d+) bits and captures 0b([01]+)\.", body,
                     "instruction register width and capture")
        self.ir_width = int(found.group(1))
        self.capture_ir = found.group(2)
        if len(self.capture_ir) != self.ir_width:
            raise ParseError(f"the instruction capture 0b{self.capture_ir} is not {self.ir_width} bits")
        tables = list_tables(body)

        # Instruction table
        self.instructions = {}
        self.by_code = {}
        unused_name = None
        for cells in table_with(tables, INTERFACE_HEADER, "instruction"):
            name = re.fullmatch(r"``(\w+)``", cells[0])
            if not name:
                raise ParseError(f"can't read the instruction '{cells[0]}'")
            name = name.group(1)
            codes = re.fullmatch(r"(0b[01]+(?:(?:, | and )0b[01]+)*)( and every unused code)?", cells[1])
            if not codes:
                raise ParseError(f"can't read the code '{cells[1]}' of {name}")
            bits = re.fullmatch(r"\d+", cells[2])
            if not bits:
                raise ParseError(f"can't read the data register bits '{cells[2]}' of {name}")
            capture = STATUS_CAPTURE if cells[3] == STATUS_CAPTURE else number(cells[3])
            if capture is None:
                raise ParseError(f"can't read the capture '{cells[3]}' of {name}")
            if name in self.instructions:
                raise ParseError(f"{name} is listed twice")
            self.instructions[name] = (int(bits.group(0)), capture, plain(cells[4]))
            for code in re.findall(r"0b([01]+)", codes.group(1)):
                if len(code) != self.ir_width:
                    raise ParseError(f"the code 0b{code} of {name} is not {self.ir_width} bits")
                if code in self.by_code:
                    raise ParseError(f"0b{code} is given to {self.by_code[code]} and {name}")
                self.by_code[code] = name
            if codes.group(2):
                if unused_name:
                    raise ParseError(f"both {unused_name} and {name} take every unused code")
                unused_name = name
        for value in range(2 ** self.ir_width):
            code = format(value, f"0{self.ir_width}b")
            if code not in self.by_code:
                if not unused_name:
                    raise ParseError(f"no instruction for 0b{code}")
                self.by_code[code] = unused_name

        # Status word of MBIST_STATUS
        self.status = {}
        for cells in table_with(tables, STATUS_HEADER, "status"):
            span = re.fullmatch(r"(\d+)(?::(\d+))?", cells[0])
            if not span:
                raise ParseError(f"can't read the status bit '{cells[0]}'")
            high, low = int(span.group(1)), int(span.group(2) or span.group(1))
            name = plain(cells[1])
            macros = re.findall(r"``(u_\w+\[\d+\])``", cells[2])
            fail = re.fullmatch(r"FAIL\[(\d+)\]", name)
            if fail:
                if high != low or int(fail.group(1)) != low or len(macros) != 1:
                    raise ParseError(f"status bit {cells[0]} {name} must be one bit naming one macro: '{cells[2]}'")
                meaning = ("FAIL", macros[0])
            elif name in ("DONE", "RUNNING") and high == low and not macros:
                meaning = (name, None)
            elif name == "none" and cells[2] == "0":
                meaning = ("ZERO", None)
            else:
                raise ParseError(f"can't read the status bit {cells[0]} '{cells[1]}': '{cells[2]}'")
            for bit in range(low, high + 1):
                if bit in self.status:
                    raise ParseError(f"status bit {bit} is listed twice")
                self.status[bit] = meaning
        if "MBIST_STATUS" not in self.instructions:
            raise ParseError("no MBIST_STATUS instruction")
        width = self.instructions["MBIST_STATUS"][0]
        if sorted(self.status) != list(range(width)):
            raise ParseError(f"the status bits are not exactly 0 to {width - 1}")
        for name in ("DONE", "RUNNING"):
            if [meaning[0] for meaning in self.status.values()].count(name) != 1:
                raise ParseError(f"no single {name} bit")
        macros = [meaning[1] for meaning in self.status.values() if meaning[0] == "FAIL"]
        if len(set(macros)) != len(macros):
            raise ParseError("a macro has two fail flags")

    def bit_of(self, name):
        return next(bit for bit, meaning in self.status.items() if meaning[0] == name)

    def fail_bits(self):
        return {meaning[1]: bit for bit, meaning in self.status.items() if meaning[0] == "FAIL"}

    def describe(self, bit):
        kind = self.status.get(bit, ("ZERO", None))[0]
        label = {"FAIL": f"FAIL[{bit}]", "ZERO": "always 0"}.get(kind, kind)
        return f"{bit} ({label})"


def read_interface(path):
    return Interface(open(path).read())


# Name the instruction that the RTL decodes for each code
def rtl_name(tap, code):
    for name, value in tap.codes.items():
        if value == code:
            return name
    return "BYPASS"


# Compare the RTL table with the interface document
def compare_rtl(tap, interface):
    problems = []
    if tap.ir_width != interface.ir_width:
        problems.append(f"instruction register: RTL {tap.ir_width} bits, interface {interface.ir_width}")
    if tap.capture_ir != interface.capture_ir:
        problems.append(f"instruction capture: RTL 0b{tap.capture_ir}, interface 0b{interface.capture_ir}")
    if problems:
        return problems
    for value in range(2 ** tap.ir_width):
        code = format(value, f"0{tap.ir_width}b")
        name = rtl_name(tap, code)
        documented = interface.by_code[code]
        if name != documented:
            problems.append(f"0b{code}: RTL {name}, interface {documented}")
            continue
        bits, capture, _ = interface.instructions[documented]
        if tap.length(name) != bits:
            problems.append(f"0b{code} {name}: RTL {tap.length(name)} bits, interface {bits}")
        sources = tap.capture_bits(name)
        if isinstance(capture, int):
            constant = all(source in "01" for source in sources)
            value_rtl = sum(int(source) << bit for bit, source in enumerate(sources)) if constant else None
            if value_rtl != capture:
                problems.append(f"0b{code} {name}: RTL captures {tap.captures(name)}, interface 0x{capture:X}")
        elif len(sources) == len(interface.status):
            for bit, source in enumerate(sources):
                if (interface.status[bit][0] == "ZERO") != (source == "0"):
                    problems.append(f"0b{code} {name}: RTL captures {source} in status bit {bit}, "
                                    f"interface {interface.describe(bit)}")
    return problems


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def write_rst(path, header, rows, tap, intro=""):
    with open(path, "w") as out:
        out.write("TAP instructions\n================\n\n")
        out.write(f"{intro}The instruction register has {tap.ir_width} bits and captures 0b{tap.capture_ir}. "
                  f"Every data register shifts least significant bit first.\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            out.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                out.write(f"     - {cell}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("tsv")
    parser.add_argument("rst")
    parser.add_argument("--interface", help="interface document whose TAP table the RTL must match")
    args = parser.parse_args()
    print(f"tap table: reading {args.rtl}")
    try:
        tap = Tap(open(args.rtl).read())
        rows = tap.rows()
        problems = []
        if args.interface:
            print(f"tap table: comparing with {args.interface}")
            problems = compare_rtl(tap, read_interface(args.interface))
    except (ParseError, OSError) as error:
        print(f"tap table: FAILED, {error}")
        return 1
    for problem in problems:
        print(f"tap table:     {problem}")
    if problems:
        print(f"tap table: FAILED, {len(problems)} differences from the interface document")
        return 1
    header = ("Instruction", "Code", "Data register bits", "Captures", "Effect")
    write_tsv(args.tsv, header, rows)
    write_rst(args.rst, header, rows, tap)
    for row in rows:
        print("      " + " | ".join(row))
    print(f"tap table: {len(rows)} instructions written to {args.tsv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
