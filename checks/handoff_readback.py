#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = "flow/readback.tcl"
BLOCK = "dottyback"
CORNERS = ("SS", "FF")
MODES = ("func", "shift", "capture", "mbist")
TOOLS = ("router", "timer")
TOP_TIMEOUT_S = 600
BLOCK_TIMEOUT_S = 1800

# Commands that a flat SDC may hold; anything else (source, file, exec) makes it lean on more than itself
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets",
    "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
FILE_NAME = re.compile(r"[\w./~-]*\.(?:sdc|tcl|lib|lib\.gz|lef|v|sv|spef|db|odb|def|gds|gz)\b")

OPENROAD_MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+([A-Z]+)-(\d+)\]\s*(.*)$")
STA_MESSAGE = re.compile(r"^(Warning|Error)(?:\s+(\d+))?:\s*(.*)$")
CHECK_HEADER = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")
CRASH = re.compile(r"segmentation fault|core dumped|\babort|\bfatal\b|traceback|terminate called|\bkilled\b|"
                   r"\berror\b", re.I)
BIT = re.compile(r"^(.*)\[(\d+)\]$")
NAME_TOKEN = re.compile(r"[A-Za-z_][\w]*(?:\[\d+\])?")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Keep the sessions on a few CPUs, whatever threads they start
def cpu_limit(count):
    cpus = sorted(os.sched_getaffinity(0))[:count]
    return lambda: os.sched_setaffinity(0, cpus)


# Gather bit names into ports: name -> (direction, width, lowest, highest)
def bus_ports(bits):
    found = {}
    for name, direction in bits:
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = found.setdefault(base, {"direction": direction, "indices": []})
        if entry["direction"] != direction:
            entry["direction"] = "mixed"
        if index is not None:
            entry["indices"].append(index)
    ports = {}
    for base, entry in found.items():
        indices = entry["indices"]
        if indices:
            ports[base] = (entry["direction"], len(indices), min(indices), max(indices))
        else:
            ports[base] = (entry["direction"], 1, None, None)
    return ports


def port_bits(ports):
    bits = set()
    for name, (direction, width, low, high) in ports.items():
        if low is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


# Pins of the abstract, read as text
def lef_ports(path):
    bits = []
    pin, direction, use = None, None, None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "DIRECTION":
            direction = words[1].lower()
        elif pin and words[0] == "USE":
            use = words[1].rstrip(";")
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                bits.append((pin, direction))
            pin = None
    return bus_ports(bits)


# Ports of the netlist's block module, read from its declarations
def netlist_ports(path):
    text, header_done = "", False
    with open(path, errors="replace") as netlist:
        for line in netlist:
            stripped = line.strip()
            if header_done and not re.match(r"(input|output|inout)\b", stripped) and stripped:
                break
            text += line
            header_done = header_done or ");" in line
    header = re.search(rf"\bmodule\s+{BLOCK}\s*\((.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"{path}: no module {BLOCK}")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for direction, low_high, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if low_high:
                high, low = (int(value) for value in low_high.strip("[]").split(":"))
                ports[name] = (direction, abs(high - low) + 1, min(low, high), max(low, high))
            else:
                ports[name] = (direction, 1, None, None)
    missing = [name for name in listed if name not in ports]
    extra = [name for name in ports if name not in listed]
    if missing or extra:
        raise CheckError(f"{path}: header and declarations differ ({', '.join(missing + extra)})")
    return ports


# Cells of the kit that carry no logic: fillers, decaps and taps
def physical_cells():
    names = set()
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    for path in folder.glob("asap7sc7p5t_28_*_1x_*.lef"):
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and len(words) > 2 and words[2] in ("SPACER", "WELLTAP"):
                names.add(macro)
    return names


# Split an SDC into its commands, with continued lines joined
def sdc_commands(path):
    commands, comments, pending = [], [], ""
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        stripped = line.strip()
        if not pending and stripped.startswith("#"):
            comments.append(stripped)
            continue
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        pending += stripped
        if pending.strip():
            commands.append((number, pending.strip()))
        pending = ""
    return commands, comments


def check_sdc_text(path, view_dir, faults):
    commands, comments = sdc_commands(path)
    generated = set()
    design = None
    for number, command in commands:
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"{path.name} line {number}: {word} is not an SDC command")
        for name in FILE_NAME.findall(command):
            target = (view_dir / name).resolve() if not os.path.isabs(name) else Path(name).resolve()
            if target.parent != view_dir.resolve():
                faults.append(f"{path.name} line {number}: names the file {name}, outside the view folder")
        if word == "current_design":
            design = command.split()[1] if len(command.split()) > 1 else ""
        if word == "create_generated_clock":
            clock = re.search(r"-name\s+\{?(\S+?)\}?\s", command)
            target = re.search(r"\[get_ports\s+\{?([^}\]]+?)\}?\]\s*$", command)
            if clock and target:
                generated.add(clock.group(1))
    if design != BLOCK:
        faults.append(f"{path.name}: current_design is {design}, not {BLOCK}")
    mentioned = sorted({name for comment in comments for name in FILE_NAME.findall(comment)})
    return len(commands), generated, mentioned


