#!/usr/bin/env python3
# Reset audit of the gate-level netlist

import argparse
import gzip
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
X = 2
VALUE_TEXT = "01X"

# Kit files, as the equivalence job reads them
THRESHOLDS = ("L", "R", "SL")
LIBERTY_PARTS = ("AO_{}VT_SS_nldm_211120.lib.gz", "INVBUF_{}VT_SS_nldm_220122.lib.gz", "OA_{}VT_SS_nldm_211120.lib.gz",
                 "SEQ_{}VT_SS_nldm_220123.lib", "SIMPLE_{}VT_SS_nldm_211120.lib.gz")
MACRO_LIBERTY = ("fakeram_256x64.lib",)
CELL_LEF = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

# Functional mode under reset: the reset ports asserted, scan off
HELD_PORTS = {"rst_n": 0, "reg_rst_n": 0, "trst_n": 0, "scan_en": 0}

# Register values held from the first cycle on: the reset synchronizers' outputs asserted, and the TAP's
# scan mode and the MBIST mode off. Each flip-flop's own result is still worked out from its inputs.
FORCED_REGISTERS = {"u_rst_core.held": 0, "u_regs.u_rst_reg.held": 0, "u_sync_cfgrst.q": 0, "u_tap.scan_mode": 0,
                    "u_mbist.bist_mode": 0}

# One-edge reset: every reset asserted for the first edge alone, then released with the functional inputs idle.
# trst_n is released as well, and TMS held high keeps the TAP in Test-Logic-Reset on every TCK edge, so that the
# TAP's own logic, not a held reset, has to keep scan mode off.
IDLE_PORTS = {"scan_en": 0, "chan_tvalid": 0, "cfg_awvalid": 0, "cfg_wvalid": 0, "cfg_arvalid": 0, "cfg_bready": 1,
              "cfg_rready": 1, "wgt_tready": 1, "jtag_tms": 1}
RESET_EDGE_PORTS = {"rst_n": 0, "reg_rst_n": 0, "trst_n": 0, **IDLE_PORTS}
RELEASED_PORTS = {"rst_n": 1, "reg_rst_n": 1, "trst_n": 1, **IDLE_PORTS}

# Force only the reset synchronizers' outputs after the reset edge. The core reset clears both flops of the
# reg_rst_n synchronizer on that edge, and the TAP and MBIST modes must then stay off by their own logic.
RELEASED_REGISTERS = {"u_rst_core.held": 1, "u_regs.u_rst_reg.held": 1}
MODE_REGISTERS = {"u_tap.scan_mode": 0, "u_mbist.bist_mode": 0}

# Core edges per edge of each clock. reg_clk is the core clock halved and rises with it on the reset edge. TCK is
# asynchronous to both and is clocked on every core edge, because its rate matters only to the TAP, which stays in
# Test-Logic-Reset.
CLOCK_DIVIDERS = {"clk": 1, "reg_clk": 2, "tck": 1}

# Output data that a valid beside it qualifies, and outputs that only scan mode uses
QUALIFIED_OUTPUTS = {"wgt_tdata": "wgt_tvalid", "wgt_tuser": "wgt_tvalid", "wgt_tlast": "wgt_tvalid",
                     "cfg_rdata": "cfg_rvalid", "cfg_rresp": "cfg_rvalid", "cfg_bresp": "cfg_bvalid",
                     "jtag_tdo": "jtag_tdo_en"}
SCAN_OUTPUTS = ("scan_out",)

SUFFIX = re.compile(r"^(.*)\$_([A-Z0-9]+_[A-Z0-9]+)_$")


class AuditError(Exception):
    pass


