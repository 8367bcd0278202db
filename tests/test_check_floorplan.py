#!/usr/bin/env python3
# Floorplan check on the placed design and on spoiled copies of it

import os
import re
import subprocess
import sys

FOLDER = "build/flow/tests"
PLACED = "build/flow/place.def"
CHAINS = "build/flow/scan_chains.tsv"
SIZE = "build/flow/size.tcl"


def turn_macro(text):
    return re.sub(r"(- u_chan_buf\\\[7\\\]\.u_ram\.u_macro fakeram_256x64 \+ \w+ \( \d+ \d+ \)) N ;", r"\1 W ;", text)


def move_pin(text):
    return re.sub(r"(- chan_tdata\[5\] .*?\+ (?:FIXED|PLACED) \( )\d+ \d+( \))", r"\g<1>150000 250\2", text, flags=re.S)


def weights_south_only(text):
    pattern = r"(- wgt_tuser\[(\d)\] .*?\+ LAYER )M[46] \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(\s+\+ (?:FIXED|PLACED) \( )\d+ \d+( \) \w+ ;)"
    move = lambda m: f"{m.group(1)}M5 ( -12 -250 ) ( 12 250 ){m.group(3)}{200000 + 500 * int(m.group(2))} 88570{m.group(4)}"
    return re.sub(pattern, move, text, flags=re.S)


def drop_lockup(text):
    return re.sub(r"- scan_lockup_\S+ DLLx1_ASAP7_75t_\w+", "- scan_lockup_gone DLLx1_ASAP7_75t_L", text, count=1)


def grow_die(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 4000} {m.group(2)} ) ;",
                  text, count=1)


CASES = [
    ("placed design", None, None),
    ("macro turned R90", turn_macro, "u_chan_buf[7] upright (W)"),
    ("channel pin moved to the south edge", move_pin, "chan_tdata[5] on none"),
    ("weight pins off the notch's west-facing edge", weights_south_only, "none on notch_west"),
    ("lockup latch missing", drop_lockup, "is none in the layout"),
    ("die widened by 4 um", grow_die, "frozen at 264.06 x 176.04 um"),
]


def main():
    os.makedirs(FOLDER, exist_ok=True)
    text = open(PLACED).read()
    results = []
    print(f"floorplan check: the placed design and {len(CASES) - 1} spoiled copies")
    for name, spoil, expected in CASES:
        path = PLACED
        if spoil:
            changed = spoil(text)
            if changed == text:
                print(f"FAIL  {name}: the copy could not be spoiled")
                results.append(False)
                continue
            path = os.path.join(FOLDER, name.replace(" ", "_") + ".def")
            open(path, "w").write(changed)
        result = subprocess.run([sys.executable, "flow/check_floorplan.py", path, CHAINS, SIZE],
                                capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if expected is None:
            ok = result.returncode == 0 and not failures
        else:
            ok = result.returncode == 1 and any(expected in line for line in failures)
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}"
              f"{'; ' + failures[0] if failures else ''}")
        if not ok:
            print(result.stdout[-3000:] + result.stderr[-2000:])
        results.append(ok)
    print(f"floorplan check: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