class Session:
    def __init__(self, tool, kind, corner, modes, spef):
        self.tool, self.kind, self.corner, self.modes, self.spef = tool, kind, corner, list(modes), spef
        suffix = "" if kind == "top" else f"_{modes[0]}"
        self.name = f"{tool} {kind} {corner}{' ' + modes[0] if kind == 'block' else ''}"
        self.tag = f"{tool}_{kind}_{corner}{suffix}"
        self.returncode, self.seconds, self.timed_out = None, 0.0, False
        self.faults, self.notes = [], []
        self.liberty, self.lef, self.netlist = [], [], []
        self.model_without_arcs = set()
        self.unloaded = set()
        self.untimed_ports, self.timed_counts = {}, {}
        self.ports = {}
        self.counts = {}
        self.checks = {}
        self.slack = {}
        self.warnings = {}
        self.done = False


def run_session(session, args, out):
    command = shlex.split(args.router if session.tool == "router" else args.timer) + [SCRIPT]
    env = dict(os.environ, SESSION=session.kind, CORNER=session.corner, MODES=" ".join(session.modes),
               HANDOFF_DIR=str(args.views), OUT_DIR=str(out), THREADS=str(args.threads),
               PARASITICS=str(session.spef or ""))
    log = out / "logs" / f"{session.tag}.log"
    timeout = TOP_TIMEOUT_S if session.kind == "top" else BLOCK_TIMEOUT_S
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    preexec_fn=cpu_limit(args.cpus), timeout=timeout)
            session.returncode = result.returncode
        except subprocess.TimeoutExpired:
            session.timed_out = True
        except OSError as error:
            session.faults.append(f"could not start {command[0]}: {error}")
    session.seconds = time.monotonic() - start
    return log


# Excuse a warning that names only the kit's own files, cells without logic, model pins that carry no arc, or a
# clock that is divided outside the block
def excuse(text, session, context):
    kit = str(Path(os.environ["FLOW_HOME"]) / "platforms")
    if kit in text:
        return "kit file"
    tokens = set(NAME_TOKEN.findall(text.replace("u_dottyback/", " ")))
    named_ports = tokens & context["port_names"]
    if tokens & context["physical"] and not named_ports:
        return "cell without logic"
    if named_ports and named_ports <= session.model_without_arcs:
        return "model pin without arcs"
    clock = re.search(r"generated clock (\S+)", text)
    if clock and clock.group(1) in context["generated"]:
        return "clock divided outside the block"
    return None