def progress(message):
    print(f"reset-audit: {message}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif symbol.strip():
                if symbol not in "!'*&+|^()":
                    raise AuditError(f"can't parse function '{self.text}': '{symbol}'")
                self.tokens.append(("op", symbol))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        if not self.tokens:
            raise AuditError(f"empty function '{self.text}'")
        tree = self.parse_or()
        if self.index != len(self.tokens):
            raise AuditError(f"can't parse function '{self.text}' at token {self.index}")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    # An operand that follows another without an operator is ANDed with it
    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_unary(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            tree = ("not", self.parse_unary())
        elif (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise AuditError(f"unbalanced parentheses in function '{self.text}'")
        elif kind == "name":
            tree = ("var", value)
        elif kind == "const":
            tree = ("const", value)
        else:
            raise AuditError(f"can't parse function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for operand in tree[1]:
            variables(operand, found)
    return found


def evaluate(tree, assignment):
    kind = tree[0]
    if kind == "var":
        return assignment[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], assignment)
    results = [evaluate(operand, assignment) for operand in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


# Build the exact three-valued table of a function: an entry is 0 or 1 only when every binary completion of its
# unknown inputs agrees. Input i is digit i of the base-3 index.
def ternary_table(tree, names):
    count = len(names)
    binary = []
    for bits in range(1 << count):
        binary.append(evaluate(tree, {name: (bits >> i) & 1 for i, name in enumerate(names)}))
    weights = [3 ** i for i in range(count)]
    table = bytearray(3 ** count)
    for index in range(3 ** count):
        rest = index
        bits = 0
        first_unknown = -1
        for i in range(count):
            digit = rest % 3
            rest //= 3
            if digit == 2:
                if first_unknown < 0:
                    first_unknown = i
            elif digit == 1:
                bits |= 1 << i
        if first_unknown < 0:
            table[index] = binary[bits]
        else:
            low = table[index - 2 * weights[first_unknown]]
            high = table[index - weights[first_unknown]]
            table[index] = low if low == high else X
    return bytes(table)


TABLE_CACHE = {}


def compile_function(text, allowed=None):
    key = (text, tuple(allowed) if allowed else None)
    if key not in TABLE_CACHE:
        tree = FunctionParser(text).parse()
        names = variables(tree)
        if allowed is not None:
            unknown = [name for name in names if name not in allowed]
            if unknown:
                raise AuditError(f"function '{text}' names {', '.join(unknown)}, which the cell does not have")
        if len(names) > 12:
            raise AuditError(f"function '{text}' has {len(names)} inputs")
        TABLE_CACHE[key] = (names, ternary_table(tree, names))
    return TABLE_CACHE[key]


# Liberty reader

LIBERTY_GROUP = re.compile(r"\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
LIBERTY_SIMPLE = re.compile(r"\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;\"]*?)\s*(?:;|$)")
LIBERTY_COMPLEX = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*;?")
LIBERTY_CLOSE = re.compile(r"\s*\}\s*;?")
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)

# Levels read: the library, its cells, and their pins and sequential groups. Groups below those hold timing, power
# and memory data, whose braces are only counted.
LEVELS = 3


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.sequential = []
        self.attributes = {}
        self.memory = False


def read_liberty(path, wanted, cells, types):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    if "/*" in text:
        text = LIBERTY_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)

    # Keep the library, its cells and their pins and sequential groups; count braces below them
    stack = []
    deep = 0
    pending = ""
    for number, line in enumerate(text.split("\n"), start=1):
        if deep:
            deep += line.count("{") - line.count("}")
            if deep < 0 or (deep == 0 and line.rsplit("}", 1)[1].strip() not in ("", ";")):
                raise AuditError(f"{path}:{number}: can't read '{line.strip()[:80]}'")
            continue
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        line = pending + line
        pending = ""
        position = 0
        while line[position:].strip():
            record = stack[-1][2] if stack else None
            match = LIBERTY_GROUP.match(line, position)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                if len(stack) >= LEVELS:
                    rest = line[match.end():]
                    deep = 1 + rest.count("{") - rest.count("}")
                    if deep <= 0:
                        raise AuditError(f"{path}:{number}: can't read '{line.strip()[:80]}'")
                    break
                child = None
                if len(stack) == 1 and kind == "cell":
                    child = Cell(argument, path) if argument in wanted else None
                elif len(stack) == 1 and kind == "type":
                    child = {"kind": kind, "name": argument}
                    types[argument] = child
                elif isinstance(record, Cell):
                    if kind in ("pin", "bus"):
                        child = {"kind": kind, "name": argument}
                        record.pins[argument] = child
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "test_cell"):
                        child = {"kind": kind, "variables": [name.strip().strip('"') for name in argument.split(",")]}
                        record.sequential.append(child)
                    elif kind == "memory":
                        record.memory = True
                stack.append((kind, argument, child))
                position = match.end()
                continue
            match = LIBERTY_CLOSE.match(line, position)
            if match:
                if not stack:
                    raise AuditError(f"{path}:{number}: '}}' without a group")
                kind, argument, closed = stack.pop()
                if isinstance(closed, Cell):
                    cells.setdefault(closed.name, closed)
                position = match.end()
                continue
            match = LIBERTY_SIMPLE.match(line, position)
            if match:
                name, value = match.group(1), match.group(2).strip().strip('"')
                if isinstance(record, Cell):
                    record.attributes[name] = value
                elif isinstance(record, dict):
                    record[name] = value
                position = match.end()
                continue
            match = LIBERTY_COMPLEX.match(line, position)
            if match:
                position = match.end()
                continue
            raise AuditError(f"{path}:{number}: can't read '{line.strip()[:80]}'")
    if stack or deep or pending:
        raise AuditError(f"{path}: ends inside a group")


def kit_files(flow_home):
    if not flow_home:
        raise AuditError("FLOW_HOME is not set, so the kit's Liberty and LEF can't be found")
    platform = Path(flow_home) / "platforms" / "asap7"
    folder = platform / "lib" / "NLDM"
    liberty = [folder / f"asap7sc7p5t_{part.format(vt)}" for vt in THRESHOLDS for part in LIBERTY_PARTS]
    liberty += [folder / name for name in MACRO_LIBERTY]
    lef = [platform / "lef" / name for name in CELL_LEF]
    return liberty, lef


# Physical cells (fillers, taps, decaps), which have no Liberty view
def physical_cells(lef_files):
    found = set()
    for path in lef_files:
        if not Path(path).is_file():
            raise AuditError(f"missing LEF: {path}")
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", text, re.M):
            if match.group(2).split()[:2] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                found.add(match.group(1))
    return found


# Cell models

class Model:
    pass


def bus_bits(cell, pin, types):
    if pin["kind"] == "pin":
        return [pin["name"]]
    type_name = pin.get("bus_type")
    if type_name not in types:
        raise AuditError(f"{cell.name}: bus {pin['name']} has no known bus_type")
    bus = types[type_name]
    start, end = int(bus["bit_from"]), int(bus["bit_to"])
    step = -1 if start > end else 1
    return [f"{pin['name']}[{bit}]" for bit in range(start, end + step, step)]


def build_model(cell, types):
    model = Model()
    model.name = cell.name
    model.widths = {}
    model.directions = {}
    for pin in cell.pins.values():
        bits = bus_bits(cell, pin, types)
        model.widths[pin["name"]] = bits
        direction = pin.get("direction")
        if direction not in ("input", "output", "inout", "internal"):
            raise AuditError(f"{cell.name}: pin {pin['name']} has no direction")
        if pin.get("three_state"):
            raise AuditError(f"{cell.name}: three-state pin {pin['name']} is not handled")
        for bit in bits:
            model.directions[bit] = direction
    inputs = [name for name, direction in model.directions.items() if direction == "input"]
    outputs = [pin for pin in cell.pins.values() if pin.get("direction") == "output"]
    kinds = [record["kind"] for record in cell.sequential]

    if cell.attributes.get("clock_gating_integrated_cell"):
        model.kind = "gate"
        roles = {}
        for pin in cell.pins.values():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.get(role) == "true":
                    roles.setdefault(role, []).append(pin["name"])
        if len(roles.get("clock_gate_clock_pin", [])) != 1 or len(roles.get("clock_gate_out_pin", [])) != 1 \
                or not roles.get("clock_gate_enable_pin"):
            raise AuditError(f"{cell.name}: clock gate without one clock, one output and an enable pin")
        model.clock = roles["clock_gate_clock_pin"][0]
        model.output = roles["clock_gate_out_pin"][0]
        model.enables = roles["clock_gate_enable_pin"] + roles.get("clock_gate_test_pin", [])
        return model

    if cell.memory:
        model.kind = "memory"
        model.outputs = [bit for pin in outputs for bit in model.widths[pin["name"]]]
        return model

    if any(kind not in ("ff", "latch") for kind in kinds) or len(kinds) > 1:
        raise AuditError(f"{cell.name}: sequential groups {', '.join(kinds)} are not handled")

    if kinds:
        group = cell.sequential[0]
        model.kind = group["kind"]
        state, inverse = group["variables"]
        if group["kind"] == "ff":
            clock_text = group.get("clocked_on")
            data_text = group.get("next_state")
        else:
            clock_text = group.get("enable")
            data_text = group.get("data_in")
        if not clock_text or not data_text:
            raise AuditError(f"{cell.name}: {group['kind']} group without its clock or data")
        clock_names = compile_function(clock_text, inputs)[0]
        if len(clock_names) != 1:
            raise AuditError(f"{cell.name}: clock '{clock_text}' is not one pin")
        model.clock = clock_names[0]
        model.data = compile_function(data_text, inputs)
        model.clear = compile_function(group["clear"], inputs) if group.get("clear") else None
        model.preset = compile_function(group["preset"], inputs) if group.get("preset") else None
        model.both = {"L": 0, "H": 1}.get(group.get("clear_preset_var1"), X)

        # Find whether the state holds D or its inverse, with every other data pin at 0 (scan off)
        names, table = model.data
        if "D" not in names:
            raise AuditError(f"{cell.name}: data function '{data_text}' has no D pin")
        at = {value: table[value * 3 ** names.index("D")] for value in (0, 1)}
        if at == {0: 0, 1: 1}:
            model.inverted = False
        elif at == {0: 1, 1: 0}:
            model.inverted = True
        else:
            raise AuditError(f"{cell.name}: state is neither D nor its inverse with the other pins at 0")

        model.outputs = []
        for pin in outputs:
            text = pin.get("function")
            if not text:
                raise AuditError(f"{cell.name}: output {pin['name']} has no function")
            names, table = compile_function(text, [state, inverse])
            by_state = bytearray(3)
            for value in (0, 1, X):
                index = 0
                for i, name in enumerate(names):
                    index += (value if name == state else (X if value == X else 1 - value)) * 3 ** i
                by_state[value] = table[index]
            model.outputs.append((pin["name"], bytes(by_state)))
        return model

    model.kind = "logic"
    model.functions = []
    for pin in outputs:
        text = pin.get("function")
        if not text:
            raise AuditError(f"{cell.name}: output {pin['name']} has no function")
        if pin["kind"] != "pin":
            raise AuditError(f"{cell.name}: bus output {pin['name']} of a logic cell")
        model.functions.append((pin["name"],) + compile_function(text, inputs))
    if not model.functions:
        raise AuditError(f"{cell.name}: no output with a function")
    return model


# Netlist reader

CONSTANT = r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
NETLIST_TOKEN = re.compile(rf"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|{CONSTANT}|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def bus_members(name, bus):
    high, low = bus
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.directions = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


class NetlistParser:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.tokens = [token for token in NETLIST_TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        self.index = 0

    def fail(self, message):
        # Find the line of the current token by scanning again, which only a failure pays for
        count = 0
        line = "end of file"
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.group(0).startswith(("//", "/*")):
                continue
            if count == min(self.index, len(self.tokens) - 1):
                line = f"line {self.text.count(chr(10), 0, match.start()) + 1}"
                break
            count += 1
        if self.index >= len(self.tokens):
            line = "end of file"
        raise AuditError(f"{self.path}, {line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("the netlist ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.index -= 1
            self.fail(f"expected '{wanted}', found '{token}'")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            name = token[1:]
            return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) and token not in KEYWORDS:
            return token
        self.index -= 1
        self.fail(f"expected a name, found '{token}'")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def parse(self):
        netlist = Netlist()
        self.netlist = netlist
        self.expect("module")
        netlist.name = self.identifier()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                netlist.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("the netlist ends without endmodule")
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            elif token in KEYWORDS:
                self.fail(f"'{token}' is not handled")
            else:
                self.instance()
        if self.peek() is not None:
            self.fail("text after endmodule; a flat netlist of one module is expected")
        missing = [port for port in netlist.ports if port not in netlist.directions]
        if missing:
            raise AuditError(f"{self.path}: ports without direction: {', '.join(missing[:5])}")
        return netlist

    def declaration(self):
        kind = self.take()
        bus = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            bus = (high, low)
        while True:
            name = self.identifier()
            if bus:
                self.netlist.buses[name] = bus
            if kind != "wire":
                self.netlist.directions[name] = kind
            token = self.take()
            if token == ";":
                break
            if token != ",":
                self.index -= 1
                self.fail(f"expected ',' or ';', found '{token}'")

    def assignment(self):
        self.take()
        while True:
            target = self.expression()
            self.expect("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)}")
            self.netlist.assigns.append((target, source))
            token = self.take()
            if token == ";":
                break
            if token != ",":
                self.index -= 1
                self.fail(f"expected ',' or ';', found '{token}'")

    def instance(self):
        cell = self.identifier()
        if self.peek() == "#":
            self.fail("instance parameters are not handled")
        name = self.identifier().lstrip("\\")
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')', found '{self.peek()}'")
        self.take()
        self.expect(";")
        self.netlist.instances.append((cell, name, connections))

    # Bits of an expression, most significant first
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.index -= 1
                    self.fail(f"expected ',' or '}}', found '{token}'")
        if token is not None and re.fullmatch(CONSTANT, token):
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.expect("]")
            if name not in self.netlist.buses:
                self.fail(f"bit select of {name}, which is not declared as a bus")
            return bus_members(name, (high, low))
        if name in self.netlist.buses:
            return bus_members(name, self.netlist.buses[name])
        return [name]

    def constant(self, token):
        size, _, rest = token.partition("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if any(digit in "xXzZ?" for digit in digits):
            self.fail(f"constant {token} has unknown bits")
        value = int(digits, base)
        width = int(size) if size else 32
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


# RTL instance tree

def rtl_modules(folder, extra):
    sources = sorted(Path(folder).glob("*.sv"))
    if not sources:
        raise AuditError(f"no RTL sources in {folder}")
    texts = {}
    for path in sources:
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            texts[match.group(1)] = match.group(2)
    known = set(texts) | set(extra)
    modules = {}
    for name, body in texts.items():
        instances = {}
        for match in re.finditer(r"(?m)^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body):
            if match.group(1) in known:
                instances[match.group(2)] = match.group(1)
        labels = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
        modules[name] = (instances, labels)
    return modules


def split_path(name):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


# Spare flip-flops of the layout, whose input is tied and whose output is open
SPARE = re.compile(r"spare_c\d+_dff_\d+$")


def map_register(name, modules, top):
    match = SUFFIX.match(name)
    if match is None:
        return None
    rtl_name, suffix = match.groups()
    parts = split_path(rtl_name)
    module = top
    path = []
    for index, part in enumerate(parts):
        base = part.split("[", 1)[0]
        instances, labels = modules.get(module, ({}, set()))
        if index < len(parts) - 1 and base in instances:
            module = instances[base]
            path.append(part)
        elif index < len(parts) - 1 and base in labels:
            path.append(part)
        else:
            rest = ".".join(parts[index:])
            cut = min([position for position in (rest.find("["), rest.find(".")) if position >= 0] or [len(rest)])
            return {"module": module, "path": ".".join(path) or "-", "register": rest[:cut], "bit": rest[cut:] or "-",
                    "suffix": suffix, "rtl_name": rtl_name}


def reset_class(suffix):
    kind = suffix.split("_")[0]
    if kind.startswith("SDFF"):
        return "sync"
    if kind in ("DFFSR", "DFFSRE", "ALDFF", "ALDFFE"):
        return "async"
    if kind == "DFF" and len(suffix.split("_")[1]) == 3:
        return "async"
    if kind == "DFFE" and len(suffix.split("_")[1]) == 4:
        return "async"
    if kind in ("DFF", "DFFE"):
        return "none"
    raise AuditError(f"unknown register kind {suffix}")


# Design

class Design:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_ids[name] = index
            self.net_names.append(name)
        return index


def elaborate(netlist, models, physical):
    design = Design()
    design.unknown_net = design.net("<unconnected>")
    design.constants = {design.net("1'b0"): 0, design.net("1'b1"): 1}
    design.inputs = {}
    design.outputs = []
    design.memory_outputs = {}
    drivers = {}

    def drive(net, what):
        if net in drivers:
            raise AuditError(f"net {design.net_names[net]} is driven by {drivers[net]} and by {what}")
        drivers[net] = what

    for net in design.constants:
        drive(net, "a constant")
    drive(design.unknown_net, "nothing")

    for port in netlist.ports:
        bits = bus_members(port, netlist.buses[port]) if port in netlist.buses else [port]
        if netlist.directions[port] == "input":
            for bit in bits:
                design.inputs[bit] = design.net(bit)
                drive(design.inputs[bit], f"input {bit}")
        elif netlist.directions[port] == "output":
            design.outputs.extend((port, bit, design.net(bit)) for bit in bits)
        else:
            raise AuditError(f"port {port} is {netlist.directions[port]}")

    design.logic = []
    design.registers = []
    design.gates = {}
    design.memories = 0
    design.physical = 0
    unknown = defaultdict(int)
    for cell_name, name, connections in netlist.instances:
        model = models.get(cell_name)
        if model is None:
            if cell_name in physical and not connections:
                design.physical += 1
                continue
            unknown[cell_name] += 1
            continue
        pins = {}
        for pin, bits in connections.items():
            if pin not in model.widths:
                raise AuditError(f"{name}: cell {cell_name} has no pin {pin}")
            width = model.widths[pin]
            if bits and len(bits) != len(width):
                raise AuditError(f"{name}: pin {pin} takes {len(width)} bits, given {len(bits)}")
            for bit_name, net_name in zip(width, bits):
                pins[bit_name] = design.net(net_name)

        def pin_net(pin):
            return pins.get(pin, design.unknown_net)

        for pin, net in pins.items():
            if model.directions[pin] == "inout":
                raise AuditError(f"{name}: inout pin {pin} is not handled")
            if model.directions[pin] == "output":
                drive(net, f"{name}/{pin}")

        if model.kind == "logic":
            for pin, names, table in model.functions:
                if pin in pins:
                    design.logic.append((table, [pin_net(input_name) for input_name in names], pins[pin], name))
        elif model.kind in ("ff", "latch"):
            register = {"name": name, "cell": cell_name, "model": model, "clock": pin_net(model.clock),
                        "data": [pin_net(pin) for pin in model.data[0]],
                        "clear": [pin_net(pin) for pin in model.clear[0]] if model.clear else None,
                        "preset": [pin_net(pin) for pin in model.preset[0]] if model.preset else None,
                        "outputs": [(pins[pin], table) for pin, table in model.outputs if pin in pins]}
            design.registers.append(register)
        elif model.kind == "gate" and model.output in pins:
            design.gates[pins[model.output]] = {"name": name, "clock": pin_net(model.clock),
                                                "enables": [pin_net(pin) for pin in model.enables]}
        elif model.kind == "memory":
            design.memories += 1
            for pin in model.outputs:
                if pin in pins:
                    design.memory_outputs[pins[pin]] = name
    if unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
        raise AuditError(f"cells without a Liberty view: {listed}")

    for target, source in netlist.assigns:
        for target_bit, source_bit in zip(target, source):
            net = design.net(target_bit)
            drive(net, f"assign {target_bit}")
            design.logic.append((bytes([0, 1, X]), [design.net(source_bit)], net, f"assign {target_bit}"))
    design.drivers = drivers
    return design


# Order the logic so that each cell follows the cells that drive its inputs
def levelize(design):
    producer = {}
    for index, (_, _, output, _) in enumerate(design.logic):
        producer[output] = index
    waiting = [0] * len(design.logic)
    readers = defaultdict(list)
    for index, (_, inputs, _, _) in enumerate(design.logic):
        for net in set(inputs):
            if net in producer:
                waiting[index] += 1
                readers[producer[net]].append(index)
    ready = [index for index, count in enumerate(waiting) if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers[index]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(design.logic):
        stuck = [design.logic[index][3] for index, count in enumerate(waiting) if count][:5]
        raise AuditError(f"combinational loop through {len(design.logic) - len(order)} cells, e.g. {', '.join(stuck)}")
    design.order = [(design.logic[index][0], tuple(design.logic[index][1]), design.logic[index][2]) for index in order]
    design.producer = producer


# Clock root and gates of each register, traced back through buffers, inverters and clock gates
def trace_clock(design, net, cache):
    start = net
    if start in cache:
        return cache[start]
    gates = []
    seen = set()
    while True:
        if net in seen:
            raise AuditError(f"clock net {design.net_names[start]} loops")
        seen.add(net)
        name = design.net_names[net]
        if net in design.gates:
            gates.append(design.gates[net])
            net = design.gates[net]["clock"]
            continue
        if net in design.producer:
            table, inputs, _, cell = design.logic[design.producer[net]]
            if len(inputs) == 1 and table in (bytes([0, 1, X]), bytes([1, 0, X])):
                net = inputs[0]
                continue
            raise AuditError(f"clock net {design.net_names[start]} comes from logic at {cell}")
        if name in design.inputs:
            cache[start] = (name, gates)
            return cache[start]
        raise AuditError(f"clock net {design.net_names[start]} is driven by {design.drivers.get(net, 'nothing')}")


def lookup(table, nets, values):
    index = 0
    weight = 1
    for net in nets:
        index += values[net] * weight
        weight *= 3
    return table[index]


def merge(first, second):
    return first if first == second else X


def either(first, second):
    if first == 1 or second == 1:
        return 1
    return X if X in (first, second) else 0


def both(first, second):
    if first == 0 or second == 0:
        return 0
    return X if X in (first, second) else 1


# Enable of each clock gate: its enable and test pins ORed, as the gate's latch takes them
def gate_enables(registers, values):
    enables = {}
    for register in registers:
        for gate in register["gates"]:
            if gate["name"] not in enables:
                value = 0
                for net in gate["enables"]:
                    value = either(value, values[net])
                enables[gate["name"]] = value
    return enables


def asynchronous(register, state, values):
    model = register["model"]
    clear = lookup(model.clear[1], register["clear"], values) if model.clear else 0
    preset = lookup(model.preset[1], register["preset"], values) if model.preset else 0
    result = None
    for clear_value in ((0, 1) if clear == X else (clear,)):
        for preset_value in ((0, 1) if preset == X else (preset,)):
            if clear_value and preset_value:
                outcome = model.both
            elif clear_value or preset_value:
                outcome = preset_value
            else:
                outcome = state
            result = outcome if result is None else merge(result, outcome)
    return result


# Step the design under reset from an unknown start. A register is defined from the first cycle whose next
# state is a constant; those with an asynchronous reset can be defined at cycle 0, before any edge.
def simulate(design, held, forced, cycles):
    values = bytearray([X]) * len(design.net_names)
    for net, value in design.constants.items():
        values[net] = value
    for port, value in held.items():
        values[design.inputs[port]] = value
    registers = design.registers
    count = len(registers)
    states = bytearray([X]) * count
    first = [None] * count
    order = design.order

    def settle():
        for index, register in enumerate(registers):
            state = forced.get(index, states[index])
            for net, table in register["outputs"]:
                values[net] = table[state]
        for table, inputs, output in order:
            index = 0
            weight = 1
            for net in inputs:
                index += values[net] * weight
                weight *= 3
            values[output] = table[index]

    settle()
    for index, register in enumerate(registers):
        states[index] = asynchronous(register, X, values)
        if states[index] != X:
            first[index] = 0
    progress(f"cycle 0: {count - states.count(X)} of {count} defined")

    for cycle in range(1, cycles + 1):
        settle()
        enables = gate_enables(registers, values)
        following = bytearray(count)
        for index, register in enumerate(registers):
            state = states[index]
            data = lookup(register["model"].data[1], register["data"], values)
            enable = 1
            for gate in register["gates"]:
                enable = both(enable, enables[gate["name"]])
            if enable == 1:
                state = data
            elif enable == X:
                state = merge(state, data)
            following[index] = asynchronous(register, state, values)
        changed = sum(1 for index in range(count) if following[index] != states[index])
        states = following
        for index in range(count):
            if first[index] is None and states[index] != X:
                first[index] = cycle
        progress(f"cycle {cycle}: {count - states.count(X)} of {count} defined, {changed} changed")
        if not changed:
            break
    settle()
    return states, first, gate_enables(registers, values)


# Step the design through one reset edge from an unknown start, then with every reset released. A finding is a
# flip-flop that the reset edge defines and a later edge leaves unknown, or an output that is unknown after the
# reset edge and not qualified by a valid at 0. Each is traced back to the unknown registers, inputs and
# memory outputs that reach it on the edge where it turns unknown.
class OneEdgeRun:
    def __init__(self, design):
        self.design = design
        self.values = bytearray([X]) * len(design.net_names)
        for net, value in design.constants.items():
            self.values[net] = value
        self.registers = design.registers
        self.register_of = {}
        for index, register in enumerate(self.registers):
            for net, _ in register["outputs"]:
                self.register_of[net] = index
        self.input_of = {net: port for port, net in design.inputs.items()}
        self.dividers = []
        for register in self.registers:
            if register["root"] not in CLOCK_DIVIDERS:
                raise AuditError(f"{register['name']}: clock {register['root']} has no rate in the one-edge run")
            self.dividers.append(CLOCK_DIVIDERS[register["root"]])
        self.states = bytearray([X]) * len(self.registers)

    def hold(self, ports):
        for port, value in ports.items():
            self.values[self.design.inputs[port]] = value

    def settle(self, forced):
        values = self.values
        for index, register in enumerate(self.registers):
            state = forced.get(index, self.states[index])
            for net, table in register["outputs"]:
                values[net] = table[state]
        for table, inputs, output in self.design.order:
            index = 0
            weight = 1
            for net in inputs:
                index += values[net] * weight
                weight *= 3
            values[output] = table[index]

    # Next state of every register on one core edge, from the settled values
    def next_states(self, edge):
        values = self.values
        enables = gate_enables(self.registers, values)
        following = bytearray(len(self.registers))
        for index, register in enumerate(self.registers):
            state = self.states[index]
            if (edge - 1) % self.dividers[index] == 0:
                data = lookup(register["model"].data[1], register["data"], values)
                enable = 1
                for gate in register["gates"]:
                    enable = both(enable, enables[gate["name"]])
                if enable == 1:
                    state = data
                elif enable == X:
                    state = merge(state, data)
            following[index] = asynchronous(register, state, values)
        return following

    # Unknown registers, inputs, memory outputs and undriven nets behind unknown nets, through unknown logic
    def sources(self, nets):
        design = self.design
        values = self.values
        found = set()
        seen = set()
        stack = [net for net in nets if values[net] == X]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.register_of:
                found.add(("register", self.register_of[net]))
            elif net in design.producer:
                stack.extend(source for source in design.logic[design.producer[net]][1] if values[source] == X)
            elif net in self.input_of:
                found.add(("input", self.input_of[net]))
            elif net in design.memory_outputs:
                found.add(("memory", design.memory_outputs[net]))
            else:
                found.add(("net", design.net_names[net]))
        return found

    def register_inputs(self, register):
        nets = list(register["data"]) + list(register["clear"] or []) + list(register["preset"] or [])
        for gate in register["gates"]:
            nets.extend(gate["enables"])
        return nets

    def unknown_outputs(self):
        values = self.values
        by_name = {bit: net for _, bit, net in self.design.outputs}
        qualifiers = {valid: values[by_name[valid]] for valid in set(QUALIFIED_OUTPUTS.values())}
        unknown = []
        for port, bit, net in self.design.outputs:
            if values[net] != X or port in SCAN_OUTPUTS:
                continue
            if port in QUALIFIED_OUTPUTS and qualifiers[QUALIFIED_OUTPUTS[port]] == 0:
                continue
            unknown.append((port, bit, net))
        return unknown

    def run(self, reset_forced, released_forced, modes, edges, early_forced=None, early_edges=0):
        registers = self.registers
        count = len(registers)
        self.hold(RESET_EDGE_PORTS)
        self.settle(reset_forced)
        self.states = bytearray(asynchronous(register, X, self.values) for register in registers)

        # Hold the register reset alone for its own edges first, with the core released, so that the core's
        # one reset edge comes after the configuration has cleared. The count is even, so reg_clk keeps its phase.
        if early_edges:
            self.hold({**RESET_EDGE_PORTS, "rst_n": 1})
            for edge in range(1, early_edges + 1):
                self.settle(early_forced)
                self.states = self.next_states(edge)
            self.hold(RESET_EDGE_PORTS)
        progress(f"before the reset edge: {count - self.states.count(X)} of {count} defined")

        # Apply the reset edge
        self.settle(reset_forced)
        self.states = self.next_states(1)
        defined = [state != X for state in self.states]
        progress(f"edge 1 (reset): {sum(defined)} of {count} defined")

        # Release the resets and run
        self.hold(RELEASED_PORTS)
        flops = {}
        outputs = {}
        mode_faults = {}
        unknown_edges = [0] * count
        for edge in range(2, edges + 3):
            self.settle(released_forced)
            for port, bit, net in self.unknown_outputs():
                entry = outputs.setdefault(bit, {"port": port, "first": edge - 1, "edges": 0,
                                                 "sources": self.sources([net])})
                entry["edges"] += 1
            for index, value in modes.items():
                if self.states[index] != value and index not in mode_faults:
                    mode_faults[index] = (edge - 1, self.states[index])
            if edge == edges + 2:
                break
            following = self.next_states(edge)
            for index in range(count):
                if following[index] != X or not defined[index]:
                    continue
                unknown_edges[index] += 1
                if index not in flops:
                    flops[index] = {"first": edge, "before": self.states[index],
                                    "sources": self.sources(self.register_inputs(registers[index]))}
            self.states = following
            progress(f"edge {edge}: {count - self.states.count(X)} of {count} defined, "
                     f"{sum(1 for index in flops if flops[index]['first'] == edge)} flip-flops newly unknown "
                     f"after the reset edge defined them, {len(outputs)} output bits unknown so far")
        for index, entry in flops.items():
            entry["edges"] = unknown_edges[index]
            entry["final"] = self.states[index]
        return defined, flops, outputs, mode_faults


# Reports

FLOP_HEADER = ["instance", "cell", "suffix", "reset_kind", "module", "path", "register", "bit", "clock", "clock_gate",
               "gate_enable", "forced", "result", "cycles", "value"]
REGISTER_HEADER = ["module", "register", "instances", "bits", "suffixes", "reset_kind", "own", "later", "undefined",
                   "gated_off", "cycles"]


def cycle_range(cycles):
    if not cycles:
        return "-"
    low, high = min(cycles), max(cycles)
    return str(low) if low == high else f"{low}-{high}"


def write_reports(out, rows, netlist_path, cycles, seconds):
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "flops.tsv", "w") as table:
        table.write("\t".join(FLOP_HEADER) + "\n")
        for row in rows:
            table.write("\t".join(str(row[key]) for key in FLOP_HEADER) + "\n")

    groups = defaultdict(list)
    for row in rows:
        if row["reset_kind"] != "latch":
            groups[(row["module"], row["register"])].append(row)
    summary = []
    for (module, register), members in sorted(groups.items()):
        defined = [row for row in members if row["result"] == "defined"]
        own = [row for row in defined if int(row["cycles"]) <= 1]
        summary.append({
            "module": module, "register": register,
            "instances": len({row["path"] for row in members}),
            "bits": len(members),
            "suffixes": ",".join(sorted({row["suffix"] for row in members})),
            "reset_kind": ",".join(sorted({row["reset_kind"] for row in members})),
            "defined": len(defined), "undefined": len(members) - len(defined), "own": len(own),
            "later": len(defined) - len(own),
            "later_cycles": cycle_range([int(row["cycles"]) for row in defined if int(row["cycles"]) > 1]),
            "gated_off": sum(1 for row in members if row["result"] != "defined" and row["gate_enable"] == "0"),
            "cycles": cycle_range([int(row["cycles"]) for row in defined]),
        })
    with open(out / "registers.tsv", "w") as table:
        table.write("\t".join(REGISTER_HEADER) + "\n")
        for entry in summary:
            table.write("\t".join(str(entry[key]) for key in REGISTER_HEADER) + "\n")

    # A register has a reset of its own when the first reset edge defines it. One that a later edge defines
    # follows other registers that reset, and a one-edge reset leaves it unknown.
    flops = [row for row in rows if row["reset_kind"] != "latch"]
    own = sum(1 for row in flops if row["result"] == "defined" and int(row["cycles"]) <= 1)
    later = sum(1 for row in flops if row["result"] == "defined" and int(row["cycles"]) > 1)
    latches = len(rows) - len(flops)
    without = [entry for entry in summary if entry["own"] < entry["bits"]]
    lines = [f"Registers without a reset of their own in {netlist_path}",
             f"Reset held for {cycles} cycles from an unknown start; the audit took {seconds:.0f} s.", "",
             f"flip-flops                 {len(flops)}",
             f"with a reset of their own  {own}",
             f"defined on a later edge    {later}",
             f"never defined              {len(flops) - own - later}",
             f"registers                  {len(summary)}, {len(without)} of them with bits that have no reset of their own",
             f"lockup latches             {latches} (not counted)", ""]
    widths = [max([len("module")] + [len(entry["module"]) for entry in without]),
              max([len("register")] + [len(entry["register"]) for entry in without])]
    lines.append(f"{'module':{widths[0]}}  {'register':{widths[1]}}  {'bits':>5}  {'of':>5}  {'later':>5}  "
                 f"{'on edge':>7}  {'never':>5}  {'instances':>9}  {'gated off':>9}  suffixes")
    for entry in without:
        lines.append(f"{entry['module']:{widths[0]}}  {entry['register']:{widths[1]}}  "
                     f"{entry['bits'] - entry['own']:>5}  {entry['bits']:>5}  {entry['later']:>5}  "
                     f"{entry['later_cycles']:>7}  {entry['undefined']:>5}  {entry['instances']:>9}  "
                     f"{entry['gated_off']:>9}  {entry['suffixes']}")
    (out / "no_reset.txt").write_text("\n".join(lines) + "\n")

    # Compare each result with the reset that the register's suffix names
    disagreements = defaultdict(list)
    for row in flops:
        if row["reset_kind"] in ("sync", "async") and row["result"] != "defined":
            disagreements[("reset suffix, undefined", row["module"], row["register"])].append(row)
        elif row["reset_kind"] == "none" and row["result"] == "defined":
            disagreements[("no reset suffix, defined", row["module"], row["register"])].append(row)
    lines = ["Results against the register suffixes", ""]
    if not disagreements:
        lines.append("none")
    else:
        lines.append(f"{'finding':25}  {'module':12}  {'register':18}  {'bits':>5}  {'cycles':>6}  {'values':6}  "
                     f"{'gates':>5}  suffixes")
    for (kind, module, register), members in sorted(disagreements.items()):
        cycles = cycle_range([int(row["cycles"]) for row in members if row["cycles"] != "-"])
        found = "".join(sorted({row["value"] for row in members}))
        gates = len({row["clock_gate"] for row in members if row["clock_gate"] != "-"})
        suffixes = ",".join(sorted({row["suffix"] for row in members}))
        lines.append(f"{kind:25}  {module:12}  {register:18}  {len(members):>5}  {cycles:>6}  {found:6}  {gates:>5}  "
                     f"{suffixes}")
    (out / "suffixes.txt").write_text("\n".join(lines) + "\n")
    return summary


# State of each named register that holds the given value, by register index
def register_values(design, table):
    held = {}
    for index, register in enumerate(design.registers):
        rtl_name = register["map"]["rtl_name"] if register["map"] else None
        if rtl_name in table:
            value = table[rtl_name]
            held[index] = 1 - value if register["model"].inverted else value
    found = {design.registers[index]["map"]["rtl_name"] for index in held}
    missing = sorted(set(table) - found)
    if missing:
        raise AuditError(f"registers to hold are not in the netlist: {', '.join(missing)}")
    return held


def register_label(register):
    mapping = register["map"]
    if mapping is None:
        return register["name"]
    return mapping["register"] if mapping["path"] == "-" else f"{mapping['path']}.{mapping['register']}"


def source_label(design, source):
    kind, what = source
    if kind == "register":
        return register_label(design.registers[what])
    return f"{kind} {what}"


def listing(labels, limit=6):
    counted = defaultdict(int)
    for label in labels:
        counted[label] += 1
    names = [f"{label} ({number})" if number > 1 else label for label, number in sorted(counted.items())]
    if not names:
        return "-"
    return ", ".join(names[:limit]) + (f", {len(names) - limit} more" if len(names) > limit else "")


ONE_EDGE_HEADER = ["kind", "name", "register", "bit", "reset_kind", "first_unknown", "before", "unknown_edges", "final",
                   "sources", "origins"]


def one_edge(args, design, forced, begin):
    for port in set(RESET_EDGE_PORTS) | set(RELEASED_PORTS):
        if port not in design.inputs:
            raise AuditError(f"no input port {port}")
    outputs = {bit for _, bit, _ in design.outputs}
    for port, valid in QUALIFIED_OUTPUTS.items():
        if valid not in outputs or not any(name == port for name, _, _ in design.outputs):
            raise AuditError(f"no output port {port} or {valid}")
    released = register_values(design, RELEASED_REGISTERS)
    modes = register_values(design, MODE_REGISTERS)
    edges = args.one_edge
    progress(f"one reset edge, then {edges} edges with every reset released and the inputs idle")

    run = OneEdgeRun(design)
    early = {}
    if args.register_reset:
        early = {**forced, **register_values(design, {"u_rst_core.held": 1})}
        progress(f"the register reset is held alone for {args.register_reset} reg_clk edges first")
    defined, flops, ports, mode_faults = run.run(forced, released, modes, edges, early, 2 * args.register_reset)
    registers = design.registers

    # Follow each unknown source that is itself a finding back to where its unknown value began
    origins = {}

    def origin(index):
        if index not in origins:
            found = set()
            for source in flops[index]["sources"]:
                if source[0] == "register" and source[1] in flops and flops[source[1]]["first"] < flops[index]["first"]:
                    found |= origin(source[1])
                else:
                    found.add(source_label(design, source))
            origins[index] = frozenset(found)
        return origins[index]

    def port_origin(entry):
        found = set()
        for source in entry["sources"]:
            if source[0] == "register" and source[1] in flops:
                found |= origin(source[1])
            else:
                found.add(source_label(design, source))
        return frozenset(found)

    for index in sorted(flops, key=lambda index: flops[index]["first"]):
        origin(index)

    # Tabulate the findings
    rows = []
    for index in sorted(flops, key=lambda index: (flops[index]["first"], registers[index]["name"])):
        register = registers[index]
        entry = flops[index]
        mapping = register["map"] or {"bit": "-", "suffix": "-"}
        model = register["model"]
        value = X if entry["before"] == X else (1 - entry["before"] if model.inverted else entry["before"])
        final = X if entry["final"] == X else (1 - entry["final"] if model.inverted else entry["final"])
        rows.append({"kind": "flip-flop", "name": register["name"], "register": register_label(register),
                     "bit": mapping["bit"],
                     "reset_kind": "latch" if model.kind == "latch" else reset_class(mapping["suffix"]),
                     "first_unknown": entry["first"], "before": VALUE_TEXT[value], "unknown_edges": entry["edges"],
                     "final": VALUE_TEXT[final],
                     "sources": listing((source_label(design, source) for source in entry["sources"]), 12),
                     "origins": listing(origin(index), 12), "origin_set": origin(index)})
    for bit, entry in sorted(ports.items(), key=lambda item: (item[1]["first"], item[0])):
        rows.append({"kind": "output", "name": bit, "register": entry["port"], "bit": bit[len(entry["port"]):] or "-",
                     "reset_kind": "-", "first_unknown": entry["first"], "before": "-",
                     "unknown_edges": entry["edges"], "final": "-",
                     "sources": listing((source_label(design, source) for source in entry["sources"]), 12),
                     "origins": listing(port_origin(entry), 12), "origin_set": port_origin(entry)})
    for index, (edge, state) in sorted(mode_faults.items()):
        register = registers[index]
        value = X if state == X else (1 - state if register["model"].inverted else state)
        rows.append({"kind": "mode", "name": register["name"], "register": register_label(register), "bit": "-",
                     "reset_kind": "-", "first_unknown": edge, "before": "-", "unknown_edges": "-",
                     "final": VALUE_TEXT[value], "sources": "-", "origins": "-", "origin_set": frozenset()})

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "one_edge.tsv", "w") as table:
        table.write("\t".join(ONE_EDGE_HEADER) + "\n")
        for row in rows:
            table.write("\t".join(str(row[key]) for key in ONE_EDGE_HEADER) + "\n")

    # Summarize the findings by register and port, with the origins most of its bits share first
    groups = defaultdict(list)
    for row in rows:
        groups[(row["kind"], row["register"])].append(row)
    seconds = time.time() - begin
    lines = [f"One-edge reset of {args.netlist}",
             f"One reset edge from an unknown start, then {edges} edges with every reset released and the inputs "
             f"idle; the run took {seconds:.0f} s.", "",
             f"flip-flops and latches              {len(registers)}",
             f"defined by the reset edge           {sum(defined)}",
             f"of those, unknown on a later edge   {len(flops)}",
             f"output bits unknown after release   {len(ports)}",
             f"mode registers not held off         {len(mode_faults)}", ""]
    if groups:
        widths = [max(len("kind"), *(len(kind) for kind, _ in groups)),
                  max(len("register or port"), *(len(name) for _, name in groups))]
        lines.append(f"{'kind':{widths[0]}}  {'register or port':{widths[1]}}  {'bits':>5}  {'first':>5}  "
                     f"{'edges':>5}  origins")
        for (kind, name), members in sorted(groups.items(), key=lambda item: (min(row["first_unknown"]
                                                                                  for row in item[1]), item[0])):
            first = cycle_range([row["first_unknown"] for row in members])
            longest = max((row["unknown_edges"] for row in members if row["unknown_edges"] != "-"), default="-")
            shared = defaultdict(int)
            for row in members:
                for label in row["origin_set"]:
                    shared[label] += 1
            found = sorted(shared, key=lambda label: (-shared[label], label))
            lines.append(f"{kind:{widths[0]}}  {name:{widths[1]}}  {len(members):>5}  {first:>5}  {longest:>5}  "
                         f"{', '.join(found) or '-'}")
    else:
        lines.append("No findings.")
    (out / "one_edge.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]), flush=True)
    progress(f"reports in {out}: one_edge.tsv, one_edge.txt ({seconds:.0f} s)")

    if rows:
        print(f"reset-audit: FAIL, {len(flops)} flip-flops unknown after the reset edge defined them, "
              f"{len(ports)} output bits unknown, {len(mode_faults)} mode registers not off", flush=True)
        return 1
    print("reset-audit: pass, no flip-flop that the reset edge defines turns unknown, and no output is unknown",
          flush=True)
    return 0


# Registers that must have a reset, given as 'module register' or as 'path.register'
def read_register_list(listing):
    path = Path(listing)
    if not path.is_file():
        raise AuditError(f"missing register list: {path}")
    wanted = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 2:
            raise AuditError(f"{path}:{number}: can't read '{line}'")
        wanted.append(words)
    if not wanted:
        raise AuditError(f"{path}: no registers listed")
    return wanted


def check_registers(wanted, rows):
    failed = 0
    for words in wanted:
        if len(words) == 2:
            members = [row for row in rows if (row["module"], row["register"]) == tuple(words)]
        else:
            members = [row for row in rows if (row["register"] if row["path"] == "-"
                                               else f"{row['path']}.{row['register']}") == words[0]]
        label = " ".join(words)
        left = [row for row in members if row["result"] != "defined" or int(row["cycles"]) > 1]
        if not members:
            print(f"check: FAIL {label}: not in the netlist")
            failed += 1
        elif left:
            print(f"check: FAIL {label}: {len(left)} of {len(members)} bits without reset")
            failed += 1
        else:
            print(f"check: pass {label}: {len(members)} bits defined")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--liberty", type=Path, nargs="+", help="Liberty files in place of the kit's")
    parser.add_argument("--lef", type=Path, nargs="*", help="cell LEF files in place of the kit's")
    parser.add_argument("--cycles", type=int, default=8)
    parser.add_argument("--check", type=Path, help="file of registers that must have a reset")
    parser.add_argument("--one-edge", type=int, nargs="?", const=30, metavar="EDGES",
                        help="reset for one edge, then run EDGES edges released (30 if not given)")
    parser.add_argument("--register-reset", type=int, default=0, metavar="EDGES",
                        help="with --one-edge, hold the register reset alone for EDGES reg_clk edges first")
    args = parser.parse_args()
    if args.register_reset and args.one_edge is None:
        parser.error("--register-reset goes with --one-edge")
    if args.one_edge is not None and (args.check or args.one_edge < 1):
        parser.error("--one-edge takes a positive edge count and no --check")
    begin = time.time()

    try:
        if not args.netlist.is_file():
            raise AuditError(f"missing netlist: {args.netlist}")
        wanted = read_register_list(args.check) if args.check else None

        # Read the netlist, then the views of the cells it uses
        progress(f"reading {args.netlist}")
        netlist = NetlistParser(args.netlist).parse()
        used = {cell for cell, _, _ in netlist.instances}
        progress(f"module {netlist.name}: {len(netlist.instances)} instances of {len(used)} cells, "
                 f"{len(netlist.assigns)} assigns ({time.time() - begin:.0f} s)")

        liberty, lef = args.liberty, args.lef
        if liberty is None or lef is None:
            kit_liberty, kit_lef = kit_files(os.environ.get("FLOW_HOME"))
            liberty = kit_liberty if liberty is None else liberty
            lef = kit_lef if lef is None else lef
        cells = {}
        types = {}
        for number, path in enumerate(liberty, start=1):
            if not Path(path).is_file():
                raise AuditError(f"missing Liberty: {path}")
            read_liberty(path, used, cells, types)
            progress(f"Liberty {number}/{len(liberty)}: {Path(path).name} ({time.time() - begin:.0f} s)")
        models = {}
        for name, cell in cells.items():
            try:
                models[name] = build_model(cell, types)
            except AuditError as error:
                raise AuditError(f"{cell.source}, cell {name}: {error}")
        physical = physical_cells(lef)

        # Connect and order the design
        design = elaborate(netlist, models, physical)
        levelize(design)

        # Note the nets that are read but driven by nothing; they stay unknown
        read = {net for _, inputs, _ in design.order for net in inputs}
        for register in design.registers:
            read.update(register["data"], register["clear"] or [], register["preset"] or [])
        undriven = sorted(design.net_names[net] for net in read if net not in design.drivers)
        if undriven:
            progress(f"{len(undriven)} nets read but not driven, taken as unknown: {', '.join(undriven[:5])}")
        progress(f"{len(design.order)} logic outputs in order, {len(design.registers)} registers, {len(design.gates)} "
                 f"clock gates, {design.memories} memories, {design.physical} physical cells")

        for port in HELD_PORTS:
            if port not in design.inputs:
                raise AuditError(f"no input port {port}")

        # Trace the clocks and name each register after the RTL
        cache = {}
        for register in design.registers:
            register["root"], register["gates"] = trace_clock(design, register["clock"], cache)

        top = netlist.name
        memories = [name for name, model in models.items() if model.kind == "memory"]
        modules = rtl_modules(args.rtl, memories)
        if top not in modules:
            raise AuditError(f"module {top} is not in {args.rtl}")
        for register in design.registers:
            register["map"] = map_register(register["name"], modules, top)
        forced = register_values(design, FORCED_REGISTERS)

        if args.one_edge is not None:
            return one_edge(args, design, forced, begin)

        own, first, enables = simulate(design, HELD_PORTS, forced, args.cycles)

        # Tabulate each register's result
        rows = []
        for index, register in enumerate(design.registers):
            mapping = register["map"]
            model = register["model"]
            state = own[index]
            value = X if state == X else (1 - state if model.inverted else state)
            gates = register["gates"]
            enable = 1
            for gate in gates:
                enable = both(enable, enables[gate["name"]])
            spare = mapping is None and SPARE.match(register["name"]) is not None
            if mapping is None:
                if model.kind != "latch" and not spare:
                    raise AuditError(f"{register['name']}: flip-flop name without a register suffix")
                mapping = {"module": "spare" if spare else "-", "path": "-", "register": register["name"], "bit": "-",
                           "suffix": "-"}
            rows.append({
                "instance": register["name"], "cell": register["cell"], "suffix": mapping["suffix"],
                "reset_kind": "latch" if model.kind == "latch" else "spare" if spare else reset_class(mapping["suffix"]),
                "module": mapping["module"], "path": mapping["path"], "register": mapping["register"],
                "bit": mapping["bit"], "clock": register["root"],
                "clock_gate": "+".join(gate["name"] for gate in gates) or "-",
                "gate_enable": VALUE_TEXT[enable] if gates else "-",
                "forced": "yes" if index in forced else "-",
                "result": "defined" if first[index] is not None and state != X else "undefined",
                "cycles": first[index] if first[index] is not None and state != X else "-",
                "value": VALUE_TEXT[value],
            })
        seconds = time.time() - begin
        summary = write_reports(args.out, rows, args.netlist, args.cycles, seconds)
        flops = [row for row in rows if row["reset_kind"] != "latch"]
        own = sum(1 for row in flops if row["result"] == "defined" and int(row["cycles"]) <= 1)
        progress(f"{len(flops)} flip-flops, {own} with a reset of their own, {len(flops) - own} without, in "
                 f"{sum(1 for entry in summary if entry['own'] < entry['bits'])} registers ({seconds:.0f} s)")
        progress(f"reports in {args.out}: flops.tsv, registers.tsv, no_reset.txt, suffixes.txt")

        if args.check:
            failed = check_registers(wanted, rows)
            if failed:
                print(f"reset-audit: FAIL, {failed} listed registers still without reset")
                return 1
            print("reset-audit: pass, every listed register has a reset")
    except AuditError as error:
        print(f"reset-audit: FAIL, {error}", flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
