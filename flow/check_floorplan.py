#!/usr/bin/env python3
# Floorplan and scan check of the placed design

import os
import re
import sys

# Outline of the RTL freeze, which sized the L at 54% with the frozen netlist
FROZEN_WIDTH = 264.06
FROZEN_HEIGHT = 176.04

MACRO = "fakeram_256x64"
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
# Each group's edges and their pin layers. Every edge listed must hold pins of the group.
UPRIGHT = {"M4", "M6"}
FLAT = {"M5", "M7"}
PREFIX_EDGES = [
    (("chan_",), {"west": UPRIGHT}),
    (("wgt_",), {"notch_west": UPRIGHT, "notch_south": FLAT}),
    (("cfg_", "jtag_", "scan_", "trst_n"), {"south": FLAT}),
    (("clk", "reg_clk", "tck", "rst_n", "reg_rst_n"), {"south": FLAT}),
]
CLOCK_PORTS = {"clk", "reg_clk", "tck", "rst_n", "reg_rst_n"}
SETTINGS = {"place": "flow/place.tcl", "grid": "flow/grid.tcl", "limits": "signoff/dottyback.limits.toml"}


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S).group(1)
    components = {}
    for entry in section("COMPONENTS").split(";"):
        words = tokens(entry)
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    pins = {}
    for entry in section("PINS").split(";"):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        layer, rect, place = None, None, None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = [int(words[index + offset]) / units for offset in (3, 4, 7, 8)]
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        if layer and place:
            pins[name] = (layer, [place[0] + rect[0], place[1] + rect[1], place[0] + rect[2], place[1] + rect[3]])
    connections = {}
    for entry in section("NETS").split(";"):
        words = tokens(entry)
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for index, word in enumerate(words):
            if word == "(" and index + 2 < len(words) and words[index + 3] == ")":
                connections[(words[index + 1].replace("\\", ""), words[index + 2].replace("\\", ""))] = net
    return die, components, pins, connections


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.faults += 1