def parse_log(session, log, context):
    step, mode, check, pending = "start", None, None, []
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []

    # Take the model's pins without arcs first, since the model's own warnings come before them
    for line in lines:
        if line.startswith("readback: model pin without arcs "):
            session.model_without_arcs.add(line.split()[-1].split("/", 1)[1])

    for line in lines:
        if line.startswith("readback: "):
            check = None
            body = line[len("readback: "):]
            words = body.split()
            if words[0] == "step":
                step = words[1]
                if step.startswith("sdc_") or step.startswith("timing_"):
                    mode = step.split("_", 1)[1]
            elif body.startswith("liberty port "):
                session.liberty.append(words[2:5])
            elif body.startswith("lef pin "):
                session.lef.append((words[2], words[3]))
            elif body.startswith("netlist port "):
                session.netlist.append((words[2], words[3]))
            elif body.startswith("model pin without arcs "):
                pass
            elif body.startswith("untimed port "):
                session.untimed_ports.setdefault(mode, set()).add(words[2])
            elif body.startswith("ports timed "):
                session.timed_counts[mode] = (int(words[2]), int(words[4]))
            elif body.startswith("unloaded input "):
                session.unloaded.add(words[2])
            elif words[0] == "port" and len(words) == 4:
                session.ports.setdefault(mode, {})[words[1]] = (words[2], set(words[3].split(",")))
            elif body.startswith("ports constrained "):
                session.counts[mode] = (int(words[2]), int(words[4]))
            elif words[0] == "slack" and len(words) == 6:
                session.slack[words[1]] = (float(words[3]), float(words[5]))
            elif words[0] == "check_setup":
                session.checks.setdefault(words[1], {})
            elif body == "done":
                session.done = True
            elif re.match(r"(session|top netlist|port constraints) ", body):
                pass
            elif re.match(r"(query matches nothing|constraints use file|constraints failed|abstract has no)", body):
                session.faults.append(f"{step}: {body}")
            else:
                session.faults.append(f"unparsed line: {line}")
            continue

        header = CHECK_HEADER.match(line)
        if header:
            check = session.checks.setdefault(mode, {}).setdefault(header.group(2), [])
            continue
        if check is not None and line.startswith("  ") and line.strip() and " " not in line.strip():
            check.append(line.strip())
            continue
        check = None

        message = OPENROAD_MESSAGE.match(line)
        sta_message = STA_MESSAGE.match(line)
        if message:
            severity, code, text = message.group(1), f"{message.group(2)}-{message.group(3)}", message.group(4)
        elif sta_message:
            severity, code, text = sta_message.group(1), sta_message.group(2) or "-", sta_message.group(3)
        else:
            if CRASH.search(line):
                session.faults.append(f"unparsed line in {step}: {line.strip()}")
            continue
        severity = severity.upper()
        if severity == "INFO":
            continue
        if severity in ("ERROR", "CRITICAL"):
            session.faults.append(f"{step}: {line.strip()}")
            continue
        reason = excuse(text, session, context)
        if step in ("start", "kit_libraries") and not reason:
            reason = "kit read"
        if step == "relink" or step.startswith("timing_"):
            reason = reason or "analysis"
        key = (step, code, reason or "")
        session.warnings[key] = session.warnings.get(key, 0) + 1
        if not reason:
            session.faults.append(f"{step}: {line.strip()}")


