#!/usr/bin/env python3
# Workload power and static IR margin of the final netlist

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT_MODELS = Path("platforms/asap7/verilog/stdcell")
THRESHOLDS = ("R", "L", "SL")
MACRO_CELL = "fakeram_256x64"
SCOPE = ("dottyback_tb", "dut")

# Macros in the order of the MBIST fail word, which the power window counts in
MACRO_NAMES = [f"u_chan_buf[{index}].u_ram.u_macro" for index in range(8)]
MACRO_NAMES += [f"u_work[{index}].u_ram.u_macro" for index in range(4)]

# The specification's margin: the drop limit holds at this multiple of the worse workload's power
POWER_SCALE = 1.25

# Each feed point is modelled as a square this wide, in um, on the M9 strap under it
SOURCE_SIZE_UM = 1.0

WORKLOADS = {
    "sustained": {
        "title": "sustained workload",
        "plusargs": ["+test=workload"],
        "sdc": "constraints/func.sdc",
    },
    "mbist": {
        "title": "MBIST, all twelve macros",
        "plusargs": ["+test=mbist_fault"],
        "sdc": "constraints/mbist.sdc",
    },
}


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what}: {path}")
    return path


# Keep the child processes on a few CPUs, whatever threads they start
def cpu_limit(count):
    cpus = sorted(os.sched_getaffinity(0))[:count]
    return lambda: os.sched_setaffinity(0, cpus)


# Copy the kit's models once for each threshold flavour, without their specify blocks. Every path delay there is
# zero, and the timing checks only slow the run; the checks drive the delayed_ copies of the inputs, so these are
# tied to the inputs instead.
def cell_models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = Path(flow_home) / KIT_MODELS
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    if len(sources) < 2 or not all(source.is_file() for source in sources):
        raise CheckError(f"cell models missing in {folder}")

    def without_specify(found):
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", found.group(0), flags=re.DOTALL)
        ports = [port.strip() for port in found.group(1).split(",")]
        ties = "".join(f"\tassign delayed_{port} = {port};\n" for port in ports
                       if re.search(rf"\bdelayed_{port}\b", text))
        return text.replace("endmodule", ties + "endmodule")

    target = out / "cells.v"
    with open(target, "w") as models:
        for source in sources:
            text = re.sub(r"module \w+ \(([^)]*)\);.*?endmodule", without_specify, source.read_text(),
                          flags=re.DOTALL)
            for flavour in THRESHOLDS:
                models.write(re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{flavour}", text) + "\n")
    return target


def file_list(out, netlist):
    design = json.loads((ROOT / "design.json").read_text())
    files = [cell_models(out), Path(netlist).resolve(), ROOT / "tb" / f"{MACRO_CELL}.sv"]
    files += [ROOT / name for name in design["bench"]["files"]]
    files.append(ROOT / "tb" / "power_window.sv")
    listing = out / "files.f"
    listing.write_text("".join(f"{name}\n" for name in files))
    return listing, design["clocks"][0]["period_ns"]


def simulate(simulator, listing, plusargs, log, cpus):
    command = [*shlex.split(simulator), "-f", str(listing), "--top", "dottyback_tb", "--top", "power_window",
               *plusargs]
    begin = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                preexec_fn=cpu_limit(cpus))
    lines = Path(log).read_text().splitlines()
    return result.returncode, lines, time.time() - begin


# Run the bench test in full and hold it to its own verdict
def bench_run(simulator, listing, workload, period_ns, out, cpus):
    log = out / f"{workload}_bench.log"
    plusargs = [*WORKLOADS[workload]["plusargs"], f"+period_ns={period_ns}"]
    code, lines, seconds = simulate(simulator, listing, plusargs, log, cpus)
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    passed = code == 0 and "BENCH PASS" in (line.strip() for line in lines) and not errors
    say(f"{'pass' if passed else 'FAIL'}  {workload}: bench run on the netlist ({seconds:.0f} s)"
        f"{': ' + errors[0] if errors else ''}")
    if not passed:
        raise CheckError(f"the bench's {workload} run fails on the netlist, see {log}")
    return lines


