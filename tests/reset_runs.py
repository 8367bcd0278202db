# Core reset length runs

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
import gatelib  # noqa: E402

TOP = "reset_length_tb"
BENCH = ["tb/dottyback_tb_pkg.sv", "tb/reset_length_tb.sv"]
MEMORIES = ["tb/fakeram_256x64.sv"]

# Pulse windows in cycles before the first weight beat of lone_user. Pulse n of a window resets the core's logic on
# the edge pulse_lead - n - 3 cycles ahead of that beat, so each window of 41 pulses resets it once with a diagonal
# request in the last stage ahead of the crossbar's diag_valid, which release 1.3 does not reset. Traced with
# --trace, which lists the sequencer's diagonal reads of a run from power-up and the diagonal pipe at every reset
# edge of one-edge pulses: diag_take is high 79 cycles ahead for the power read (pulse 18 of its window), 3,756 for
# the pivot read of column 29 (pulse 21) and 20,924 for the clamp read (pulse 18).
WINDOWS = {
    "power": "+pulses=41 +pulse_lead=100",
    "factor": "+pulses=41 +pulse_lead=3780",
    "clamp": "+pulses=41 +pulse_lead=20945",
}

# The pulse of each window that resets the core with the diagonal request in the last take_diag stage. The netlist
# runs take these alone, since a whole window costs about 13 minutes there, and fail a run whose pulse finds no
# request in that stage, as the netlist's flops show it when the core's reset starts to act.
IN_FLIGHT_PULSE = {"power": 18, "factor": 21, "clamp": 18}
IN_FLIGHT = {}
for window, pulse in IN_FLIGHT_PULSE.items():
    lead = int(re.search(r"\+pulse_lead=(\d+)", WINDOWS[window]).group(1)) - (pulse - 1)
    IN_FLIGHT[f"{window}_pulse{pulse}"] = f"+pulses=1 +pulse_lead={lead}"
PULSE_RUNS = {**WINDOWS, **IN_FLIGHT}

# Bench define of the netlist runs, which adds the reset checks on the netlist's flops
NETLIST_DEFINE = "+define+NETLIST_RESET_CHECK"

ASSERTION = re.compile(r"Assertion failed in \S*?\.(\w+)(?::|\s|$)")
RESET_CHECK = re.compile(r"reset check (\w+):")
RESET_ACTS = re.compile(r"core reset (\d+) acts on the next edge: u_seq\.take_diag (\w+)")
RESET_COUNT = re.compile(r"rst_n asserted (\d+) times, (\d+) of them for other than (\d+) clk edges")

# Added lines of a reset patch: a reset as the last statement of an always_ff block, or a reset port and its
# connection
RESET_LINE = re.compile(r"^if \(!(\w+)\) (\w+(?:\[[^\]]+\])*) <= ([^;]+);$")
PORT_LINE = re.compile(r"^(input|output|inout)\b[^;=()]*,?$")
CONNECTION_LINE = re.compile(r"^\.\w+\s*\([^;()]*\),?$")
HUNK = re.compile(r"^@@ -\d+(?:,\d+)? \+\d+(?:,\d+)? @@")

# Grid of each leave-out variant
LEAVE_OUT_LENGTHS = [1, 2]


class RunError(Exception):
    pass


# Read the reset lines of a patch, with the hunk each one stands in
def reset_lines(patch):
    text = Path(patch).read_text()
    found = []
    target = None
    hunk = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            target = Path(*Path(name).parts[1:])
            if target.parts[:1] != ("rtl",):
                raise RunError(f"{patch}:{number}: the patch changes {target}, outside rtl/")
            hunk = None
        elif line.startswith("--- ") or line.startswith("diff "):
            hunk = None
        elif HUNK.match(line):
            if target is None:
                raise RunError(f"{patch}:{number}: hunk before a file header")
            hunk = {"file": target, "lines": []}
        elif hunk is not None and line[:1] in (" ", "+", ""):
            body = line[1:]
            hunk["lines"].append(body)
            if not line.startswith("+"):
                continue
            statement = body.strip()
            match = RESET_LINE.match(statement)
            if match:
                found.append({"file": target, "hunk": hunk, "index": len(hunk["lines"]) - 1, "text": body,
                              "reset": match.group(1), "register": match.group(2), "value": match.group(3).strip(),
                              "patch_line": number})
            elif statement and not (PORT_LINE.match(statement) or CONNECTION_LINE.match(statement)
                                    or statement.startswith("//")):
                raise RunError(f"{patch}:{number}: added line is neither 'if (!RESET) NAME <= VALUE;' nor a port "
                               f"or its connection: {statement}")
    if not found:
        raise RunError(f"{patch}: no reset line 'if (!RESET) NAME <= VALUE;' among the added lines")
    return found