def judge_session(session, context):
    if session.timed_out:
        session.faults.append("timed out")
    elif session.returncode not in (0, None):
        session.faults.append(f"exit {session.returncode}")
    if not session.done:
        session.faults.append("stopped before the end of the script")
    for mode in session.modes:
        ports = session.ports.get(mode, {})
        expected = context["port_bits"]
        if set(ports) != expected:
            missing = sorted(expected - set(ports))
            extra = sorted(set(ports) - expected)
            session.faults.append(f"{mode}: ports differ from the views, missing {missing[:6]}, extra {extra[:6]}")
        for name, (direction, kinds) in sorted(ports.items()):
            if kinds != {"none"}:
                continue
            held = context["constant"].get(mode)
            if session.kind == "top" and name in session.model_without_arcs and held is not None and name in held:
                session.notes.append(f"{mode}: {name} has no arc in the model and is constant in the block")
                kinds.discard("none")
                kinds.add("inside")
            elif session.kind == "top" and name in session.model_without_arcs and held is None:
                session.faults.append(f"{mode}: {name} is unconstrained at the top, and no block session of "
                                      f"{mode} shows it held")
            else:
                session.faults.append(f"{mode}: {name} ({direction}) has no clock, constant, delay or exception")

        listed = session.checks.get(mode)
        if listed is None:
            session.faults.append(f"{mode}: no check_setup report")
            continue
        for category, names in listed.items():
            if "missing set_input_delay" in category or "missing set_output_delay" in category:
                loose = [name for name in names if not (ports.get(name, ("", set()))[1]
                                                        & {"clock", "constant", "exception", "inside"})]
                if loose:
                    session.faults.append(f"{mode}: check_setup, {category}: {', '.join(loose[:8])}")
            elif "unconstrained endpoint" in category:
                if session.kind == "block":
                    # Only inputs that drive nothing may stand as unconstrained endpoints
                    loose = [name for name in names if name not in session.unloaded]
                    if loose:
                        session.faults.append(f"{mode}: check_setup, {len(loose)} {category}: "
                                              f"{', '.join(loose[:8])}")
            elif "unclocked" in category or "loop" in category or "no clock" in category:
                session.faults.append(f"{mode}: check_setup, {category}: {', '.join(names[:8])}")

        # Every port bit of the block that is neither a clock nor held constant must start or end a timed path
        if session.kind == "block":
            if mode not in session.timed_counts:
                session.faults.append(f"{mode}: no port slack report")
            untimed = sorted(session.untimed_ports.get(mode, set()) - session.unloaded)
            if untimed:
                session.faults.append(f"{mode}: {len(untimed)} port bits without a timed path: {', '.join(untimed[:8])}")

        if mode not in session.slack:
            session.faults.append(f"{mode}: no slack reported")
        elif not all(math.isfinite(value) and abs(value) < 1e20 for value in session.slack[mode]):
            session.faults.append(f"{mode}: slack is not finite {session.slack[mode]}")