# Rising edge k of the bench's clock, in ps; the bench starts with the low phase
def edge_ps(cycle, period_ps):
    return period_ps - (period_ps + 1) // 2 + (cycle - 1) * period_ps


# Take the steady-state window that the workload run prints, the same that sign-off counts power over
def workload_window(lines, period_ns):
    times = {}
    for line in lines:
        found = re.match(r"FIGURE (power_from_ns|power_to_ns) ([-+]?\d+(?:\.\d*)?)\s*$", line)
        if found:
            times[found.group(1)] = float(found.group(2))
    if len(times) < 2:
        raise CheckError("the workload run printed no FIGURE power_from_ns and power_to_ns, so no window can be "
                         "chosen")
    period_ps = round(period_ns * 1000)
    cycles = {}
    for key, time_ns in times.items():
        cycle = round((time_ns * 1000 - edge_ps(1, period_ps)) / period_ps) + 1
        if cycle < 1 or abs(time_ns * 1000 - edge_ps(cycle, period_ps)) > 1:
            raise CheckError(f"{key} {time_ns} ns is not on a rising edge of the {period_ps} ps clock")
        cycles[key] = cycle
    first, last = cycles["power_from_ns"], cycles["power_to_ns"]
    if last <= first:
        raise CheckError(f"the steady-state window ends at {times['power_to_ns']} ns, not after its start at "
                         f"{times['power_from_ns']} ns")
    return first, last - first


def window_run(simulator, listing, workload, period_ns, window, out, cpus):
    vcd = out / f"{workload}_raw.vcd"
    log = out / f"{workload}_window.log"
    plusargs = [*WORKLOADS[workload]["plusargs"], f"+period_ns={period_ns}", f"+power_vcd={vcd}",
                f"+power_cycles={window[1]}"]
    plusargs.append(f"+power_from={window[0]}" if window[0] is not None else "+power_all_macros")
    code, lines, seconds = simulate(simulator, listing, plusargs, log, cpus)
    times = None
    enabled = {}
    all_enabled = None
    for line in lines:
        found = re.match(r"POWER window (\d+) cycles from cycle (\d+), (\d+) ps to (\d+) ps", line)
        if found:
            times = tuple(int(value) for value in found.groups())
        found = re.match(r"POWER macro (\d+) enabled (\d+) cycles", line)
        if found:
            enabled[int(found.group(1))] = int(found.group(2))
        found = re.match(r"POWER all macros enabled (\d+) cycles", line)
        if found:
            all_enabled = int(found.group(1))
    if code != 0 or times is None or not vcd.is_file() or len(enabled) != len(MACRO_NAMES):
        raise CheckError(f"the {workload} window run made no dump (exit {code}), see {log}")
    cycles, first, start_ps, end_ps = times
    say(f"      {workload}: {cycles} cycles dumped from cycle {first} ({seconds:.0f} s, "
        f"{vcd.stat().st_size / 1e6:.0f} MB)")
    return vcd, {"cycles": cycles, "first": first, "start_ps": start_ps, "end_ps": end_ps,
                 "enabled": [enabled[index] for index in range(len(MACRO_NAMES))], "all_enabled": all_enabled}


# Instance name as the timer spells it: no leading escape, brackets and dividers escaped
def timer_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])
    return name


# Every pin of every net of the flat netlist
def netlist_pins(netlist):
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.DOTALL)
    pins = {}
    macros = []
    for found in instance.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "assign"):
            continue
        name = timer_name(name)
        if cell == MACRO_CELL:
            macros.append(name)
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins.setdefault(bit, []).append((name, f"{pin}[{index}]"))
            elif net:
                pins.setdefault(net, []).append((name, pin))
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.MULTILINE))
    if len(macros) != len(MACRO_NAMES):
        raise CheckError(f"{len(macros)} {MACRO_CELL} instances in {netlist}, expected {len(MACRO_NAMES)}")
    return pins, ports, sorted(macros)


