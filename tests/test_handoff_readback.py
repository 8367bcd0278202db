#!/usr/bin/env python3
# Hand-off read-back on spoiled views

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BLOCK = "dottyback"
VIEWS = [f"{BLOCK}.lef", f"{BLOCK}.v", f"{BLOCK}_SS.lib", f"{BLOCK}_FF.lib"]
VIEWS += [f"{BLOCK}_{mode}.sdc" for mode in ("func", "shift", "capture", "mbist")]


def say(text):
    print(text, flush=True)


# Cut the slow model off in the middle of a cell group
def truncated_liberty(text):
    return text[: len(text) // 2]


# Drop one signal pin from the abstract
def lef_without_pin(text):
    spoiled, count = re.subn(r"^  PIN chan_tvalid\n.*?^  END chan_tvalid\n", "", text, count=1, flags=re.M | re.S)
    return spoiled if count else None


# Drop every input delay of one port from the functional constraints
def sdc_without_input_delay(text):
    spoiled, count = re.subn(r"^set_input_delay .*\[get_ports \{chan_tvalid\}\]\n", "", text, flags=re.M)
    return spoiled if count else None


# Make the functional constraints lean on a file of their own
def sdc_with_source(text):
    return text + "source constraints/func.sdc\n"


# Drop one port from the netlist's header and declarations
def netlist_without_port(text):
    head, separator, body = text.partition("\n wire ")
    spoiled = re.sub(r"\n\s*chan_tvalid,", "", head, count=1)
    spoiled = re.sub(r"\n input chan_tvalid;", "", spoiled, count=1)
    return spoiled + separator + body if spoiled != head else None


# Drop the input delay of the core reset from the shift constraints
def shift_sdc_without_reset_delay(text):
    spoiled, count = re.subn(r"^set_input_delay .*\[get_ports \{rst_n\}\]\n", "", text, flags=re.M)
    return spoiled if count else None


# Each case names the view it spoils, the sessions that must catch it, and words that the failure must carry
CASES = [
    ("truncated slow Liberty", f"{BLOCK}_SS.lib", truncated_liberty,
     ["--sessions", "top", "--corners", "SS", "--modes", "func"], r"dottyback_SS\.lib line \d+"),
    ("LEF without the pin chan_tvalid", f"{BLOCK}.lef", lef_without_pin,
     ["--sessions", "top", "--tools", "router", "--corners", "SS", "--modes", "func"], r"LEF.*chan_tvalid"),
    ("functional SDC without the input delay of chan_tvalid", f"{BLOCK}_func.sdc", sdc_without_input_delay,
     ["--sessions", "top,block", "--tools", "router", "--corners", "SS", "--modes", "func", "--no-spef"],
     r"chan_tvalid \(input\) has no clock"),
    ("functional SDC that sources a file", f"{BLOCK}_func.sdc", sdc_with_source,
     ["--sessions", "top", "--tools", "router", "--corners", "SS", "--modes", "func"], r"source is not an SDC"),
    ("netlist without the port chan_tvalid", f"{BLOCK}.v", netlist_without_port,
     ["--sessions", "block", "--tools", "router", "--corners", "SS", "--modes", "func", "--no-spef"],
     r"netlist.*chan_tvalid"),
    ("shift SDC without the input delay of rst_n", f"{BLOCK}_shift.sdc", shift_sdc_without_reset_delay,
     ["--sessions", "block", "--tools", "router,timer", "--corners", "SS", "--modes", "shift", "--no-spef"],
     r"shift: check_setup, unconstrained endpoints: .*u_rst_core"),
]

# The real views run the same cheap sessions, with the block sessions that show the top's held ports
REAL = ["--sessions", "top,block", "--corners", "SS", "--modes", "func", "--no-spef", "--tools", "router,timer"]


def run_check(args, views, out, options):
    command = [sys.executable, str(ROOT / "checks" / "handoff_readback.py"), "--router", args.router,
               "--timer", args.timer, "--views", str(views), "--out", str(out)] + options
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "      "))]
    return result.returncode, time.monotonic() - start, lines, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "handoff")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "readback_test")
    args = parser.parse_args()

    missing = [name for name in VIEWS if not (args.views / name).is_file()]
    if missing:
        say(f"FAIL  views missing in {args.views}: {', '.join(missing)}")
        return 1
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    failures = 0

    for number, (name, view, spoil, options, expected) in enumerate(CASES, 1):
        # Link every view into a folder of its own, and write the spoiled one in place of its link
        folder = args.out / f"case{number}"
        views = folder / "views"
        views.mkdir(parents=True)
        for other in VIEWS:
            if other != view:
                os.symlink((args.views / other).resolve(), views / other)
        spoiled = spoil((args.views / view).read_text(errors="replace"))
        if spoiled is None:
            say(f"FAIL  {name}: the copy could not be spoiled")
            failures += 1
            continue
        (views / view).write_text(spoiled)
        code, seconds, lines, output = run_check(args, views, folder / "out", options)
        caught = code == 1 and re.search(expected, output) is not None
        say(f"{'pass' if caught else 'FAIL'}  {name}: exit {code} in {seconds:.1f} s"
            f"{'' if caught else f', no fault matching {expected}'}")
        for line in lines[:4]:
            say(f"      {line.strip()}")
        failures += not caught

    # The real views must pass the same sessions
    code, seconds, lines, output = run_check(args, args.views, args.out / "real", REAL)
    last = output.strip().splitlines()[-1:] or [""]
    say(f"{'pass' if code == 0 else 'FAIL'}  real views: exit {code} in {seconds:.1f} s, {last[0]}")
    for line in [line for line in lines if not line.strip().startswith("note:")][:8]:
        say(f"      {line.strip()}")
    failures += code != 0

    say(f"handoff readback tests: {'all caught, real views pass' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
