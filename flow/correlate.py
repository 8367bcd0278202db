#!/usr/bin/env python3
# Sign-off's worst endpoint slacks against the router's timer

import argparse
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECKS = {"setup": ("max", "SS"), "hold": ("min", "FF")}
SOURCES = {"own": "the router's own extraction", "signoff": "the sign-off run's parasitics"}
LABELS = {"own": "Own extraction", "signoff": "Sign-off's"}
HEADER = "kind\tendpoint\trole\tslack_ps\tstartpoint"


def fail(message):
    sys.exit(f"correlate: {message}")


# Worst slack in ps of each endpoint in one table of the sign-off run, over the roles of one check (setup, output
# setup and latch setup, or hold and output hold)
def signoff_slacks(run, mode, check):
    side, corner = CHECKS[check]
    table = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        fail(f"missing {table}")
    worst = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        try:
            if len(fields) < 7 or fields[1] not in ("max", "min") or not fields[5]:
                raise ValueError
            slack = float(fields[4]) * 1000
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            fail(f"{table}:{number}: a slack row that can't be read: {line}")
        if fields[1] != side or not fields[2].endswith(check):
            continue
        end = fields[5]
        if end not in worst or slack < worst[end]["slack"]:
            worst[end] = {"slack": slack, "role": fields[2], "start": fields[6]}
    if not worst:
        fail(f"{table} holds no {check} slack")
    return worst


# Worst slack of each endpoint in a table of the router's session, with the endpoints that it could not find and
# those where it checks nothing of this kind
def router_slacks(table, check, endpoints):
    lines = table.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        fail(f"{table} does not begin with the header of a slack table")
    found, missing, unchecked = {}, [], set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] == "missing" and len(fields) == 2:
            missing.append(fields[1])
        elif fields[0] == "unchecked" and len(fields) == 2:
            unchecked.add(fields[1])
        elif fields[0] == "slack" and len(fields) == 5:
            try:
                slack = float(fields[3])
            except ValueError:
                fail(f"{table}:{number}: a slack that can't be read: {line}")
            if not fields[2].endswith(check):
                unchecked.add(fields[1])
                continue
            if fields[1] not in found or slack < found[fields[1]]["slack"]:
                found[fields[1]] = {"slack": slack, "role": fields[2], "start": fields[4]}
        else:
            fail(f"{table}:{number}: a line that can't be read: {line}")
    unchecked -= set(found)
    absent = [end for end in endpoints if end not in found and end not in unchecked and end not in missing]
    if absent:
        fail(f"{table} has no row for {len(absent)} of the listed endpoints, the first {absent[0]}")
    return found, missing, sorted(unchecked)