def new_ids(taken):
    count = 0
    while True:
        name = f"~{count}"
        count += 1
        if name not in taken:
            yield name


# Rewrite the dump so that the timer finds pins. The simulator dumps nets, and the timer reads pins only, so
# each net's code is declared again at every pin on it; bus ports are split into bits. Changes are copied.
def pin_dump(raw, pins, port_names, target, end_ps):
    ports = []
    nets = {}
    buses = {}
    scope = []
    taken = set()
    with open(raw) as source:
        timescale = None
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                timescale = " ".join(words[1:-1]) if words[-1] == "$end" else next(source).strip()
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                taken.add(code)
                if tuple(scope) != SCOPE:
                    continue
                width = int(words[2])
                if width == 1:
                    nets[name] = code
                    if name in port_names:
                        ports.append((name, code))
                else:
                    found = re.match(r"\[(\d+):(\d+)\]", words[5])
                    high, low = int(found.group(1)), int(found.group(2))
                    buses[code] = (name, high, low)
            elif words[0] == "$enddefinitions":
                break
        if timescale is None or not nets:
            raise CheckError(f"{raw} has no timescale or no nets of {'.'.join(SCOPE)}")

        # Give each bus bit a code of its own
        codes = new_ids(taken)
        splits = {}
        for code, (name, high, low) in buses.items():
            bits = []
            for index in range(high, low - 1, -1) if high >= low else range(high, low + 1):
                bit_code = next(codes)
                bits.append(bit_code)
                nets[f"{name}[{index}]"] = bit_code
                ports.append((f"{name}[{index}]", bit_code))
            splits[code] = bits

        # Group pins by instance
        instances = {}
        annotated = 0
        for net, code in nets.items():
            for instance, pin in pins.get(net, ()):
                instances.setdefault(instance, []).append((pin, code))
                annotated += 1

        with open(target, "w") as output:
            output.write(f"$timescale {timescale} $end\n")
            for name in SCOPE:
                output.write(f"$scope module {name} $end\n")
            for name, code in ports:
                output.write(f"$var wire 1 {code} {name} $end\n")
            for instance, entries in instances.items():
                output.write(f"$scope module {instance} $end\n")
                for pin, code in entries:
                    output.write(f"$var wire 1 {code} {pin} $end\n")
                output.write("$upscope $end\n")
            for name in SCOPE:
                output.write("$upscope $end\n")
            output.write("$enddefinitions $end\n")

            # Copy the changes, splitting those of bus ports
            last_time = None
            for line in source:
                if line[0] == "b":
                    value, code = line.split()
                    if code in splits:
                        bits = splits[code]
                        value = value[1:]
                        pad = value[0] if value[0] in "xXzZ" else "0"
                        value = value.rjust(len(bits), pad)[-len(bits):]
                        output.write("".join(f"{bit}{bit_code}\n" for bit, bit_code in zip(value, bits)))
                        continue
                elif line[0] == "#":
                    last_time = int(line[1:])
                output.write(line)
            if last_time is None or last_time < end_ps:
                output.write(f"#{end_ps}\n")
    return annotated, len(instances)


# Feed points of one net as sources for the grid analysis
def source_file(bumps, net, voltage, target):
    points = tomllib.loads(Path(bumps).read_text()).get("power", {}).get("sources", {}).get(net, [])
    if not points:
        raise CheckError(f"{bumps} holds no feed points for {net}")
    with open(target, "w") as output:
        for layer, x, y in points:
            output.write(f"{x:.3f}, {y:.3f}, {SOURCE_SIZE_UM:.3f}, {voltage:.3f}\n")
    return len(points)


