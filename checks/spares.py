#!/usr/bin/env python3
# Spare cell clusters of a placed or routed layout

import argparse
import re
import sys

REGISTER_PREFIXES = ("DFF", "SDFH", "SDFL", "DHL", "DLL")
TIE_TYPE = "tielo"
TIE_CELL = "TIELOx1_ASAP7_75t_L"
LEFT_OUT_CLASSES = {"SPACER", "WELLTAP"}
SWAPPED = {"E", "W", "FE", "FW"}
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(.+)")
STEP = 10.0


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            self.faults += 1
        return ok


def listed(items, limit=4):
    items = list(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


# Read the spare mix: type, cell, count and the change that each type serves
def read_mix(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["type", "cell", "count"]:
        raise InputError(f"{path}: the first line is not the header 'type, cell, count, change'")
    mix = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) < 3 or not re.fullmatch(r"[a-z][a-z0-9]*", fields[0]) or not fields[2].isdigit() \
                or int(fields[2]) < 1 or not fields[1]:
            raise InputError(f"{path}:{number}: can't read the line: {line}")
        if fields[0] in mix or fields[0] == TIE_TYPE:
            raise InputError(f"{path}:{number}: type {fields[0]} is given twice or names the tie cell")
        mix[fields[0]] = (fields[1], int(fields[2]))
    if not mix:
        raise InputError(f"{path} lists no spare type")
    return mix


# Read each master's class, size, and pin directions and uses from the LEF files
def read_lef(paths):
    masters = {}
    for path in paths:
        macro, pin = None, None
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro, pin = None, None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                masters[macro]["pins"][pin][words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS" and len(words) >= 2:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: can't read the size of {macro}")
                masters[macro]["size"] = (float(words[1]), float(words[3]))
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise InputError(f"LEF masters without a size: {listed(missing)}")
    return masters


# Read the components, and the nets that reach a spare instance, from a DEF
def read_def(path, keep):
    units = None
    components, nets = {}, {}
    declared, counts = {}, {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement, start, connecting = [], 0, True

    def fault(number, text):
        raise InputError(f"{path}:{number}: {text}")

    def finish_component(words, number):
        if len(words) < 3 or words[0] != "-":
            fault(number, f"can't read the component: {' '.join(words)[:120]}")
        name, master, place = words[1], words[2], None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
                except (IndexError, ValueError):
                    fault(number, f"can't read the place of {name}")
        if name in components:
            fault(number, f"component {name} is given twice")
        components[name] = (master, place)

    def finish_net(words, number):
        if len(words) < 2 or words[0] != "-":
            fault(number, f"can't read the net: {' '.join(words)[:120]}")
        name, members = words[1], []
        rest = words[2:]
        index = 0
        while index < len(rest):
            if rest[index] != "(":
                fault(number, f"can't read the connections of net {name} at '{rest[index]}'")
            end = rest.index(")", index) if ")" in rest[index:] else -1
            group = rest[index + 1:end]
            if end < 0 or len(group) < 2 or (len(group) > 2 and group[2] != "+"):
                fault(number, f"can't read a connection of net {name}")
            members.append((group[0], group[1]))
            index = end + 1
        if any(keep(instance) for instance, _ in members):
            nets[name] = members

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in counts and len(words) == 3 and words[2] == ";":
                    if units is None:
                        fault(number, "no UNITS DISTANCE MICRONS line before the section")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words == ["END", section]:
                if statement:
                    fault(start, f"a statement of {section} is not closed by ';'")
                section = None
                continue
            if words[0] == "-":
                if statement:
                    fault(start, f"a statement of {section} is not closed by ';'")
                statement, start, connecting = [], number, True
            elif not statement:
                fault(number, f"a line of {section} outside any statement: {line.strip()[:120]}")

            # Keep the words before the first '+' outside a connection, since the routing after it is not needed
            ends = words[-1] == ";"
            if connecting:
                if section == "NETS" and "+" in words:
                    depth = statement.count("(") - statement.count(")")
                    for index, word in enumerate(words):
                        depth += (word == "(") - (word == ")")
                        if word == "+" and depth == 0:
                            words, connecting = words[:index], False
                            break
                statement.extend(words)
            if ends:
                if statement and statement[-1] == ";":
                    statement.pop()
                counts[section] += 1
                (finish_component if section == "COMPONENTS" else finish_net)(statement, start)
                statement = []

    for name in counts:
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if section == name:
            raise InputError(f"{path}: the {name} section does not end")
        if counts[name] != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} entries and holds {counts[name]}")
    return components, nets


def centre(master, place, masters):
    width, height = masters[master]["size"]
    if place[2] in SWAPPED:
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


# Sort the spare instances into clusters and hold each to the mix
def check_clusters(report, components, masters, mix):
    print("spares: clusters and their cells", flush=True)
    clusters, unread = {}, []
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        kind, index = None, None
        if match:
            rest = match.group(2)
            if rest == TIE_TYPE:
                kind = TIE_TYPE
            else:
                head, _, tail = rest.rpartition("_")
                if head in mix and tail.isdigit() and str(int(tail)) == tail:
                    kind, index = head, int(tail)
        if kind is None:
            unread.append(name)
            continue
        clusters.setdefault(f"c{match.group(1)}", []).append((name, kind, index, master, place))
    report.check(not unread, f"every spare_* instance reads as spare_cNN_TYPE_K or spare_cNN_{TIE_TYPE}"
                 f"{': not ' + listed(sorted(unread)) if unread else ''}")
    if not report.check(bool(clusters), f"{len(clusters)} clusters found"):
        return clusters, set()

    full = set()
    for cluster in sorted(clusters):
        members = clusters[cluster]
        faults = []
        for kind, (cell, count) in mix.items():
            found = {index: master for _, member_kind, index, master, _ in members if member_kind == kind}
            missing = sorted(set(range(count)) - set(found))
            extra = sorted(set(found) - set(range(count)))
            wrong = sorted(f"{kind}_{index} is {master}" for index, master in found.items() if master != cell)
            if missing:
                faults.append(f"no {listed(f'{kind}_{index}' for index in missing)}")
            if extra:
                faults.append(f"{kind} beyond the mix's {count}: {listed(f'{kind}_{index}' for index in extra)}")
            if wrong:
                faults.append(f"{listed(wrong)}, not {cell}")
        ties = [master for _, kind, _, master, _ in members if kind == TIE_TYPE]
        if not ties:
            faults.append("no tie cell")
        elif ties[0] != TIE_CELL:
            faults.append(f"tie cell is {ties[0]}, not {TIE_CELL}")
        unplaced = [name for name, _, _, _, place in members if place is None]
        if unplaced:
            faults.append(f"not placed: {listed(unplaced)}")
        unknown = [name for name, _, _, master, _ in members if master not in masters]
        if unknown:
            faults.append(f"master not in the LEF files: {listed(unknown)}")
        if not faults:
            full.add(cluster)
        else:
            report.check(False, f"cluster {cluster}: {'; '.join(faults)}")
    cells = sum(count for _, count in mix.values())
    report.check(len(full) == len(clusters),
                 f"{len(full)} of {len(clusters)} clusters hold exactly the mix ({cells} cells of "
                 f"{len(mix)} types) and a {TIE_CELL}")
    return clusters, full


# Hold the spare pins to their cluster's tie net, the outputs open and the clock on a driven net
def check_connections(report, clusters, components, nets, masters):
    print("spares: connections from the NETS section", flush=True)
    net_of, seen_twice, connected = {}, [], {}
    for net, members in nets.items():
        for member in members:
            if member in net_of and net_of[member] != net:
                seen_twice.append(f"{member[0]}/{member[1]}")
            net_of[member] = net
            connected.setdefault(member[0], set()).add(member[1])
    report.check(not seen_twice, f"every spare pin on at most one net"
                 f"{': not ' + listed(seen_twice) if seen_twice else ''}")

    def pins(master, wanted):
        found = []
        for pin, info in masters.get(master, {"pins": {}})["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if wanted == "clock" and info["use"] == "CLOCK":
                found.append(pin)
            elif wanted == "input" and info["direction"] == "INPUT" and info["use"] != "CLOCK":
                found.append(pin)
            elif wanted == "output" and info["direction"] == "OUTPUT":
                found.append(pin)
        return found

    def driven(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                return f"port {pin}"
            master = components.get(instance, ("",))[0]
            info = masters.get(master, {"pins": {}})["pins"].get(pin)
            if info and info["direction"] == "OUTPUT":
                return f"{instance}/{pin}"
        return None

    # Take each cluster's tie net from its tie cell's output
    ties, tie_pins = {}, set()
    for cluster, members in clusters.items():
        for name, kind, _, master, _ in members:
            if kind == TIE_TYPE:
                tie_pins.update((name, pin) for pin in pins(master, "output"))
                ties[cluster] = next((net_of[(name, pin)] for pin in pins(master, "output") if (name, pin) in net_of),
                                     None)
    tie_nets = {net for net in ties.values() if net}

    untied, loaded, clock_faults, tie_faults, stray_pins = [], [], [], [], []
    inputs = outputs = clocks = 0
    clock_nets = set()
    for cluster in sorted(clusters):
        tie_net = ties.get(cluster)
        if tie_net is None:
            tie_faults.append(f"{cluster} has no tie net")
        gate_pins = set()
        for name, kind, _, master, _ in clusters[cluster]:
            if master not in masters:
                continue
            stray_pins += [f"{name}/{pin}" for pin in sorted(connected.get(name, set()) - set(masters[master]["pins"]))]
            if kind == TIE_TYPE:
                continue
            for pin in pins(master, "input"):
                inputs += 1
                gate_pins.add((name, pin))
                if tie_net is not None and net_of.get((name, pin)) != tie_net:
                    untied.append(f"{name}/{pin} on {net_of.get((name, pin), 'no net')}")
            for pin in pins(master, "output"):
                outputs += 1
                net = net_of.get((name, pin))
                others = [member for member in nets.get(net, []) if member != (name, pin)] if net else []
                if others:
                    loaded.append(f"{name}/{pin} reaches {listed(f'{i}/{p}' for i, p in others)}")
            for pin in pins(master, "clock"):
                clocks += 1
                net = net_of.get((name, pin))
                driver = driven(net) if net else None
                if net is None:
                    clock_faults.append(f"{name}/{pin} on no net")
                elif net in tie_nets:
                    clock_faults.append(f"{name}/{pin} on tie net {net}")
                elif driver is None:
                    clock_faults.append(f"{name}/{pin} on {net}, which has no driver")
                elif components.get(driver.split("/")[0], ("",))[0].startswith(("TIEHI", "TIELO")):
                    clock_faults.append(f"{name}/{pin} on {net}, driven by tie cell {driver}")
                else:
                    clock_nets.add(f"{net} from {driver}")
        if tie_net is not None:
            own_tie = {member for member in tie_pins if member[0] == f"spare_{cluster}_{TIE_TYPE}"}
            others = [f"{instance}/{pin}" for instance, pin in nets[tie_net]
                      if (instance, pin) not in gate_pins | own_tie]
            if others:
                tie_faults.append(f"tie net {tie_net} of {cluster} also reaches {listed(others)}")

    report.check(not stray_pins, f"every spare connection names a pin of its master"
                 f"{': not ' + listed(stray_pins) if stray_pins else ''}")
    report.check(not tie_faults, f"{len(tie_nets)} tie nets, each on the tie cell and its own cluster's inputs alone"
                 f"{': ' + listed(tie_faults) if tie_faults else ''}")
    report.check(not untied, f"{inputs - len(untied)} of {inputs} spare inputs on their cluster's tie net"
                 f"{': not ' + listed(untied) if untied else ''}")
    report.check(not loaded, f"{outputs - len(loaded)} of {outputs} spare outputs open"
                 f"{': not ' + listed(loaded) if loaded else ''}")
    report.check(not clock_faults, f"{clocks - len(clock_faults)} of {clocks} spare clock pins on a driven net, "
                 f"not tied{': not ' + listed(clock_faults) if clock_faults else ''}")
    for text in sorted(clock_nets):
        print(f"      clock net {text}")


# Measure each register's distance to the nearest full cluster, the farthest spare cell setting a cluster's distance
def check_reach(report, clusters, full, components, masters, reach):
    print(f"spares: registers within {reach:g} um of a full cluster", flush=True)

    # Keep the extremes of x + y and x - y over each cluster's cells, which give the farthest cell's Manhattan
    # distance from any point without visiting the cells
    bounds = {}
    for cluster in sorted(full):
        sums, differences = [], []
        for name, kind, _, master, place in clusters[cluster]:
            if kind == TIE_TYPE:
                continue
            x, y = centre(master, place, masters)
            sums.append(x + y)
            differences.append(x - y)
        bounds[cluster] = (min(sums), max(sums), min(differences), max(differences))

    registers, unplaced = [], 0
    for name, (master, place) in components.items():
        if name.startswith("spare_") or not master.startswith(REGISTER_PREFIXES):
            continue
        if place is None:
            unplaced += 1
        elif master in masters:
            registers.append((name, centre(master, place, masters)))
    if unplaced:
        print(f"      {unplaced} registers are not placed and are left out")
    if not report.check(bool(registers), f"{len(registers)} placed registers ({', '.join(REGISTER_PREFIXES)} masters, "
                        f"spares left out)"):
        return
    if not report.check(bool(bounds), f"{len(bounds)} full clusters to measure to"):
        return

    distances = []
    for name, (x, y) in registers:
        best = None
        for cluster, (low_sum, high_sum, low_difference, high_difference) in bounds.items():
            distance = max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y)
            if best is None or distance < best[0]:
                best = (distance, cluster)
        distances.append((best[0], name, best[1]))
    distances.sort()
    within = sum(1 for distance, _, _ in distances if distance <= reach)
    worst = distances[-1]

    histogram = {}
    for distance, _, _ in distances:
        histogram[int(distance // STEP)] = histogram.get(int(distance // STEP), 0) + 1
    print("      distance to the nearest full cluster, um   registers")
    for step in range(max(histogram) + 1):
        print(f"      {step * STEP:5.0f} to {(step + 1) * STEP:5.0f}{histogram.get(step, 0):30d}")
    print(f"      worst register {worst[1]}, {worst[0]:.2f} um from cluster {worst[2]}")
    beyond = [f"{name} {distance:.1f} um" for distance, name, _ in reversed(distances) if distance > reach]
    report.check(not beyond, f"{within} of {len(distances)} registers within {reach:g} um of a full cluster"
                 f"{': beyond are ' + listed(beyond) if beyond else ''}")


# Give the spare cells' share of the standard-cell area
def report_area(components, masters, clusters):
    print("spares: area", flush=True)
    total, counted, left_out, macros = 0.0, 0, {}, 0
    for master, _ in components.values():
        info = masters.get(master)
        if info is None:
            continue
        kind = info["class"].split()
        if not kind or kind[0] != "CORE":
            macros += 1
            continue
        if len(kind) > 1 and kind[1] in LEFT_OUT_CLASSES:
            label = "taps" if kind[1] == "WELLTAP" else "decaps" if master.startswith("DECAP") else "fillers"
            left_out[label] = left_out.get(label, 0) + 1
            continue
        total += info["size"][0] * info["size"][1]
        counted += 1
    spare_area, cells, ties = 0.0, 0, 0
    for members in clusters.values():
        for _, kind, _, master, _ in members:
            if master in masters:
                spare_area += masters[master]["size"][0] * masters[master]["size"][1]
            cells += 1
            ties += kind == TIE_TYPE
    share = 100 * spare_area / total if total else 0.0
    print(f"      counted: {counted} standard cells of class CORE, spares and tie cells included, {total:.2f} um2")
    print(f"      left out: {', '.join(f'{count} {label}' for label, count in sorted(left_out.items()))}, "
          f"{macros} macros")
    print(f"      spares: {len(clusters)} clusters, {cells} cells ({cells - ties} gates and flip-flops, {ties} tie cells), "
          f"{spare_area:.2f} um2, {share:.3f}% of the standard-cell area")


def write_list(path, def_path, clusters, masters):
    with open(path, "w") as out:
        out.write(f"# Generated by checks/spares.py from {def_path}\n")
        out.write("instance\ttype\tcell\tx_um\ty_um\tcluster\n")
        for cluster in sorted(clusters):
            for name, kind, _, master, place in sorted(clusters[cluster]):
                if place is None or master not in masters:
                    x = y = "unplaced" if place is None else "unknown"
                else:
                    x, y = (f"{value:.3f}" for value in centre(master, place, masters))
                out.write(f"{name}\t{kind}\t{master}\t{x}\t{y}\t{cluster}\n")
    print(f"spares: list written to {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a placed or routed layout")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--list", required=True, help="spare list to write (TSV)")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"spares: reading {args.mix}", flush=True)
        mix = read_mix(args.mix)
        print(f"spares: reading {len(args.lef_files)} LEF files", flush=True)
        masters = read_lef(args.lef_files)
        print(f"spares: reading {args.def_file}", flush=True)
        components, nets = read_def(args.def_file, lambda name: name.startswith("spare_"))
    except (OSError, InputError, ValueError) as error:
        print(f"spares: FAIL, the check can't run: {error}")
        return 2
    print(f"      {len(components)} components, {len(nets)} nets reach a spare cell")
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    report.check(not unknown, f"every master in the LEF files{': not ' + listed(unknown) if unknown else ''}")

    clusters, full = check_clusters(report, components, masters, mix)
    if clusters:
        check_connections(report, clusters, components, nets, masters)
    check_reach(report, clusters, full, components, masters, args.reach)
    report_area(components, masters, clusters)
    write_list(args.list, args.def_file, clusters, masters)

    if report.faults:
        print(f"spares: FAIL, {report.faults} fault{'s' if report.faults > 1 else ''} in {args.def_file}")
        return 1
    print(f"spares: PASS, {len(clusters)} full clusters in {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
