#!/usr/bin/env python3
# Scan chain order of the routed layout

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHAINS = 16
ORDER_HEADER = ["chain", "position", "instance", "cell", "clock", "leg", "inversions"]
STITCHED_HEADER = ORDER_HEADER[:6]
SUMMARY_HEADER = ["chain", "scan_in", "scan_out", "flops", "lockups", "inversions", "output_gates"]
LEGS = ("west", "south")
TAP_PREFIX = "u_tap."


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_table(path, header, what):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"missing {what}: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise ParseError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            raise ParseError(f"{path}:{number}: can't parse '{line}'")
        rows.append((number, dict(zip(header, fields))))
    return path, rows


def number(path, line, text, what):
    if not re.fullmatch(r"\d+", text):
        raise ParseError(f"{path}:{line}: {what} '{text}' is not a count")
    return int(text)


# Read a chain order: per chain a list of elements in shift order
def read_order(path, header, what):
    path, rows = read_table(path, header, what)
    chains = {}
    for line, row in rows:
        chain = number(path, line, row["chain"], "chain")
        members = chains.setdefault(chain, [])
        if number(path, line, row["position"], "position") != len(members):
            raise ParseError(f"{path}:{line}: position {row['position']} of chain {chain} is out of turn")
        if row["cell"].startswith("SDFH"):
            kind = "flop"
        elif row["cell"].startswith("DLL"):
            kind = "lockup"
        else:
            raise ParseError(f"{path}:{line}: cell {row['cell']} is neither a scan flip-flop nor a lockup latch")
        if row["leg"] not in LEGS:
            raise ParseError(f"{path}:{line}: leg '{row['leg']}' is not west or south")
        element = {"instance": plain(row["instance"]), "cell": row["cell"], "kind": kind, "clock": row["clock"],
                   "leg": row["leg"], "line": line}
        if "inversions" in row:
            element["inversions"] = number(path, line, row["inversions"], "inversion count")
        members.append(element)
    return chains


def read_summary(path):
    path, rows = read_table(path, SUMMARY_HEADER, "chain summary")
    summary = {}
    for line, row in rows:
        chain = number(path, line, row["chain"], "chain")
        if chain in summary:
            raise ParseError(f"{path}:{line}: chain {chain} is listed twice")
        lockups = []
        if row["lockups"] != "none":
            for item in row["lockups"].split(","):
                match = re.fullmatch(r"(\S+) \((\d+)\)", item)
                if not match:
                    raise ParseError(f"{path}:{line}: can't parse lockup latch '{item}'")
                lockups.append((match.group(1), int(match.group(2))))
        gates = [] if row["output_gates"] == "none" else row["output_gates"].split(",")
        summary[chain] = {"scan_in": row["scan_in"], "scan_out": row["scan_out"], "lockups": lockups, "gates": gates,
                          "flops": number(path, line, row["flops"], "flip-flop count"),
                          "inversions": number(path, line, row["inversions"], "inversion count")}
    return summary