# Supply voltage of the slow corner, from the kit's Liberty
def corner_voltage():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    library = folder / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    found = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", require(library, "Liberty").read_text())
    if not found:
        raise CheckError(f"no VDD voltage in {library}")
    return float(found.group(1))


def router_run(router, workload, inputs, out, cpus):
    environment = dict(os.environ, **{key: str(value) for key, value in inputs.items()})
    log = out / f"{workload}_router.log"
    for net in ("VDD", "VSS"):
        Path(inputs[f"POWER_VOLTAGES_{net}"]).unlink(missing_ok=True)
    begin = time.time()
    with open(log, "w") as output:
        result = subprocess.run([*shlex.split(router), "flow/power.tcl"], cwd=ROOT, env=environment, stdout=output,
                                stderr=subprocess.STDOUT, preexec_fn=cpu_limit(cpus))
    text = log.read_text()
    figures = {key: float(value) for key, value in re.findall(r"^power figure (\S+) (\S+)$", text, re.MULTILINE)}
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    figures["annotated"] = int(annotated.group(1)) if annotated else 0
    if result.returncode != 0 or "total" not in figures:
        errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line][-3:]
        raise CheckError(f"the router's power run of {workload} failed (exit {result.returncode}): "
                         f"{' | '.join(errors) or 'see ' + str(log)}")

    # Worst drop over the supply pins of every instance
    for net in ("VDD", "VSS"):
        voltages = []
        with open(require(inputs[f"POWER_VOLTAGES_{net}"], f"{net} voltages")) as table:
            next(table)
            for line in table:
                voltages.append(float(line.rsplit(",", 1)[1]))
        if not voltages:
            raise CheckError(f"no {net} voltages from the router for {workload}")
        figures[f"drop_{net}"] = inputs["POWER_VOLTAGE"] - min(voltages) if net == "VDD" else max(voltages)
    return figures, time.time() - begin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="needed unless --reuse-activity is given")
    parser.add_argument("--router", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--bumps", default="signoff/bumps.toml")
    parser.add_argument("--limits", default="signoff/dottyback.limits.toml")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cpus", type=int, default=4)
    parser.add_argument("--workload-cycles", type=int,
                        help="window length from the steady state's start; the whole steady-state window by default")
    parser.add_argument("--mbist-cycles", type=int, default=2000)
    parser.add_argument("--reuse-activity", type=Path, help="folder of an earlier run whose dumps are taken")
    args = parser.parse_args()

    begin = time.time()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        result = check(args)
    except CheckError as error:
        say(f"FAIL  {error}")
        result = False
    say(f"workload power: {'pass' if result else 'FAIL'} ({time.time() - begin:.0f} s)")
    return 0 if result else 1


def check(args):
    for path, what in ((args.netlist, "netlist"), (args.odb, "database"), (args.spef, "parasitics"),
                       (args.bumps, "bump file"), (args.limits, "limits")):
        require(path, what)
    limits = tomllib.loads(Path(args.limits).read_text())
    extra_mw = limits["power"]["macro_mw"][MACRO_CELL]
    limit_pct = limits["limits"]["ir_drop_pct"] * POWER_SCALE
    voltage = corner_voltage()
    say(f"workload power: SS corner at {voltage} V, {extra_mw} mW added per active macro, "
        f"drop limit {limit_pct:.2f}% at {POWER_SCALE} times the worse workload")

    # Sources of both rails
    sources = {}
    for net, level in (("VDD", voltage), ("VSS", 0.0)):
        sources[net] = args.out / f"sources_{net}.csv"
        count = source_file(args.bumps, net, level, sources[net])
        say(f"      {net}: {count} feed points from {args.bumps}")

    # Activity of both workloads
    pins, ports, macros = netlist_pins(args.netlist)
    activity = {}
    record = args.out / "activity.json"
    if args.reuse_activity:
        earlier = require(args.reuse_activity / record.name, "activity record of an earlier run")
        activity = json.loads(earlier.read_text())
        for workload, facts in activity.items():
            require(facts["vcd"], f"{workload} dump of an earlier run")
            say(f"      {workload}: {facts['cycles']} cycles of activity from {facts['vcd']}")
    else:
        if not args.simulator:
            raise CheckError("no simulator command given")
        listing, period_ns = file_list(args.out, args.netlist)
        for workload in WORKLOADS:
            lines = bench_run(args.simulator, listing, workload, period_ns, args.out, args.cpus)
            if workload == "sustained":
                window = workload_window(lines, period_ns)
                say(f"      {workload}: steady-state window of {window[1]} cycles from cycle {window[0]}")
                if args.workload_cycles:
                    window = (window[0], args.workload_cycles)
            else:
                window = (None, args.mbist_cycles)
            raw, facts = window_run(args.simulator, listing, workload, period_ns, window, args.out, args.cpus)
            if workload == "sustained" and (facts["first"], facts["cycles"]) != window:
                raise CheckError(f"the dump holds {facts['cycles']} cycles from cycle {facts['first']}, not the "
                                 f"window's {window[1]} from {window[0]}")
            dump = args.out / f"{workload}.vcd"
            annotated, instances = pin_dump(raw, pins, ports, dump, facts["end_ps"])
            raw.unlink()
            say(f"      {workload}: {annotated} pins of {instances} instances named in {dump.name}")
            facts["vcd"] = str(dump)
            facts["pins"] = annotated
            activity[workload] = facts
        record.write_text(json.dumps(activity, indent=1))

    # Active macros: all twelve in the sustained workload, where channel sets A and B take turns between subbands and
    # one fills while the other is read; in the MBIST window, those enabled in at least one cycle
    results = {}
    for workload, facts in activity.items():
        active = [macro for macro, count in zip(macro_order(macros), facts["enabled"])
                  if count > 0 or workload != "mbist"]
        facts["active"] = active
        if workload == "mbist" and facts["all_enabled"] != facts["cycles"]:
            raise CheckError(f"all twelve macros ran together in only {facts['all_enabled']} of "
                             f"{facts['cycles']} MBIST window cycles")
        inputs = {
            "POWER_DB": Path(args.odb).resolve(),
            "POWER_SPEF": Path(args.spef).resolve(),
            "POWER_SDC": WORKLOADS[workload]["sdc"],
            "POWER_VCD": facts["vcd"],
            "POWER_SCOPE": "/".join(SCOPE),
            "POWER_MACROS": " ".join(active),
            "POWER_MACRO_EXTRA": extra_mw * 1e-3,
            "POWER_VOLTAGE": voltage,
            "POWER_SOURCES_VDD": sources["VDD"],
            "POWER_SOURCES_VSS": sources["VSS"],
            "POWER_VOLTAGES_VDD": args.out / f"{workload}_VDD.csv",
            "POWER_VOLTAGES_VSS": args.out / f"{workload}_VSS.csv",
            "POWER_REPORT": args.out / f"{workload}_report_power.txt",
        }
        figures, seconds = router_run(args.router, workload, inputs, args.out, args.cpus)
        if figures["annotated"] < 0.9 * facts["pins"]:
            raise CheckError(f"the router matched {figures['annotated']} of {facts['pins']} pins of the {workload} "
                             "dump")
        results[workload] = figures
        say(f"      {workload}: {figures['total'] * 1e3:.2f} mW with {len(active)} active macros, drop "
            f"VDD {figures['drop_VDD'] * 1e3:.2f} mV, VSS {figures['drop_VSS'] * 1e3:.2f} mV ({seconds:.0f} s)")

    return report(args, activity, results, voltage, extra_mw, limit_pct)


def macro_order(macros):
    order = [timer_name("\\" + name) for name in MACRO_NAMES]
    if sorted(order) != sorted(macros):
        raise CheckError(f"the netlist's macros are not {', '.join(MACRO_NAMES)}")
    return order


def report(args, activity, results, voltage, extra_mw, limit_pct):
    worse = max(results, key=lambda workload: results[workload]["total"])
    title = {workload: WORKLOADS[workload]["title"] for workload in results}
    lines = [f"Power and static IR drop of the final netlist at the SS corner, {voltage} V", ""]

    # Power of both workloads
    lines.append(f"{'power (mW)':28} {'internal':>9} {'switching':>9} {'leakage':>9} {'macro add':>9} {'total':>9}"
                 f"   {'macros in Liberty':>17}")
    for workload, figures in results.items():
        values = [figures[key] * 1e3 for key in ("internal", "switching", "leakage", "macro_extra", "total")]
        lines.append(f"{title[workload]:28} " + " ".join(f"{value:9.2f}" for value in values)
                     + f"   {figures['macro_liberty'] * 1e3:17.2f}")
    lines.append(f"The worse workload is {title[worse]}.")
    lines.append(f"Internal, switching and leakage are the timer's, macros included at their Liberty power. Each "
                 f"active macro adds {extra_mw} mW, which brings it to the specification's 6 mW. All twelve count "
                 "in the sustained workload, whose two channel sets take turns between subbands, and those enabled "
                 "in the window count in the MBIST one.")
    lines.append("")

    # Windows and macro enables
    lines.append(f"{'window':28} {'first cycle':>11} {'cycles':>7} {'active macros':>13} {'all twelve':>10}")
    for workload, facts in activity.items():
        lines.append(f"{title[workload]:28} {facts['first']:11} {facts['cycles']:7} {len(facts['active']):13} "
                     f"{facts['all_enabled']:10}")
    lines.append("")
    lines.append(f"{'macro enabled (cycles)':28} " + " ".join(f"{workload:>10}" for workload in activity))
    for index, macro in enumerate(MACRO_NAMES):
        lines.append(f"{macro:28} " + " ".join(f"{facts['enabled'][index]:10}" for facts in activity.values()))
    lines.append("")

    # Drop of both workloads, then the margin at the worse
    lines.append(f"{'drop at 1x (mV)':28} {'VDD':>9} {'VSS':>9}")
    for workload, figures in results.items():
        lines.append(f"{title[workload]:28} {figures['drop_VDD'] * 1e3:9.2f} {figures['drop_VSS'] * 1e3:9.2f}")
    lines.append("")
    figures = results[worse]
    lines.append(f"At {POWER_SCALE} times the worse workload ({figures['total'] * POWER_SCALE * 1e3:.2f} mW):")
    lines.append(f"{'rail':6} {'drop (mV)':>10} {'share':>8} {'limit':>8}  verdict")
    passed = True
    for net in ("VDD", "VSS"):
        scaled = figures[f"drop_{net}"] * POWER_SCALE
        share = 100.0 * scaled / voltage
        ok = share <= limit_pct
        passed &= ok
        lines.append(f"{net:6} {scaled * 1e3:10.2f} {share:7.2f}% {limit_pct:7.2f}%  {'pass' if ok else 'FAIL'}")
    lines.append("")
    lines.append(f"The drop is the worst over the supply pins of every instance, fed at the points of {args.bumps}. "
                 f"The grid solver draws each instance's power as a fixed current at {voltage} V from a linear "
                 f"resistive grid, so the drop scales exactly with power, and the drop at {POWER_SCALE} times the "
                 f"power is {POWER_SCALE} times the solved one.")
    lines.append("Activity comes from a zero-delay simulation, so glitch power is left out. The macro has only a "
                 "typical-corner Liberty, so its share is an estimate.")
    text = "\n".join(lines) + "\n"
    (args.out / "workload_power.txt").write_text(text)
    say(text.rstrip())
    return passed


if __name__ == "__main__":
    sys.exit(main())