def compare_ports(label, ports, reference, faults):
    reference_label, reference = reference
    if ports == reference:
        return
    names = sorted(set(ports) | set(reference))
    differences = [f"{name} {ports.get(name)} against {reference.get(name)}" for name in names
                   if ports.get(name) != reference.get(name)]
    faults.append(f"pins: {label} differs from the {reference_label}: {'; '.join(differences[:6])}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back in the router and the timer")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--spef-ss", type=Path, help="parasitics for the slow corner")
    parser.add_argument("--spef-ff", type=Path, help="parasitics for the fast corner")
    parser.add_argument("--no-spef", action="store_true", help="time the block sessions without parasitics")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "readback")
    parser.add_argument("--sessions", default="top,block")
    parser.add_argument("--tools", default=",".join(TOOLS))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--cpus", type=int, default=4)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        say("readback: FAILED, FLOW_HOME is not set, so the kit can't be found")
        return 2
    args.views = args.views.resolve()
    args.out = args.out.resolve()
    kinds = [kind for kind in args.sessions.split(",") if kind]
    tools = [tool for tool in args.tools.split(",") if tool]
    corners = [corner for corner in args.corners.split(",") if corner]
    modes = [mode for mode in args.modes.split(",") if mode]
    if not set(kinds) <= {"top", "block"} or not set(tools) <= set(TOOLS) or not set(corners) <= set(CORNERS) \
            or not set(modes) <= set(MODES) or not (kinds and tools and corners and modes):
        say("readback: FAILED, unknown session, tool, corner or mode")
        return 2
    (args.out / "logs").mkdir(parents=True, exist_ok=True)
    faults = []

    # Find every view
    spef = {"SS": args.spef_ss or args.views / f"{BLOCK}.spef", "FF": args.spef_ff or args.views / f"{BLOCK}.spef"}
    views = [args.views / f"{BLOCK}.lef", args.views / f"{BLOCK}.v"]
    views += [args.views / f"{BLOCK}_{corner}.lib" for corner in corners]
    views += [args.views / f"{BLOCK}_{mode}.sdc" for mode in modes]
    if "block" in kinds and not args.no_spef:
        views += [spef[corner] for corner in corners]
    for path in views:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing or empty view {path}")
    if faults:
        for fault in faults:
            say(f"FAIL  {fault}")
        say("readback: FAILED before any session")
        return 1
    say(f"readback: {len(views)} views in {args.views}")

    # Read the SDCs as text
    generated = set()
    for mode in modes:
        path = args.views / f"{BLOCK}_{mode}.sdc"
        before = len(faults)
        count, clocks, mentioned = check_sdc_text(path, args.views, faults)
        generated |= clocks
        note = f", comments name {len(mentioned)} library files" if mentioned else ""
        if len(faults) == before:
            say(f"pass  {path.name}: {count} commands, SDC commands only, no file outside the views{note}")
        else:
            say(f"FAIL  {path.name}: {'; '.join(faults[before:before + 3])}")

    # Compare the pins of the abstract and the netlist, as text
    try:
        text_lef = lef_ports(args.views / f"{BLOCK}.lef")
        text_netlist = netlist_ports(args.views / f"{BLOCK}.v")
    except CheckError as error:
        faults.append(str(error))
        text_lef, text_netlist = {}, {}
    say(f"readback: {len(text_lef)} LEF pins ({len(port_bits(text_lef))} bits), {len(text_netlist)} netlist ports "
        f"({len(port_bits(text_netlist))} bits)")

    context = {
        "physical": physical_cells(),
        "generated": generated,
        "port_names": port_bits(text_lef) | port_bits(text_netlist) | set(text_lef) | set(text_netlist),
        "port_bits": port_bits(text_netlist) or port_bits(text_lef),
        "constant": {},
    }

    # Run the sessions, the long ones first, two at a time
    sessions = []
    for kind in ("block", "top"):
        if kind not in kinds:
            continue
        for tool in ("timer", "router"):
            if tool not in tools:
                continue
            for corner in corners:
                if kind == "top":
                    sessions.append(Session(tool, kind, corner, modes, None))
                else:
                    for mode in modes:
                        sessions.append(Session(tool, kind, corner, [mode], None if args.no_spef else spef[corner]))
    say(f"readback: {len(sessions)} sessions, {args.jobs} at a time, {args.threads} threads each on {args.cpus} CPUs")
    logs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, session, args, args.out): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = futures[future]
            logs[session.tag] = future.result()
            say(f"readback: {session.name} ended in {session.seconds:.1f} s"
                f"{', timed out' if session.timed_out else f', exit {session.returncode}'}")

    # Judge the block sessions first, since the top leans on their constants
    for session in sorted(sessions, key=lambda item: item.kind != "block"):
        parse_log(session, logs[session.tag], context)
        if session.kind == "block":
            for mode, ports in session.ports.items():
                held = {name for name, (direction, kinds) in ports.items() if "constant" in kinds}
                context["constant"].setdefault(mode, held)
                context["constant"][mode] &= held
        judge_session(session, context)

    # Compare the pins as the tools read them
    reference = None
    for session in sessions:
        readings = []
        if session.liberty:
            liberty = {}
            for name, direction, width in session.liberty:
                liberty[name] = (direction, int(width))
            readings.append((f"Liberty {session.corner} in the {session.tool}", liberty))
        if session.lef:
            readings.append(("LEF in the router", {name: (entry[0], entry[1])
                                                   for name, entry in bus_ports(session.lef).items()}))
        if session.netlist:
            readings.append((f"netlist in the {session.tool}", {name: (entry[0], entry[1])
                                                                for name, entry in bus_ports(session.netlist).items()}))
        for label, ports in readings:
            if reference is None:
                reference = (label, ports)
            compare_ports(label, ports, reference, faults)
    if reference is None:
        reference = ("netlist text", {name: entry[:2] for name, entry in text_netlist.items()})
    compare_ports("LEF text", {name: entry[:2] for name, entry in text_lef.items()}, reference, faults)
    compare_ports("netlist text", {name: entry[:2] for name, entry in text_netlist.items()}, reference, faults)
    for label, ports in (("LEF", text_lef), ("netlist", text_netlist)):
        for name, (direction, width, low, high) in ports.items():
            if low is not None and (low != 0 or high != width - 1):
                faults.append(f"pins: {label} bus {name} is not [{width - 1}:0]")
    pin_faults = [fault for fault in faults if fault.startswith("pins:")]
    if pin_faults:
        say("FAIL  pins: LEF, Liberty and netlist disagree")
        for fault in pin_faults[:8]:
            say(f"      {fault}")
    else:
        say(f"pass  pins: LEF, Liberty and netlist agree on {len(reference[1])} ports, "
            f"{sum(width for direction, width in reference[1].values())} bits")

    # Report each session
    rows = []
    for session in sessions:
        for mode in session.modes:
            setup, hold = session.slack.get(mode, (float("nan"), float("nan")))
            states = list(session.ports.get(mode, {}).values())
            constrained = sum(1 for direction, kinds in states if kinds and kinds != {"none"})
            unconstrained = len(states) - constrained
            listed = session.checks.get(mode, {})
            listing = "; ".join(f"{len(names)} {category}" for category, names in listed.items()) or "clean"
            untimed = str(len(session.untimed_ports.get(mode, set()))) if mode in session.timed_counts else "-"
            rows.append((session.tool, session.kind, session.corner, mode, f"{session.seconds:.1f}", f"{setup:.2f}",
                         f"{hold:.2f}", str(constrained), str(unconstrained), untimed, listing))
        excused = {}
        for (step, code, reason), count in session.warnings.items():
            if reason:
                excused[reason] = excused.get(reason, 0) + count
        note = ", ".join(f"{count} {reason}" for reason, count in sorted(excused.items()))
        state = "pass" if not session.faults else "FAIL"
        say(f"{state}  {session.name}: {session.seconds:.1f} s, warnings passed: {note or 'none'}")
        for fault in session.faults[:20]:
            say(f"      {fault}")
        if len(session.faults) > 20:
            say(f"      and {len(session.faults) - 20} more")
        for line in sorted(set(session.notes))[:4]:
            say(f"      note: {line}")
        faults += [f"{session.name}: {fault}" for fault in session.faults]
    summary = args.out / "summary.tsv"
    with open(summary, "w") as out:
        out.write("tool\tsession\tcorner\tmode\tseconds\tsetup_ps\thold_ps\tports_held\tports_loose\tports_untimed\t"
                  "check_setup\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    say("")
    say(f"{'tool':7}{'session':8}{'corner':7}{'mode':9}{'s':>7}{'setup ps':>10}{'hold ps':>10}{'held':>6}"
        f"{'loose':>6}{'untimed':>8}  check_setup")
    for row in rows:
        say(f"{row[0]:7}{row[1]:8}{row[2]:7}{row[3]:9}{row[4]:>7}{row[5]:>10}{row[6]:>10}{row[7]:>6}{row[8]:>6}"
            f"{row[9]:>8}  {row[10]}")

    if faults:
        say(f"readback: FAILED, {len(faults)} faults; logs in {args.out / 'logs'}")
        return 1
    say(f"readback: every view read back in {len(sessions)} sessions; summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
