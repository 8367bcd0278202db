# Gate-level simulation helpers

import json
import os
import re
import shlex
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACRO_MODEL = ROOT / "tb" / "fakeram_256x64.sv"
KIT_MODELS = Path("platforms/asap7/verilog/stdcell")
THRESHOLDS = ("R", "L", "SL")

# Flip-flop and latch outputs change this long after their clock, in ns. Combinational cells stay at zero delay,
# so every clock edge reaches its registers before any register output moves, whatever the depth of the clock
# tree in delta cycles.
CLOCK_TO_OUTPUT_NS = 0.02

# Cells without ports that carry no logic
EMPTY_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$")


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what}: {path}")
    return path


def simulator_words(command):
    words = shlex.split(command or "")
    if not words:
        raise CheckError("no simulator command given")
    if shutil.which(words[0]) is None:
        raise CheckError(f"simulator '{words[0]}' not found on PATH")
    return words


# Copy the kit's models for every threshold flavour
def cell_models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models can't be found")
    folder = Path(flow_home) / KIT_MODELS
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {folder}")
    target = Path(out) / "cells"
    target.mkdir(parents=True, exist_ok=True)

    # Delay the output buffer of each flip-flop and latch; clock gates end in an AND and keep zero delay
    registered = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
    files = []
    for source in sources:
        text = registered.sub(rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2, \3);", source.read_text())
        for flavour in THRESHOLDS:
            name = target / f"{source.stem}_{flavour}.v"
            name.write_text(text if flavour == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(name)
    return files


# Copy the netlist without its empty cells
def netlist_copy(netlist, out):
    netlist = require(netlist, "netlist")
    kept = []
    dropped = 0
    with open(netlist) as source:
        for line in source:
            if EMPTY_CELL.match(line):
                dropped += 1
            else:
                kept.append(line)
    text = "".join(kept)
    if not re.search(r"^module dottyback\b", text, re.MULTILINE):
        raise CheckError(f"{netlist} holds no module dottyback")
    copy = Path(out) / "netlist.v"
    copy.write_text(text)
    print(f"netlist: {netlist}, {dropped} filler and tap cells left out of the copy", flush=True)
    return copy


def rtl_files(description="design.json"):
    design = json.loads(require(ROOT / description, "design description").read_text())
    return [require(ROOT / name, "RTL source") for name in design["files"]]


# List the netlist with its cell models, or the RTL, and the macro model
def design_files(out, netlist=None, description="design.json"):
    macro = require(MACRO_MODEL, "macro model")
    if netlist is None:
        return [*rtl_files(description), macro]
    return [*cell_models(out), netlist_copy(netlist, out), macro]


def write_list(out, name, files):
    listing = Path(out) / name
    listing.write_text("".join(f"{Path(file).resolve()}\n" for file in files))
    return listing


# Keep the simulator to four processors, since other jobs share the machine
def four_processors():
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:4])


# Run one simulation and keep its log
def simulate(words, listing, top, plusargs, log, timeout):
    command = [*words, "-f", str(listing), "--top", top, *plusargs]
    print(f"simulate: {' '.join(shlex.quote(word) for word in command)}", flush=True)
    begin = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                preexec_fn=four_processors)
    except subprocess.TimeoutExpired as expired:
        output = [part.decode() if isinstance(part, bytes) else part or "" for part in (expired.stdout, expired.stderr)]
        Path(log).write_text(f"timeout after {timeout} s\n{''.join(output)}")
        raise CheckError(f"simulation passed its {timeout} s limit (log {log})")
    seconds = time.time() - begin
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines(), seconds


def write_report(out, name, lines):
    report = Path(out) / name
    report.write_text("\n".join(lines) + "\n")
    print(f"report: {report}", flush=True)
    return report