# Read the Ports table and the Scan mode section of the interface document
def read_interface(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"missing interface document: {path}")
    text = path.read_text()
    sections = {}
    for match in re.finditer(r"^(\S[^\n]*)\n(-+)\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S):
        sections[match.group(1).strip()] = match.group(3)
    for title in ("Ports", "Scan mode"):
        if title not in sections:
            raise ParseError(f"{path}: no section {title}")
    ports = {}
    for row in re.split(r"^\s*\* - ", sections["Ports"], flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", row, flags=re.M)]
        name = re.fullmatch(r"``(\w+)``", cells[0])
        if name:
            ports[name.group(1)] = cells[1:]
    found = {}
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports or len(ports[name]) != 4 or not ports[name][1].isdigit():
            raise ParseError(f"{path}: Ports table has no row for {name} with direction, width, clock, description")
        direction, width, clocks, description = ports[name]
        found[name] = {"direction": direction, "width": int(width), "description": description,
                       "clocks": re.findall(r"``(\w+)``", clocks)}
    scan_mode = " ".join(sections["Scan mode"].split())
    found["tap_off_chains"] = "TAP's flip-flops and the scan-mode flip-flop are not on any chain" in scan_mode
    found["synchronizers_on_chains"] = "synchronizers, whose flip-flops are on the chains" in scan_mode
    if not found["tap_off_chains"] or not found["synchronizers_on_chains"]:
        raise ParseError(f"{path}: Scan mode no longer says which flip-flops are on or off the chains")
    return found


# Names of the reset synchronizer instances in the RTL
def reset_synchronizers(rtl):
    names = []
    for source in sorted(Path(rtl).glob("*.sv")):
        names += re.findall(r"^\s*reset_sync\s+(\w+)\s*\(", source.read_text(), re.M)
    if not names:
        raise ParseError(f"no reset_sync instance in {rtl}")
    return names


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text, faults=()):
        faults = list(faults)
        detail = f": {'; '.join(faults[:4])}{' and more' if len(faults) > 4 else ''}" if faults else ""
        print(f"{'pass' if ok and not faults else 'FAIL'}  {text}{detail}", flush=True)
        self.failures += not (ok and not faults)


def flops_of(members):
    return [element for element in members if element["kind"] == "flop"]


def check_structure(report, order, summary, interface):
    widths = [interface[name]["width"] for name in ("scan_in", "scan_out")]
    report.check(sorted(order) == list(range(CHAINS)) and sorted(summary) == list(range(CHAINS)) and
                 widths == [CHAINS, CHAINS],
                 f"{len(order)} traced chains and {len(summary)} in the summary, scan_in {widths[0]} and "
                 f"scan_out {widths[1]} bits wide in the interface, {CHAINS} of each expected")

    faults = []
    for chain, row in sorted(summary.items()):
        if (row["scan_in"], row["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            faults.append(f"chain {chain} runs from {row['scan_in']} to {row['scan_out']}")
    report.check(True, "every chain n from scan_in[n] to scan_out[n]", faults)

    faults = []
    for chain, members in sorted(order.items()):
        if chain not in summary:
            continue
        row = summary[chain]
        lockups = [(element["instance"], position) for position, element in enumerate(members)
                   if element["kind"] == "lockup"]
        if len(flops_of(members)) != row["flops"]:
            faults.append(f"chain {chain} has {len(flops_of(members))} flip-flops, the summary {row['flops']}")
        if lockups != [(plain(name), position) for name, position in row["lockups"]]:
            faults.append(f"chain {chain} lockup latches differ from the summary")
    report.check(True, "summary agrees with the traced order", faults)

    faults = [f"chain {chain} begins with {members[0]['instance']}" for chain, members in sorted(order.items())
              if members[0]["kind"] != "flop"]
    faults += [f"chain {chain} ends with {members[-1]['instance']}" for chain, members in sorted(order.items())
               if members[-1]["kind"] != "flop"]
    report.check(True, "every chain begins and ends on a flip-flop", faults)


def check_lockups(report, order):
    missing, wrong, stray, crossings = [], [], [], 0
    for chain, members in sorted(order.items()):
        previous, between = None, []
        for element in members:
            if element["kind"] == "lockup":
                between.append(element)
                continue
            here = (element["clock"], element["leg"])
            if previous is not None:
                before = (previous["clock"], previous["leg"])
                if before != here:
                    crossings += 1
                    if not between:
                        missing.append(f"chain {chain} {'/'.join(before)} to {'/'.join(here)} at "
                                       f"{element['instance']}")
                    wrong += [f"{latch['instance']} on {latch['clock']}/{latch['leg']} after {'/'.join(before)}"
                              for latch in between if (latch["clock"], latch["leg"]) != before]
                else:
                    stray += [latch["instance"] for latch in between]
            previous, between = element, []
    report.check(True, f"{crossings} changes of clock or leg between neighbours, each with a lockup latch on the "
                 f"clock ahead of it", missing + wrong)
    if stray:
        print(f"      note: lockup latches between flip-flops of one clock and leg: {', '.join(stray[:4])}")


# Each flip-flop has only an inverted output, so the value at a scan input is inverted once for each flip-flop
# ahead of it. Inverters that the repairs put on the chains must come in pairs.
def check_polarity(report, order, summary):
    faults = []
    for chain, members in sorted(order.items()):
        flops = 0
        for element in members:
            if element["inversions"] % 2 != flops % 2:
                faults.append(f"chain {chain} {element['instance']} after {flops} flip-flops has "
                              f"{element['inversions']} inversions")
                break
            flops += element["kind"] == "flop"
        if chain in summary and summary[chain]["inversions"] % 2 != flops % 2:
            faults.append(f"chain {chain} scan output after {flops} flip-flops has "
                          f"{summary[chain]['inversions']} inversions")
    report.check(True, "every scan input and output inverted once for each flip-flop ahead of it", faults)


def check_stitching(report, order, stitched):
    faults, differ = [], []
    for chain in sorted(set(order) | set(stitched)):
        traced = [element["instance"] for element in order.get(chain, [])]
        listed = [element["instance"] for element in stitched.get(chain, [])]
        if traced != listed:
            at = next((index for index, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                      min(len(traced), len(listed)))
            faults.append(f"chain {chain} differs from position {at} "
                          f"({traced[at] if at < len(traced) else 'end'} traced, "
                          f"{listed[at] if at < len(listed) else 'end'} stitched)")
            continue
        for element, entry in zip(order[chain], stitched[chain]):
            if (element["clock"], element["leg"]) != (entry["clock"], entry["leg"]):
                differ.append(f"chain {chain} {element['instance']} on {element['clock']}/{element['leg']}, "
                              f"stitched for {entry['clock']}/{entry['leg']}")
    total = sum(len(members) for members in stitched.values())
    report.check(True, f"same cells in the same order as the stitching list ({total:,} cells)", faults)
    report.check(True, "clock and leg of every cell as it was stitched for", differ)
    resized = sum(element["cell"] != entry["cell"] for chain in order if chain in stitched
                  for element, entry in zip(order[chain], stitched[chain]))
    if resized:
        print(f"      note: {resized} cells resized since stitching")


def check_interface(report, order, summary, interface, synchronizers):
    members = [element for chain in sorted(order) for element in order[chain]]
    clocks = interface["scan_in"]["clocks"]
    faults = sorted({f"{element['instance']} on {element['clock']}" for element in members
                     if element["clock"] not in clocks})
    report.check(bool(clocks), f"every element on {' or '.join(clocks) or 'a scan clock'}, the scan ports' clocks",
                 faults)

    faults = [element["instance"] for element in members if element["instance"].startswith(TAP_PREFIX)]
    report.check(True, "no TAP or scan-mode flip-flop on a chain", faults)

    faults = []
    for name in synchronizers:
        stages = [element["instance"] for element in members
                  if element["kind"] == "flop" and re.search(rf"(^|\.){name}\.", element["instance"])]
        if len(stages) < 2:
            faults.append(f"{name} has {len(stages)} flip-flops on the chains")
    report.check(True, f"both flip-flops of each reset synchronizer ({', '.join(synchronizers)}) on a chain", faults)

    if "low in functional mode" in interface["scan_out"]["description"]:
        faults = [f"scan_out[{chain}] has no scan-mode gate" for chain, row in sorted(summary.items())
                  if not row["gates"]]
        report.check(True, "every scan output behind a scan-mode gate, so it is low in functional mode", faults)


def write_table(path, order, summary):
    lines = ["Scan chains", "===========", "",
             f"The {len(order)} scan chains of ``dottyback`` were traced in the routed database, from each scan "
             "input through the netlist to its scan output. Every flip-flop inverts, so the value at a scan input "
             "is inverted once for each flip-flop ahead of it. The order of each chain, with the clock, leg and "
             "inversions of every cell, is in ``dottyback_scan_chains.tsv``.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for label in ("Chain", "Scan input", "Scan output", "Flip-flops", "Lockup latches"):
        lines.append(f"   {'*' if label == 'Chain' else ' '} - {label}")
    for chain, members in sorted(order.items()):
        latches = []
        for position, element in enumerate(members):
            if element["kind"] != "lockup":
                continue
            before = next(item for item in reversed(members[:position]) if item["kind"] == "flop")
            after = next(item for item in members[position:] if item["kind"] == "flop")
            latches.append(f"``{element['instance']}`` at {position} (``{before['clock']}`` {before['leg']} to "
                           f"``{after['clock']}`` {after['leg']})")
        lines += [f"   * - {chain}", f"     - ``{summary[chain]['scan_in']}``", f"     - ``{summary[chain]['scan_out']}``",
                  f"     - {len(flops_of(members))}", f"     - {', '.join(latches) or 'none'}"]
    flops = sum(len(flops_of(members)) for members in order.values())
    latches = sum(len(members) for members in order.values()) - flops
    lines += ["", f"The chains hold {flops:,} flip-flops and {latches} lockup latches."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order", help="chain order traced in the routed database")
    parser.add_argument("summary", help="per-chain summary of the trace")
    parser.add_argument("--stitched", required=True, help="chain order written when the chains were stitched")
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--rst", required=True, type=Path, help="summary table to write")
    args = parser.parse_args()
    if args.rst.exists():
        args.rst.unlink()

    print(f"scan order: {args.order} against {args.stitched} and {args.interface}", flush=True)
    try:
        order = read_order(args.order, ORDER_HEADER, "traced chain order")
        summary = read_summary(args.summary)
        stitched = read_order(args.stitched, STITCHED_HEADER, "stitching list")
        interface = read_interface(args.interface)
        synchronizers = reset_synchronizers(args.rtl)
    except ParseError as error:
        print(f"FAIL  {error}")
        print("scan order: FAIL")
        return 1

    report = Report()
    check_structure(report, order, summary, interface)
    check_lockups(report, order)
    check_polarity(report, order, summary)
    check_stitching(report, order, stitched)
    check_interface(report, order, summary, interface, synchronizers)
    if report.failures:
        print(f"scan order: FAIL, {report.failures} checks")
        return 1
    write_table(args.rst, order, summary)
    print(f"scan order: PASS, table {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
