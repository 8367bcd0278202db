#!/usr/bin/env python3
# Registers of the reset patch in the routed netlist

import argparse
import collections
import re
import sys
from pathlib import Path

RESET_LINE = re.compile(r"^\+\s*if\s*\(\s*!\s*(\w+)\s*\)\s*(\w+)\s*<=\s*(.+?)\s*;\s*$")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLOCK_PATH = ("BUF", "INV", "HB", "CKINV")

# The logic reset as the RTL forms it, logic_rst_n = core_rst_n & ~restart, over the inverted outputs of the core
# reset synchronizer's second flop and of the restart flop, in the order (0, 0), (0, 1), (1, 0), (1, 1)
RESET_SOURCES = ("u_rst_core.held$", "restart$")
LOGIC_RESET_N = (0, 1, 0, 0)
GATES = {"AND2": lambda a, b: a & b, "NAND2": lambda a, b: 1 - (a & b), "OR2": lambda a, b: a | b,
         "NOR2": lambda a, b: 1 - (a | b)}


def fail(message):
    sys.exit(f"eco list: {message}")


# Read a constant that sets every bit alike, and give that bit
def uniform_bit(text):
    text = text.replace(" ", "")
    match = re.fullmatch(r"'\{default:(.+)\}", text)
    if match:
        text = match.group(1)
    if text in ("'0", "0"):
        return "0"
    if text == "'1":
        return "1"
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text)
    if match:
        width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
        value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
        if value == 0:
            return "0"
        if value == (1 << width) - 1:
            return "1"
    fail(f"reset value {text} does not set every bit alike")


# Read the patch's reset lines by file
def patch_resets(patch):
    resets = []
    current = None
    for number, line in enumerate(Path(patch).read_text().splitlines(), 1):
        if line.startswith("+++ "):
            current = Path(line[4:].split("\t")[0]).name
            continue
        if line.startswith("+") and re.search(r"\bif\s*\(\s*!", line):
            match = RESET_LINE.match(line)
            if not match:
                fail(f"{patch}:{number}: a reset line that can't be read: {line[1:].strip()}")
            resets.append((current, match.group(2), uniform_bit(match.group(3))))
    if not resets:
        fail(f"{patch} holds no reset line")
    return resets