# Copy an RTL folder and apply a patch to the copy, without fuzz
def patched_copy(source, patch, target):
    if (target / "rtl").exists():
        shutil.rmtree(target / "rtl")
    shutil.copytree(source, target / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(target), "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    (target / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        said = " ".join((result.stdout + result.stderr).split())[:300]
        raise RunError(f"patch {patch} does not apply to {source}: {said}")
    return target / "rtl"


# Find each reset line in the patched copy, where its hunk's new text stands exactly once, and check that only
# other reset lines stand between it and the end of an always_ff block
def place_reset_lines(resets, folder):
    for reset in resets:
        path = folder / reset["file"]
        if not path.is_file():
            raise RunError(f"patch line {reset['patch_line']}: {reset['file']} is not in the patched copy")
        lines = path.read_text().splitlines()
        block = reset["hunk"]["lines"]
        starts = [i for i in range(len(lines) - len(block) + 1) if lines[i:i + len(block)] == block]
        if len(starts) != 1:
            raise RunError(f"patch line {reset['patch_line']}: its hunk stands {len(starts)} times in {path}")
        at = starts[0] + reset["index"]
        indent = len(lines[at]) - len(lines[at].lstrip())
        after = next((i for i in range(at + 1, len(lines))
                      if lines[i].strip() and not RESET_LINE.match(lines[i].strip())), None)
        closing = after is not None and lines[after].strip() == "end"
        closing_indent = len(lines[after]) - len(lines[after].lstrip()) if closing else -1
        opening = next((lines[i] for i in range(at - 1, -1, -1)
                        if lines[i].strip() and len(lines[i]) - len(lines[i].lstrip()) == closing_indent), "")
        if not closing or closing_indent >= indent or "always_ff" not in opening:
            raise RunError(f"patch line {reset['patch_line']}: '{reset['text'].strip()}' is not the last statement "
                           f"of an always_ff block in {reset['file']}")
        reset["line"] = at


# Copy the patched RTL without one reset line
def variant(folder, reset, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(folder, target)
    path = target / reset["file"].relative_to("rtl")
    lines = path.read_text().splitlines(keepends=True)
    if lines[reset["line"]].rstrip("\n") != reset["text"]:
        raise RunError(f"{path}:{reset['line'] + 1} is not the reset line of {reset['register']}")
    del lines[reset["line"]]
    path.write_text("".join(lines))
    return target


def build(rtl, out, jobs=4, defines=()):
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(Path(rtl) / Path(name).name) if rtl else str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in MEMORIES + BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial",
               "unique", "--x-assign", "unique", *[f"+define+{name}" for name in defines], "--top-module", TOP,
               "--Mdir", str(out / "obj"), "-o", "bench", *sources]
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RunError(f"build failed, see {out / 'build.log'}")
    return out / "obj" / "bench"


# Simulator command and file list of a netlist run, from an unknown start
def netlist_setup(netlist, simulator, out):
    try:
        words = gatelib.simulator_words(simulator)
        files = [*gatelib.design_files(out, netlist), *[ROOT / name for name in BENCH]]
        listing = gatelib.write_list(out, "files.f", files)
    except gatelib.CheckError as error:
        raise RunError(str(error))
    return [*words, NETLIST_DEFINE, "-f", str(listing), "--top", TOP]


def run(command, out, period_ns, length, seed, window, timeout, pinned):
    name = f"edges{length}_{'seed' + str(seed) if seed else 'unknown'}_{window or 'start'}"
    plusargs = [f"+reset_edges={length}", f"+period_ns={period_ns}"]
    if seed:
        plusargs = ["+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+verilator+error+limit+50", *plusargs]
    if window:
        plusargs += PULSE_RUNS[window].split()
    pulses = int(re.search(r"\+pulses=(\d+)", PULSE_RUNS[window]).group(1)) if window else 0
    begin = time.time()
    crashed = ""
    try:
        result = subprocess.run([*command, *plusargs], cwd=ROOT, capture_output=True, text=True, timeout=timeout,
                                preexec_fn=gatelib.four_processors if pinned else None)
        code, text, stdout = result.returncode, result.stdout + result.stderr, result.stdout
    except subprocess.TimeoutExpired as expired:
        output = [part.decode() if isinstance(part, bytes) else part or "" for part in (expired.stdout, expired.stderr)]
        code, text, stdout = None, "".join(output), output[0]
        crashed = f"no end after {timeout} s"
    (out / f"{name}.log").write_text(" ".join(plusargs) + "\n" + text)
    lines = [line.strip() for line in stdout.splitlines() if line.strip()]
    fired = ASSERTION.findall(text) + RESET_CHECK.findall(text)

    # Tell the checks that failed before the first run of the case ended from those after a pulse
    early, _, late = text.partition("after power-up:")
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    ended = any(line.startswith("BENCH PASS") or line.startswith("BENCH FAIL") for line in lines)
    if not crashed and not ended and not fired and not errors:
        crashed = f"exit {code} before the bench ended"

    # The bench counts every rst_n assertion at the port: one at power-up and one for each pulse, all N edges
    counted = RESET_COUNT.search(stdout)
    if ended and not counted:
        errors.append("ERROR: the bench gave no count of its rst_n assertions")
    elif counted and (int(counted.group(1)) != 1 + pulses or int(counted.group(2)) or int(counted.group(3)) != length):
        errors.append(f"ERROR: {counted.group(0)}, expected {1 + pulses} of {length}")

    # A pulse in flight must find the diagonal request in the last take_diag stage
    if window in IN_FLIGHT and ended:
        stages = [found.group(2) for found in RESET_ACTS.finditer(stdout) if found.group(1) == "2"]
        if not stages:
            errors.append("ERROR: the bench named no take_diag stages where the pulse's reset acts")
        elif not stages[0].startswith("1"):
            errors.append(f"ERROR: the pulse's reset acts with u_seq.take_diag {stages[0]}, no request in its last "
                          f"stage; trace the windows again")
    passed = (code == 0 and "BENCH PASS" in lines and not fired and not errors and not crashed
              and not any("BENCH FAIL" in line for line in lines))
    first = (([crashed] if crashed else []) or errors or [line for line in lines if "BENCH FAIL" in line]
             or [line for line in text.splitlines() if "Assertion failed" in line] or [text.strip()[-160:]])[0]
    return {"name": name, "length": length, "seed": seed, "window": window or "start", "passed": passed,
            "fired": fired, "early": set(ASSERTION.findall(early) + RESET_CHECK.findall(early)),
            "late": set(ASSERTION.findall(late) + RESET_CHECK.findall(late)),
            "checks_early": sorted(set(RESET_CHECK.findall(early))),
            "checks_late": sorted(set(RESET_CHECK.findall(late))),
            "seconds": time.time() - begin, "first": first, "crashed": crashed}


def grid(lengths, windows, start_seeds, pulse_seeds):
    points = [(length, None) for length in lengths for _ in range(start_seeds)]
    points += [(length, window) for window in windows for length in lengths for _ in range(pulse_seeds)]
    return [(length, seed, window) for seed, (length, window) in enumerate(points, 1)]


# Run a grid of points, each in its own folder's log, and print each result as it comes
def run_grid(pool, sets, period_ns, timeout):
    futures = []
    for entry in sets:
        entry["out"].mkdir(parents=True, exist_ok=True)
        for old in entry["out"].glob("edges*.log"):
            old.unlink()
        for point in entry["points"]:
            futures.append((entry, pool.submit(run, entry["command"], entry["out"], period_ns, *point, timeout,
                                               entry.get("pinned", False))))
    for entry in sets:
        entry["results"] = []
    for count, (entry, future) in enumerate(futures, 1):
        result = future.result()
        entry["results"].append(result)
        verdict = "pass" if result["passed"] else "FAIL"
        fired = f" [{', '.join(sorted(set(result['fired'])))}]" if result["fired"] else ""
        detail = "" if result["passed"] else f": {result['first']}"
        where = f"{entry['tag']}  " if len(sets) > 1 else ""
        print(f"{count:4d}/{len(futures)} {verdict}  {where}{result['name']} ({result['seconds']:.1f} s){fired}"
              f"{detail}", flush=True)


# Runs of a netlist that lacks a reset must each fail on a reset check where the reset misses: at power-up in a
# start, after the pulse in a pulse run
def expected_failures(results):
    missed = []
    for result in results:
        checks = result["checks_early"] if result["window"] == "start" else result["checks_late"]
        if result["crashed"] or result["passed"] or not checks:
            missed.append(f"{result['name']}: {'passed' if result['passed'] else result['first']}")
        else:
            print(f"reset runs: {result['name']} failed as expected on {', '.join(checks)}", flush=True)
    return missed


def fired_names(results):
    names = {}
    for result in results:
        for name in result["early"]:
            names[f"{name} at power-up"] = names.get(f"{name} at power-up", 0) + 1
        for name in result["late"]:
            names[f"{name} later"] = names.get(f"{name} later", 0) + 1
    return ", ".join(f"{name} ({count})" for name, count in sorted(names.items())) or "none"


# Summarize by length and kind of run, and name the RTL or netlist that ran
def summarize(entry, lengths, windows):
    results = entry["results"]
    heads = ["random starts" if entry["random"] else "unknown start"]
    heads += [window.replace("_", " ") if window in IN_FLIGHT else f"{window} window" for window in windows]
    print(f"\nedges  {'  '.join(heads)}  assertions and reset checks fired (runs)", flush=True)
    for length in lengths:
        cells = []
        for head, window in zip(heads, ["start", *windows]):
            mine = [r for r in results if r["length"] == length and r["window"] == window]
            cells.append(f"{sum(r['passed'] for r in mine)}/{len(mine)}".rjust(len(head)))
        fired = fired_names([r for r in results if r["length"] == length])
        print(f"{length:5d}  {'  '.join(cells)}  {fired}", flush=True)
    failed = [r for r in results if not r["passed"]]
    passing = [length for length in lengths if not any(r["length"] == length for r in failed)]
    seconds = sum(r["seconds"] for r in results)
    print(f"reset runs on {entry['label']}: {len(results) - len(failed)} of {len(results)} passed, {seconds:.0f} s of "
          f"runs; lengths passing every run: {', '.join(map(str, passing)) or 'none'}", flush=True)
    return failed


# Print the diagonal unit's requests of the run from power-up, then where the pulses of each window meet them
def trace(args, period_ns):
    out = args.out / "trace"
    print(f"reset runs: building {TOP} with the diagonal trace in {out}", flush=True)
    binary = build(args.rtl, out, args.jobs, ["DIAG_TRACE"])
    points = [(2, 2, None)] + [(1, 2, window) for window in args.windows]
    entry = {"command": [str(binary)], "out": out, "points": points, "tag": "trace", "label": "trace"}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        run_grid(pool, [entry], period_ns, args.timeout)
    events = [line.split(None, 2)[1:] for line in (out / "edges2_seed2_start.log").read_text().splitlines()
              if line.startswith("TRACE ")]
    weight = next((int(cycle) for cycle, what in events if what == "weight"), None)
    if weight is None:
        raise RunError("the traced run has no weight beat")
    kinds = {"0": "plain", "1": "pivot", "2": "clamp"}
    reads = [what.split() for _, what in events if what.startswith("read ")]
    stages = {stage: [weight - int(cycle) for cycle, what in events if what.split()[0] == stage]
              for stage in ("read", "take", "crossbar", "result")}
    if len({len(cycles) for cycles in stages.values()}) != 1:
        raise RunError(f"the traced run has {', '.join(f'{len(c)} {s}' for s, c in stages.items())} events")
    print("\ndiagonal requests of the run from power-up at two edges, in cycles ahead of the first weight beat",
          flush=True)
    print("   read  diag_take  crossbar diag_valid  result  kind   tag  address", flush=True)
    for number, words in enumerate(reads):
        print(f"{stages['read'][number]:7d}  {stages['take'][number]:9d}  {stages['crossbar'][number]:19d}  "
              f"{stages['result'][number]:6d}  {kinds.get(words[2], words[2]):5}  {words[4]:>3}  {words[6]:>7}",
              flush=True)
    for window in args.windows:
        print(f"\n{window} window at one edge: pulses that reset the core with a diagonal request in flight",
              flush=True)
        resets = [line.split() for line in (out / f"edges1_seed2_{window}.log").read_text().splitlines()
                  if line.startswith("TRACE ") and " reset " in line]
        for pulse, words in enumerate(resets):
            ahead, take, crossbar, unit = int(words[3]), words[6], words[8], words[10]
            if "1" in take + crossbar + unit:
                print(f"  {window} pulse {pulse + 1:2d}, reset {ahead} cycles ahead of the weights: diag_take "
                      f"stages {take}, crossbar diag_valid {crossbar}, reciprocal valid pipe {unit}", flush=True)
    return [result for result in entry["results"] if result["crashed"]]


# Build the patched copy and one variant for each reset line, in parallel within the job limit
def leave_out_sets(args, rtl, resets, label):
    folder = args.out / "leave_out"
    sets = [{"tag": "patched", "label": label, "rtl": rtl, "out": folder / "00_patched", "register": "(none)",
             "file": "(whole patch)"}]
    for number, reset in enumerate(resets, 1):
        name = re.sub(r"\W+", "_", reset["register"]).strip("_")
        target = folder / f"{number:02d}_{name}"
        copy = variant(rtl, reset, target / "rtl")
        sets.append({"tag": f"without {reset['register']}", "rtl": copy, "out": target, "register": reset["register"],
                     "file": reset["file"].name,
                     "label": f"variant {copy} (patched copy without the reset of {reset['register']} in "
                              f"{reset['file'].name})"})
    workers = min(args.jobs, len(sets))
    print(f"reset runs: building {len(sets)} copies, {workers} at a time", flush=True)
    begin = time.time()
    with ThreadPoolExecutor(max_workers=workers) as pool:
        binaries = list(pool.map(lambda entry: build(entry["rtl"], entry["out"], max(1, args.jobs // workers)), sets))
    print(f"reset runs: built in {time.time() - begin:.0f} s", flush=True)
    for entry, binary in zip(sets, binaries):
        entry["command"] = [str(binary)]
        entry["random"] = True
        entry["points"] = grid(LEAVE_OUT_LENGTHS, args.windows, args.leave_out_starts, args.leave_out_pulses)
    return sets


def leave_out_table(sets):
    rows = [["register", "module file", "1 edge", "2 edges", "assertions fired (runs)", "first error"]]
    for entry in sets:
        cells = []
        for length in LEAVE_OUT_LENGTHS:
            mine = [r for r in entry["results"] if r["length"] == length]
            cells.append(f"{sum(r['passed'] for r in mine)}/{len(mine)}")
        failed = [r for r in entry["results"] if not r["passed"]]
        first = f"{failed[0]['name']}: {failed[0]['first']}" if failed else "none"
        rows.append([entry["register"], entry["file"], *cells, fired_names(entry["results"]), first])
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    print(flush=True)
    for row in rows:
        line = [row[0].ljust(widths[0]), row[1].ljust(widths[1]), row[2].rjust(widths[2]), row[3].rjust(widths[3]),
                row[4].ljust(widths[4]), row[5]]
        print("  ".join(line), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reset_runs")
    parser.add_argument("--rtl", help="another RTL folder, for a run on an older release")
    parser.add_argument("--lengths", default="2,3,4,5,6,7,8")
    parser.add_argument("--windows", default=",".join(WINDOWS), help="pulse windows, of " + ", ".join(WINDOWS))
    parser.add_argument("--start-seeds", type=int, default=15, help="random starts a length, without pulses")
    parser.add_argument("--pulse-seeds", type=int, default=3, help="random starts a length and window, with pulses")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    parser.add_argument("--patch", type=Path, help="run on a copy of the RTL with this patch")
    parser.add_argument("--leave-out", action="store_true",
                        help="with --patch, run copies without each reset line, at one and two edges")
    parser.add_argument("--leave-out-starts", type=int, default=15, help="random starts a length and variant")
    parser.add_argument("--leave-out-pulses", type=int, default=3, help="pulse runs a length, window and variant")
    parser.add_argument("--netlist", type=Path, help="run on this netlist in the four-state simulator")
    parser.add_argument("--simulator", help="netlist simulator command, with --netlist")
    parser.add_argument("--whole-windows", action="store_true",
                        help="with --netlist, run every pulse of each window, not only the one with a request in flight")
    parser.add_argument("--expect-failure", action="store_true",
                        help="with --netlist, pass only if the reset checks fail every run, at power-up in the starts "
                             "and after the pulse in the pulse runs")
    parser.add_argument("--trace", action="store_true", help="trace the diagonal requests that place the windows")
    args = parser.parse_args()
    if args.leave_out and not args.patch:
        parser.error("--leave-out needs --patch")
    if args.netlist and (args.patch or args.rtl or args.trace):
        parser.error("--netlist runs alone")
    if args.netlist and not args.simulator:
        parser.error("--netlist needs --simulator")
    if (args.whole_windows or args.expect_failure) and not args.netlist:
        parser.error("--whole-windows and --expect-failure need --netlist")
    if args.patch and not args.patch.is_file():
        sys.exit(f"reset runs: ERROR no patch file {args.patch}")
    args.windows = [name for name in args.windows.split(",") if name]
    unknown = [name for name in args.windows if name not in WINDOWS]
    if unknown:
        parser.error(f"no window {', '.join(unknown)}; windows are {', '.join(WINDOWS)}")
    lengths = [int(text) for text in args.lengths.split(",")]
    if any(length < 1 for length in lengths):
        parser.error("every length must be at least one clk edge")
    args.out.mkdir(parents=True, exist_ok=True)
    period_ns = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]

    try:
        if args.trace:
            crashed = trace(args, period_ns)
            sys.exit(2 if crashed else 0)

        # Read the patch and make its copy of the RTL
        rtl = args.rtl
        label = f"{args.rtl}" if args.rtl else "rtl/"
        if args.patch:
            resets = reset_lines(args.patch) if args.leave_out else []
            source = Path(args.rtl) if args.rtl else ROOT / "rtl"
            rtl = patched_copy(source, args.patch, args.out)
            place_reset_lines(resets, args.out)
            label = f"patched copy {rtl} ({label} with {args.patch})"
            print(f"reset runs: {args.patch} applied to a copy of {source} in {rtl}", flush=True)
            for reset in resets:
                print(f"reset runs: reset line of {reset['register']} in {reset['file']}:{reset['line'] + 1}",
                      flush=True)

        # Netlist from an unknown start, one run a length and kind
        if args.netlist:
            print(f"reset runs: netlist {args.netlist} in the four-state simulator, from an unknown start", flush=True)
            command = netlist_setup(args.netlist, args.simulator, args.out)
            if not args.whole_windows:
                args.windows = [f"{window}_pulse{IN_FLIGHT_PULSE[window]}" for window in args.windows]
            points = [(length, None, window) for window in [None, *args.windows] for length in lengths]
            sets = [{"command": command, "out": args.out, "points": points, "tag": "netlist",
                     "label": f"netlist {args.netlist}", "random": False, "pinned": True}]
        elif args.leave_out:
            sets = leave_out_sets(args, rtl, resets, label)
            lengths = LEAVE_OUT_LENGTHS
        else:
            print(f"reset runs: building {TOP} in {args.out}", flush=True)
            begin = time.time()
            binary = build(rtl, args.out, args.jobs)
            print(f"reset runs: built in {time.time() - begin:.0f} s", flush=True)
            sets = [{"command": [str(binary)], "out": args.out, "tag": "rtl", "label": label, "random": True,
                     "points": grid(lengths, args.windows, args.start_seeds, args.pulse_seeds)}]

        # Run every set's grid in one pool, each run with a seed of its own
        begin = time.time()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            run_grid(pool, sets, period_ns, args.timeout)
        failed = []
        for entry in sets:
            failed += summarize(entry, lengths, args.windows)
        print(f"reset runs: {sum(len(entry['results']) for entry in sets)} runs in {time.time() - begin:.0f} s at "
              f"{args.jobs} jobs", flush=True)
        crashed = [result for result in failed if result["crashed"]]
        if args.leave_out:
            leave_out_table(sets)
        if args.expect_failure:
            missed = expected_failures(sets[0]["results"])
        if crashed:
            raise RunError(f"{len(crashed)} runs ended without a verdict, first {crashed[0]['name']}: "
                           f"{crashed[0]['first']}")
    except RunError as error:
        sys.exit(f"reset runs: ERROR {error}")
    if not any(entry["results"] for entry in sets):
        sys.exit("reset runs: ERROR no run in the grid")
    if args.expect_failure:
        if missed:
            sys.exit(f"reset runs: ERROR the reset checks missed {len(missed)} of {len(sets[0]['results'])} runs, "
                     f"first {missed[0]}")
        print("reset runs: the reset checks failed every run as expected", flush=True)
        sys.exit(0)
    sys.exit(0 if args.leave_out or not failed else 1)


if __name__ == "__main__":
    main()