# Run one router session on one mode, check and parasitics, and return its log and its table
def session(args, mode, check, source, endpoints):
    corner = CHECKS[check][1]
    if source == "own":
        parasitics = args.layout / "final.spef"
    else:
        parasitics = args.run / "parasitics" / f"{corner}.spef"
    name = f"{mode}_{check}_{source}"
    folder = args.out / "sessions"
    listing = folder / f"{name}.txt"
    listing.write_text("".join(f"{end}\n" for end in endpoints))
    table = folder / f"{name}.tsv"
    table.unlink(missing_ok=True)
    environment = {**os.environ, "CORNER": corner, "MODE": mode, "CHECK": check,
                   "DATABASE": str(args.layout / "final.odb"), "PARASITICS": str(parasitics),
                   "ENDPOINTS": str(listing), "SLACKS": str(table)}
    print(f"correlate: {name} started at {corner} on {parasitics}", flush=True)
    start = time.monotonic()
    result = subprocess.run(f"{args.router} flow/correlate.tcl", shell=True, cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    log = folder / f"{name}.log"
    log.write_text(result.stdout + result.stderr)
    seconds = time.monotonic() - start
    print(f"correlate: {name} ended with exit {result.returncode} after {seconds:.0f} s", flush=True)
    if result.returncode != 0 or "correlate: done" not in result.stdout or not table.is_file():
        return None, log
    return table, log


# Count the drivers that the parasitics left without wires, from the session's annotation report
def unannotated(log):
    counts = re.findall(r"Found (\d+) unannotated drivers", log.read_text())
    if len(counts) != 1:
        fail(f"{log} holds no parasitic annotation report")
    return int(counts[0])


# Mean, the difference of largest size and the 95th percentile of the sizes (nearest rank)
def statistics(differences):
    if not differences:
        return None, None, None
    sizes = sorted(abs(value) for value in differences)
    rank = max(1, math.ceil(0.95 * len(sizes)))
    return (sum(differences) / len(differences), max(differences, key=abs), sizes[rank - 1])


def number(value):
    return "-" if value is None else f"{value:.1f}"


# Write a reStructuredText table
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    parser.add_argument("--layout", type=Path, required=True, help="folder of the final layout")
    parser.add_argument("--router", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each mode and check")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--max-unmatched", type=int, default=3,
                        help="endpoints that the router may fail to find or check before the comparison fails")
    parser.add_argument("--max-unannotated", type=int, default=1000,
                        help="drivers without parasitics in a session, beyond the unused outputs of a layout")
    parser.add_argument("--largest", type=int, default=3, help="endpoints listed of each mode and check")
    args = parser.parse_args()
    args.run, args.layout, args.out = args.run.resolve(), args.layout.resolve(), args.out.resolve()
    modes = args.modes.split(",")
    started = time.monotonic()

    # Check the inputs before any session starts
    inputs = [args.layout / "final.odb", args.layout / "final.spef"]
    inputs += [args.run / "parasitics" / f"{CHECKS[check][1]}.spef" for check in CHECKS]
    for path in inputs:
        if not path.is_file():
            fail(f"missing {path}")
    for mode in modes:
        if not (ROOT / "constraints" / f"{mode}.sdc").is_file():
            fail(f"no constraints for mode {mode}")

    # Take the worst endpoints of each mode and check
    signoff = {}
    for mode in modes:
        for check in CHECKS:
            slacks = signoff_slacks(args.run, mode, check)
            worst = sorted(slacks, key=lambda end: (slacks[end]["slack"], end))[:args.count]
            signoff[(mode, check)] = {end: slacks[end] for end in worst}
            print(f"correlate: {len(worst)} worst {check} endpoints of {mode} at {CHECKS[check][1]}, "
                  f"from {slacks[worst[0]]['slack']:.1f} to {slacks[worst[-1]]['slack']:.1f} ps", flush=True)

    # Time them in the router, one session for each mode, corner and parasitics
    (args.out / "sessions").mkdir(parents=True, exist_ok=True)
    jobs = [(mode, check, source) for mode in modes for check in CHECKS for source in SOURCES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job: pool.submit(session, args, *job, list(signoff[job[:2]])) for job in jobs}
    router, annotation = {}, {}
    for job, future in futures.items():
        table, log = future.result()
        if table is None:
            fail(f"the router's session {'_'.join(job)} failed, see {log}")
        router[job] = router_slacks(table, job[1], list(signoff[job[:2]]))
        annotation[job] = unannotated(log)
        if annotation[job] > args.max_unannotated:
            fail(f"{annotation[job]} drivers have no parasitics in the session {'_'.join(job)}, so its parasitics "
                 "do not belong to the layout")

    # Pair the slacks of each endpoint
    rows, unmatched = [], []
    for (mode, check), ends in signoff.items():
        for end, entry in ends.items():
            row = {"mode": mode, "check": check, "endpoint": end, "slack": entry["slack"], "start": entry["start"]}
            for source in SOURCES:
                found, missing, unchecked = router[(mode, check, source)]
                if end in found:
                    row[source] = found[end]["slack"]
                    row[f"{source}_start"] = found[end]["start"]
                else:
                    row[source] = None
                    reason = "not found" if end in missing else "no check"
                    unmatched.append((mode, check, source, end, reason))
            rows.append(row)
    lost = {(mode, check, end) for mode, check, source, end, reason in unmatched}
    for row in rows:
        for source in SOURCES:
            row[f"{source}_difference"] = None if row[source] is None else row["slack"] - row[source]

    # Write the table of endpoints
    header = ["mode", "check", "endpoint", "signoff_ps", "router_own_ps", "router_signoff_ps",
              "difference_own_ps", "difference_signoff_ps", "startpoint", "router_startpoint"]
    lines = ["\t".join(header)]
    for row in rows:
        router_start = row.get("signoff_start", row.get("own_start", "-"))
        lines.append("\t".join([row["mode"], row["check"], row["endpoint"], number(row["slack"]),
                                number(row["own"]), number(row["signoff"]), number(row["own_difference"]),
                                number(row["signoff_difference"]), row["start"],
                                "=" if router_start == row["start"] else router_start]))
    (args.out / "endpoints.tsv").write_text("\n".join(lines) + "\n")

    # Summarize each mode, check and parasitics
    summary = []
    for mode in modes:
        for check in CHECKS:
            for source in SOURCES:
                differences = [row[f"{source}_difference"] for row in rows if row["mode"] == mode
                               and row["check"] == check and row[f"{source}_difference"] is not None]
                mean, worst, percentile = statistics(differences)
                missed = sum(1 for entry in unmatched if entry[:3] == (mode, check, source))
                summary.append([mode, check, CHECKS[check][1], source, str(len(differences)), str(missed),
                                number(mean), number(worst), number(percentile),
                                str(annotation[(mode, check, source)])])
    summary_header = ["mode", "check", "corner", "parasitics", "count", "unmatched", "mean_ps", "worst_ps",
                      "p95_abs_ps", "unannotated_drivers"]
    (args.out / "summary.tsv").write_text("\n".join("\t".join(line) for line in [summary_header] + summary) + "\n")

    # List the endpoints of each mode and check where the timers differ most
    def size(row):
        return max(abs(row[f"{source}_difference"]) for source in SOURCES
                   if row[f"{source}_difference"] is not None)
    ranked = []
    for mode, check in signoff:
        timed = [row for row in rows if row["mode"] == mode and row["check"] == check
                 and any(row[f"{source}_difference"] is not None for source in SOURCES)]
        ranked += sorted(timed, key=lambda row: (-size(row), row["endpoint"]))[:args.largest]
    largest_header = ["mode", "check", "endpoint", "signoff_ps", "router_own_ps", "router_signoff_ps", "startpoint"]
    largest = [[row["mode"], row["check"], row["endpoint"], number(row["slack"]), number(row["own"]),
                number(row["signoff"]), row["start"]] for row in ranked]
    (args.out / "largest.tsv").write_text("\n".join("\t".join(line) for line in [largest_header] + largest) + "\n")
    (args.out / "unmatched.tsv").write_text("".join("\t".join(entry) + "\n" for entry in unmatched))

    # Write the excerpt
    text = ["Timer correlation", "=================", "",
            f"The router's timer was run on the {args.count} worst setup endpoints (at SS) and the {args.count} "
            f"worst hold endpoints (at FF) of the sign-off run in {args.run.name}, for the modes "
            f"{', '.join(modes)}. Each endpoint was timed once on the router's own extraction of the layout in "
            f"{args.layout.name} and once on the sign-off run's parasitics. A difference is the sign-off slack "
            "minus the router's, so a positive difference means that the router reads less slack. The worst "
            "difference is the one of largest size, and the percentile is taken over the sizes.", ""]
    text += rst_table(["Mode", "Check", "Parasitics", "Endpoints", "Unmatched", "Mean (ps)", "Worst (ps)",
                       "95% (ps)"], [[line[0], line[1], LABELS[line[3]], line[4], line[5], line[6], line[7], line[8]]
                                     for line in summary])
    text += ["", "The endpoints of each mode and check where the timers differ most are listed below, with slacks "
             "in ps.", ""]
    text += rst_table(["Mode", "Check", "Endpoint", "Sign-off", "Own extraction", "Sign-off parasitics"],
                      [[line[0], line[1], f"``{line[2]}``", line[3], line[4], line[5]] for line in largest])
    if unmatched:
        text += ["", f"The router could not time {len(lost)} of the endpoints:", ""]
        text += [f"- ``{end}`` ({mode} {check}, {SOURCES[source]}): {reason}"
                 for mode, check, source, end, reason in unmatched]
    (args.out / "correlation.rst").write_text("\n".join(text) + "\n")

    print("\n".join("  ".join(f"{cell:>{max(len(cell), 8)}}" for cell in line) for line in [summary_header] + summary))
    for mode, check, source, end, reason in unmatched:
        print(f"correlate: unmatched {mode} {check} on {source} parasitics: {end} ({reason})")
    print(f"correlate: {len(rows)} endpoints, {len(lost)} unmatched, {time.monotonic() - started:.0f} s; "
          f"tables in {args.out}")
    if len(lost) > args.max_unmatched:
        fail(f"{len(lost)} endpoints unmatched, more than {args.max_unmatched}")


if __name__ == "__main__":
    main()
