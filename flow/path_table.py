#!/usr/bin/env python3
# Worst setup and hold paths of a sign-off run, with the logic depth of each from the router's timer

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": ("max", "setup"), "hold": ("min", "hold")}


def fail(message):
    sys.exit(f"path table: {message}")


# Endpoint slacks of every mode and corner, as the sign-off run's timer wrote them
def signoff_slacks(run):
    found = []
    for mode in MODES:
        for corner in CORNERS:
            table = Path(run) / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                fail(f"missing {table}")
            rows = 0
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    fail(f"{table}: a slack row that can't be read: {line}")
                for name, (delay, check) in CHECKS.items():
                    if fields[1] == delay and fields[2] == check:
                        found.append({"check": name, "mode": mode, "corner": corner, "slack": float(fields[4]) * 1000,
                                      "end": fields[5], "start": fields[6]})
                        rows += 1
            if not rows:
                fail(f"{table} holds no setup or hold slack")
    return found


# Keep each endpoint once at its worst, and name the modes that share that slack at that corner
def worst(found, check, count):
    best = {}
    for entry in sorted((entry for entry in found if entry["check"] == check), key=lambda entry: entry["slack"]):
        key = entry["end"]
        if key not in best:
            best[key] = dict(entry, modes=[entry["mode"]])
        elif (best[key]["corner"] == entry["corner"] and abs(best[key]["slack"] - entry["slack"]) < 0.05
              and entry["mode"] not in best[key]["modes"]):
            best[key]["modes"].append(entry["mode"])
    return sorted(best.values(), key=lambda entry: entry["slack"])[:count]


# Count the cells of a path's data part in a report of the router's timer, after the launching flop's output and
# before the endpoint
def depth(report, start, end):
    start_cell, end_cell = start.split("/")[0], end.split("/")[0]
    for block in re.split(r"(?=^Startpoint: )", report, flags=re.M)[1:]:
        if not block.startswith(f"Startpoint: {start_cell}") or f"Endpoint: {end_cell}" not in block:
            continue
        lines = block.split("data arrival time")[0].splitlines()
        pins = [match.group(1) for line in lines for match in [re.search(r"[\^v] (\S+) \(", line)] if match]
        if not pins or pins[0].split("/")[0] != start_cell:
            fail(f"the path from {start} does not begin at it")
        cells = [pin for pin in pins if pin.split("/")[0] not in (start_cell, end_cell)]
        return len(cells)
    fail(f"no path from {start} to {end} in the router's report")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--layout", required=True, help="folder of the final layout")
    parser.add_argument("--router", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--setup", type=int, default=10)
    parser.add_argument("--hold", type=int, default=5)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    found = signoff_slacks(args.run)
    print(f"path table: {len(found)} endpoint slacks from {args.run}", flush=True)
    tables = {"setup": worst(found, "setup", args.setup), "hold": worst(found, "hold", args.hold)}

    # Report each path in the router, one session for each mode and corner, on the run's own parasitics
    sessions = {}
    for check, rows in tables.items():
        for row in rows:
            sessions.setdefault((row["mode"], row["corner"]), []).append((check, row))
    reports = {}
    for (mode, corner), rows in sorted(sessions.items()):
        listing = args.out / f"paths_{mode}_{corner}.txt"
        listing.write_text("".join(f"{'max' if check == 'setup' else 'min'} {row['start']} {row['end']}\n"
                                   for check, row in rows))
        log = args.out / f"paths_{mode}_{corner}.log"
        environment = {"CORNER": corner, "MODE": mode, "LAYOUT_DIR": args.layout, "PATHS": str(listing),
                       "PARASITICS": str(Path(args.run) / "parasitics" / f"{corner}.spef")}
        print(f"path table: {len(rows)} paths in {mode} at {corner}", flush=True)
        command = f"{args.router} flow/paths.tcl"
        result = subprocess.run(command, shell=True, capture_output=True, text=True,
                                env={**__import__("os").environ, **environment})
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "paths: done" not in result.stdout:
            fail(f"the router's session for {mode} at {corner} failed, see {log}")
        reports[(mode, corner)] = result.stdout

    lines = []
    for check, rows in tables.items():
        lines.append(f"{len(rows)} worst {check} endpoints of {args.run}, slack by the sign-off's timer")
        lines.append(f"{'slack ps':>8}  {'depth':>5}  {'modes':22}  corner  startpoint -> endpoint")
        for row in rows:
            cells = depth(reports[(row["mode"], row["corner"])], row["start"], row["end"])
            lines.append(f"{row['slack']:8.1f}  {cells:5d}  {'/'.join(row['modes']):22}  {row['corner']:6}  "
                         f"{row['start']} -> {row['end']}")
        lines.append("")
    (args.out / "paths.txt").write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