# Find the instance paths of each module type from the RTL's instantiations
def module_paths(rtl, top):
    modules = {}
    for path in sorted(Path(rtl).glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)", text):
            modules[match.group(1)] = path.name
    children = collections.defaultdict(list)
    for path in sorted(Path(rtl).glob("*.sv")):
        text = re.sub(r"//.*", "", path.read_text())
        owner = None
        for line in text.splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                owner = match.group(1)
                continue
            match = re.match(r"\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", line)
            if match and match.group(1) in modules and owner:
                children[owner].append((match.group(1), match.group(2)))
    paths = collections.defaultdict(list)

    def walk(module, prefix):
        paths[modules[module]].append(prefix)
        for child, name in children[module]:
            walk(child, f"{prefix}.{name}" if prefix else name)

    walk(top, "")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("reset_nets", help="nets of the logic reset and its complement, found by their function")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--top", default="dottyback")
    args = parser.parse_args()

    resets = patch_resets(args.patch)
    paths = module_paths(args.rtl, args.top)
    print(f"eco list: {len(resets)} reset lines in {args.patch}", flush=True)

    # Read the netlist's cells and the drivers of its nets
    cells = {}
    drivers = {}
    text = Path(args.netlist).read_text()
    if "endmodule" not in text:
        fail(f"{args.netlist} ends before endmodule")
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    flops = [name for name, (cell, _) in cells.items() if cell.startswith(("SDFH", "DFF"))]
    print(f"eco list: {len(cells)} cells, {len(flops)} flip-flops in {args.netlist}", flush=True)

    # Trace a register's clock back through buffers to its clock gate
    def clock_gate(flop):
        net = cells[flop][1].get("CLK")
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ""
            cell, pins = cells[driver]
            if cell.startswith("ICG"):
                return driver
            if not cell.startswith(CLOCK_PATH):
                return ""
            net = pins["A"]
        fail(f"clock of {flop} is deeper than 64 cells")

    # Match each reset line to its flip-flops
    listed = {}
    for source, register, bit in resets:
        prefixes = paths.get(source)
        if not prefixes:
            fail(f"{source} is not a module of the design")
        found = []
        for prefix in prefixes:
            pattern = re.compile(re.escape(f"{prefix}.{register}" if prefix else register) + r"(\[\d+\])*\$_\w+$")
            found += [flop for flop in flops if pattern.match(flop)]
        if not found:
            fail(f"{register} of {source} matches no flip-flop")
        for flop in found:
            if not re.fullmatch(r"DFF_[PN]_|DFFE_[PN][PN]_", flop.split("$_")[-1]):
                fail(f"{flop} is not a plain or enabled register without reset")
            listed[flop] = (bit, clock_gate(flop))
        print(f"eco list: {register} of {source}: {len(found)} flip-flops", flush=True)

    # A clock gate opened for the reset must clock only listed registers
    by_gate = collections.defaultdict(list)
    for flop in flops:
        gate = clock_gate(flop)
        if gate:
            by_gate[gate].append(flop)
    for gate in sorted({gate for _, gate in listed.values() if gate}):
        others = [flop for flop in by_gate[gate] if flop not in listed]
        if others:
            fail(f"clock gate {gate} also clocks {len(others)} registers without a reset, such as {others[0]}")

    # Find the nets of the logic reset: the function of every net that buffers, inverters and two-input gates form
    # from the two flops alone
    sources = []
    for prefix in RESET_SOURCES:
        found = [name for name in flops if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} flip-flops named {prefix}*, not one")
        sources.append(cells[found[0]][1]["QN"])
    functions = {sources[0]: (0, 0, 1, 1), sources[1]: (0, 1, 0, 1)}
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in cells.items():
            out_net = pins.get("Y")
            if out_net is None or out_net in functions:
                continue
            kind = cell.split("_")[0].rstrip("0123456789fp").rstrip("x")
            inputs = [net for pin, net in pins.items() if pin != "Y"]
            if not all(net in functions for net in inputs):
                continue
            if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                functions[out_net] = functions[inputs[0]]
            elif kind == "INV" and len(inputs) == 1:
                functions[out_net] = tuple(1 - value for value in functions[inputs[0]])
            elif kind in GATES and len(inputs) == 2:
                first, second = (functions[net] for net in inputs)
                functions[out_net] = tuple(GATES[kind](a, b) for a, b in zip(first, second))
            else:
                continue
            changed = True
    complement = tuple(1 - value for value in LOGIC_RESET_N)
    reset_nets = [(net, "low" if function == LOGIC_RESET_N else "high") for net, function in functions.items()
                  if function in (LOGIC_RESET_N, complement)]
    if not any(polarity == "low" for _, polarity in reset_nets):
        fail("no net of the netlist carries the logic reset")
    with open(args.reset_nets, "w") as out:
        out.write(f"# Generated by flow/eco_reset_list.py from {args.netlist}\n")
        out.write("# net\tlogic reset active (low: logic_rst_n, high: its complement)\n")
        for net, polarity in sorted(reset_nets):
            out.write(f"{net}\t{polarity}\n")
    print(f"eco list: {len(reset_nets)} nets carry the logic reset or its complement, written to {args.reset_nets}",
          flush=True)

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_reset_list.py from {args.patch} and {args.netlist}\n")
        out.write("# flip-flop\treset value\tclock gate\n")
        for flop in sorted(listed):
            bit, gate = listed[flop]
            out.write(f"{flop}\t{bit}\t{gate}\n")
    gates = len({gate for _, gate in listed.values() if gate})
    print(f"eco list: {len(listed)} flip-flops, {gates} clock gates, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