def main():
    def_path, chain_path, size_path = sys.argv[1:4]
    size = {name: float(value) for name, value in re.findall(r"^set (\w+) (\S+)$", open(size_path).read(), re.M)}
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_sizes([os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
                       + [os.path.join(lef, f"{MACRO}.lef")])
    print(f"check: reading {def_path}")
    die, components, pins, connections = read_def(def_path)
    width, height = die[2], die[3]
    notch_x, notch_y = size["notch_x"], size["notch_y"]
    margin = float(re.search(r"set notch_margin (\S+)", open("flow/common.tcl").read()).group(1))
    report = Report()

    print("check: outline and utilization over the L")
    l_area = 0.75 * width * height
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values())
    placed_pct = 100 * area / l_area
    frozen = abs(width - FROZEN_WIDTH) < 1e-3 and abs(height - FROZEN_HEIGHT) < 1e-3
    report.check(frozen, f"die {width:.2f} x {height:.2f} um, frozen at {FROZEN_WIDTH:.2f} x {FROZEN_HEIGHT:.2f} um")
    print(f"      sized: {size['utilization']:.2f}% of the L with the synthesized cells (54% at RTL freeze)")
    print(f"      placed: {placed_pct:.2f}% of the L ({area:.0f} of {l_area:.0f} um2, cells, taps and macros)")

    print("check: nothing in the notch")
    inside = []
    for name, (master, place) in components.items():
        if place is None:
            report.check(False, f"{name} is not placed")
            continue
        cell_width, cell_height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if place[0] + cell_width > notch_x + 1e-6 and place[1] + cell_height > notch_y + 1e-6:
            inside.append(name)
    for name, (layer, rect) in pins.items():
        if rect[2] > notch_x + margin + 1e-6 and rect[3] > notch_y + margin + 1e-6:
            inside.append(name)
    report.check(not inside, f"no cell or pin in the notch{': ' + ', '.join(inside[:5]) if inside else ''}")

    print("check: pin sides by prefix")
    for prefixes, edges in PREFIX_EDGES:
        names = [name for name in pins if name.startswith(prefixes) and (prefixes[0] != "clk" or name in CLOCK_PORTS)]
        if prefixes[0] == "cfg_":
            names = [name for name in names if name not in CLOCK_PORTS]
        wrong = []
        counts = dict.fromkeys(edges, 0)
        for name in names:
            layer, (x0, y0, x1, y1) = pins[name]
            edge = ("west" if x0 <= 1e-6 else "south" if y0 <= 1e-6
                    else "notch_west" if abs(x1 - (notch_x + margin)) < 0.2 and y0 >= notch_y
                    else "notch_south" if abs(y1 - (notch_y + margin)) < 0.2 and x0 >= notch_x else "none")
            if edge not in edges or layer not in edges[edge]:
                wrong.append(f"{name} on {edge} {layer}")
                continue
            counts[edge] += 1
            if prefixes[0] == "clk" and abs(x0 - notch_x) > 0.25 * width:
                wrong.append(f"{name} {x0 - notch_x:.0f} um from the bend")
        wrong += [f"none on {edge}" for edge, count in sorted(counts.items()) if not count]
        spread = ", ".join(f"{count} on {edge}" for edge, count in sorted(counts.items()))
        report.check(names and not wrong, f"{'/'.join(prefixes)}: {len(names)} pins, {spread}"
                     f"{'; ' + ', '.join(wrong[:4]) if wrong else ''}")

    print("check: macro orientations and edges")
    macros = {}
    for name, (master, place) in components.items():
        if master == MACRO:
            match = re.match(r"(u_chan_buf|u_work)\[(\d+)\]", name)
            macros[(match.group(1), int(match.group(2)))] = (name, place)
    report.check(len(macros) == 12, f"{len(macros)} macros of {MACRO}")
    box = {}
    for key, (name, place) in macros.items():
        x, y, orient = place
        report.check(orient in PIN_SIDE, f"{key[0]}[{key[1]}] upright ({orient})")
        box[key] = (x, y, x + sizes[MACRO][0], y + sizes[MACRO][1], PIN_SIDE.get(orient, "none"))
    near = lambda a, b: abs(a - b) <= 2.2

    def single(key, edge_ok, edge_text, pins_to):
        x0, y0, x1, y1, side = box[key]
        report.check(edge_ok(x0, y0, x1, y1) and side == pins_to,
                     f"{key[0]}[{key[1]}] on the {edge_text}, pins {side} (want {pins_to})")

    def pair(left, right, edge_ok, edge_text):
        lx0, ly0, lx1, ly1, lside = box[left]
        rx0, ry0, rx1, ry1, rside = box[right]
        channel = rx0 - lx1
        report.check(edge_ok(lx0, ly0, lx1, ly1) and edge_ok(rx0, ry0, rx1, ry1) and lside == "east"
                     and rside == "west" and channel >= 6.0,
                     f"{left[0]}[{left[1]}], {right[0]}[{right[1]}] facing on the {edge_text}, channel {channel:.2f} um")

    for index in (0, 1, 2):
        single(("u_chan_buf", index), lambda x0, y0, x1, y1: x0 <= 1e-6, "west edge", "east")
    pair(("u_chan_buf", 3), ("u_chan_buf", 4), lambda x0, y0, x1, y1: y0 <= 1e-6 and x1 <= notch_x, "south edge, west part")
    pair(("u_chan_buf", 5), ("u_chan_buf", 6), lambda x0, y0, x1, y1: near(y1, height) and x1 <= notch_x,
         "north edge of the west leg")
    single(("u_chan_buf", 7), lambda x0, y0, x1, y1: near(x1, width) and y1 <= notch_y, "east edge of the south leg", "west")
    pair(("u_work", 0), ("u_work", 1), lambda x0, y0, x1, y1: y0 <= 1e-6 and abs((x0 + x1) / 2 - notch_x) < 30,
         "south edge under the bend")
    pair(("u_work", 2), ("u_work", 3), lambda x0, y0, x1, y1: near(y1, height) and notch_x - 45 < x0 and x1 <= notch_x + 1e-6,
         "north edge beside the notch")

    print("check: scan chains")
    loads = {}
    for (instance, pin), net in connections.items():
        loads.setdefault(net, []).append((instance, pin))

    def driver_net(net):
        inverted = False
        for _ in range(40):
            drivers = [(instance, components.get(instance, ("",))[0]) for instance, pin in loads.get(net, [])
                       if pin == "Y" and components.get(instance, ("",))[0].startswith(("BUF", "HB", "INV", "CKINV"))]
            if not drivers:
                return net if not inverted else None
            inverted ^= drivers[0][1].startswith(("INV", "CKINV"))
            net = connections.get((drivers[0][0], "A"))
        return None

    rows = [line.rstrip("\n").split("\t") for line in open(chain_path)][1:]
    chains = {}
    for chain, position, instance, cell, clock, leg in rows:
        chains.setdefault(int(chain), []).append((instance.replace("\\", ""), cell, clock, leg))
    lengths = {chain: sum(1 for entry in members if not entry[1].startswith("DLL")) for chain, members in chains.items()}
    mean = sum(lengths.values()) / max(1, len(lengths))
    report.check(len(chains) == 16, f"{len(chains)} chains")
    report.check(max(lengths.values()) <= 1.02 * mean,
                 f"lengths {min(lengths.values())} to {max(lengths.values())}, mean {mean:.1f}, longest "
                 f"{100 * (max(lengths.values()) / mean - 1):.2f}% over")
    missing, stray, broken, ends, tap = [], [], [], [], []
    for chain, members in chains.items():
        previous = None
        for index, (instance, cell, clock, leg) in enumerate(members):
            if instance.startswith("u_tap."):
                tap.append(instance)
            master = components.get(instance, (None,))[0] or "none"
            if master[:4] != cell[:4]:
                broken.append(f"{instance} is {master} in the layout, not {cell}")
            if cell.startswith("DLL"):
                continue
            before = members[index - 1] if index else None
            if previous and (previous[2], previous[3]) != (clock, leg) and not before[1].startswith("DLL"):
                missing.append(f"chain {chain} at {instance}")
            if previous and before[1].startswith("DLL") and (previous[2], previous[3]) == (clock, leg):
                stray.append(f"chain {chain} at {instance}")
            source = ("PIN", f"scan_in[{chain}]") if before is None else (before[0], "Q" if before[1].startswith("DLL") else "QN")
            if driver_net(connections.get((instance, "SI"))) != connections.get(source):
                broken.append(f"{instance}/SI not on {source[0]}/{source[1]}")
            if ".meta" in instance and (index + 1 == len(members) or
                                        members[index + 1][0].rsplit(".", 1)[0] != instance.split(".meta")[0]):
                ends.append(instance)
            previous = (instance, cell, clock, leg)
        out = driver_net(connections.get(("PIN", f"scan_out[{chain}]")))
        gates = [instance for instance, pin in loads.get(out, []) if pin == "Y"]
        if not gates or driver_net(connections.get((gates[0], "A"))) != connections.get((previous[0], "QN")):
            broken.append(f"chain {chain} does not reach scan_out[{chain}]")
    latches = sum(1 for members in chains.values() for entry in members if entry[1].startswith("DLL"))
    report.check(not missing and not stray, f"{latches} lockup latches, one at each change of clock or leg"
                 f"{'; missing ' + ', '.join(missing[:3]) if missing else ''}{'; stray ' + ', '.join(stray[:3]) if stray else ''}")
    report.check(not broken, f"chains wired from scan_in to scan_out in the layout{'; ' + '; '.join(broken[:3]) if broken else ''}")
    report.check(not ends, f"every synchronizer first stage followed by its second{': ' + ', '.join(ends[:3]) if ends else ''}")
    report.check(not tap, f"no TAP register in a chain{': ' + ', '.join(tap[:3]) if tap else ''}")

    print("check: routing layers")
    place = open(SETTINGS["place"]).read()
    limits = re.search(r'top_layer = "(\w+)"', open(SETTINGS["limits"]).read()).group(1)
    signal = re.search(r"set_routing_layers -signal (\w+)-(\w+)", place)
    report.check(signal is not None and signal.group(2) == limits == "M7", f"signal layers {signal.group(1)}-{signal.group(2)}, top {limits}")
    grid = open(SETTINGS["grid"]).read()
    text = open(def_path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    upper_signal = re.findall(r"\b(?:ROUTED|NEW)\s+(M8|M9)\b", nets)
    upper_pins = [name for name, (layer, rect) in pins.items() if layer in ("M8", "M9") and name not in ("VDD", "VSS")]
    report.check("M8 M9" in grid and not upper_signal and not upper_pins,
                 f"M8 and M9 carry power only ({len(upper_signal)} signal wires, {len(upper_pins)} signal pins there)")

    print(f"check: {'FAILED, ' + str(report.faults) + ' faults' if report.faults else 'passed'}")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
