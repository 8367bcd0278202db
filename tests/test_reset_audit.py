#!/usr/bin/env python3
# Faults that the reset audit must catch

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
AUDIT = "checks/reset_audit.py"

sys.path.insert(0, str(ROOT / "checks"))
import reset_audit  # noqa: E402

# Registers with a synchronous reset whose reset gate is bypassed in the spoiled copy, as netlist instance, then
# as the check list names them
BYPASSED = ["hold_ack$_SDFF_PP0_", "u_seq.wx_hold$_SDFF_PP0_"]
LISTED = ["dottyback hold_ack", "u_seq.wx_hold"]

# A register with a reset of its own, whose output the first bypassed register copies in another spoiled copy,
# so that only the second reset edge defines it
FOLLOWED = "hold_req_q$_SDFF_PP0_"

# A port that is unknown under reset
STRAY_NET = "chan_tvalid"

# A reset register of the diagonal unit's pipe whose input is tied to another reset register's output in the
# one-edge copy. It then carries a value from before the reset for one edge, as diag_valid did in release 1.3, and
# the next stage of the pipe, which the reset edge defined, turns unknown.
COPIER = "u_diag.u_rsqrt.valid_1$_SDFF_PP0_"
NEXT_STAGE = "u_diag.u_rsqrt.valid_2"


def instance_span(text, instance):
    found = re.search(rf"\\{re.escape(instance)}\s+\(", text)
    if found is None:
        raise SystemExit(f"no instance {instance} in the netlist")
    return found.start(), text.index(");", found.start())


# Tie the D pin of each flip-flop to another net
def bypass_reset(text, target, instances, net):
    for instance in instances:
        start, end = instance_span(text, instance)
        cell, count = re.subn(r"\.D\([^)]*\)", f".D({net})", text[start:end])
        if count != 1:
            raise SystemExit(f"{instance} has {count} D pins")
        text = text[:start] + cell + text[end:]
    target.write_text(text)


# Give the cell of the D pin's driver of the first flip-flop a name that no library holds
def unknown_cell(text, target):
    start, end = instance_span(text, BYPASSED[0])
    net = re.search(r"\.D\(([^)]*)\)", text[start:end]).group(1)
    driver = re.search(rf"^ (\w+)(\s+\S+\s+\((?:(?!\);).)*?\.Y\({re.escape(net)}\))", text, re.M | re.S)
    if driver is None:
        raise SystemExit(f"no driver of {net}")
    name = re.sub(r"x\d+_", "x9_", driver.group(1), count=1)
    target.write_text(text[:driver.start(1)] + name + text[driver.end(1):])
    return name


def truncate(text, target):
    lines = text.splitlines(keepends=True)
    target.write_text("".join(lines[:len(lines) // 2]))


# Put a line that is not Verilog ahead of endmodule
def stray_line(text, target):
    at = text.rindex("endmodule")
    target.write_text(text[:at] + " this line is not a netlist statement\n" + text[at:])


# Copy the kit's Liberty with one AND cell's function broken
def broken_liberty(folder):
    names = reset_audit.kit_files(os.environ.get("FLOW_HOME"))[0]
    source = next(name for name in names if name.name.startswith("asap7sc7p5t_SIMPLE_RVT"))
    with gzip.open(source, "rt") as library:
        text = library.read()
    cell = text.index("cell (AND2x2_ASAP7_75t_R)")
    at = text.index('function : "', cell) + len('function : "')
    target = folder / "broken_SIMPLE_RVT.lib"
    target.write_text(text[:at] + "(A * " + text[at:])
    return [str(target if name == source else name) for name in names]


def run(name, command, expected_code, expected):
    begin = time.time()
    print(f"test: {name}", flush=True)
    result = subprocess.run([sys.executable, AUDIT, *command], cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = result.returncode == expected_code and all(line in output for line in expected)
    missing = [line for line in expected if line not in output]
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} (expected {expected_code})"
          + (f", does not say {missing}" if missing else "") + f" ({time.time() - begin:.0f} s)", flush=True)
    if not ok:
        print(output[-3000:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    print("reset audit tests: spoiled copies of the netlist and the Liberty", flush=True)
    text = args.netlist.read_text()

    # Spoiled inputs
    listing = args.out / "must_reset.txt"
    listing.write_text("".join(f"{line}\n" for line in LISTED))
    bypassed = args.out / "bypassed.v"
    bypass_reset(text, bypassed, BYPASSED, STRAY_NET)
    print(f"reset audit tests: D of {', '.join(BYPASSED)} tied to {STRAY_NET}", flush=True)
    unknown = args.out / "unknown_cell.v"
    cell = unknown_cell(text, unknown)
    print(f"reset audit tests: one cell renamed to {cell}", flush=True)
    following = args.out / "following.v"
    start, end = instance_span(text, FOLLOWED)
    followed_net = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1).strip()
    bypass_reset(text, following, [BYPASSED[0]], followed_net)
    print(f"reset audit tests: D of {BYPASSED[0]} tied to the output of {FOLLOWED}", flush=True)
    copier = args.out / "copier.v"
    bypass_reset(text, copier, [COPIER], followed_net)
    print(f"reset audit tests: D of {COPIER} tied to the output of {FOLLOWED}", flush=True)
    truncated = args.out / "truncated.v"
    truncate(text, truncated)
    stray = args.out / "stray_line.v"
    stray_line(text, stray)
    liberty = broken_liberty(args.out)
    del text

    cases = [
        ("check mode on the original netlist", [str(args.netlist), "--out", str(args.out / "original"),
                                                "--check", str(listing)],
         0, [f"check: pass {line}" for line in LISTED]),
        ("reset gates bypassed", [str(bypassed), "--out", str(args.out / "bypassed"), "--check", str(listing)],
         1, [f"check: FAIL {line}: 1 of 1 bits without reset" for line in LISTED]),
        ("register that only follows a reset", [str(following), "--out", str(args.out / "following"),
                                                 "--check", str(listing)],
         1, [f"check: FAIL {LISTED[0]}: 1 of 1 bits without reset", f"check: pass {LISTED[1]}"]),
        ("unknown cell", [str(unknown), "--out", str(args.out / "unknown")], 2,
         [f"cells without a Liberty view: {cell} (1)"]),
        ("truncated netlist", [str(truncated), "--out", str(args.out / "truncated")], 2, ["the netlist ends"]),
        ("line that is not Verilog", [str(stray), "--out", str(args.out / "stray")], 2, ["expected '('"]),
        ("Liberty function cut short", [str(args.netlist), "--out", str(args.out / "liberty"), "--liberty", *liberty],
         2, ["cell AND2x2_ASAP7_75t_R: unbalanced parentheses"]),
        ("register list missing", [str(args.netlist), "--out", str(args.out / "unlisted"),
                                   "--check", str(args.out / "no_such_list.txt")],
         2, ["missing register list"]),
        ("one-edge reset of a pipe register that copies a reset register",
         [str(copier), "--out", str(args.out / "copier"), "--one-edge", "10"],
         1, ["reset-audit: FAIL", "flip-flop  " + NEXT_STAGE]),
        ("one-edge reset of a truncated netlist", [str(truncated), "--out", str(args.out / "truncated_one_edge"),
                                                  "--one-edge", "10"], 2, ["the netlist ends"]),
    ]
    results = [run(*case) for case in cases]

    # Find the bypassed registers in the spoiled copy's table and in its comparison with the suffixes
    table = args.out / "bypassed" / "flops.tsv"
    rows = table.read_text().splitlines() if table.is_file() else []
    comparison = args.out / "bypassed" / "suffixes.txt"
    findings = comparison.read_text().splitlines() if comparison.is_file() else []
    for instance in BYPASSED:
        fields = next((row.split("\t") for row in rows if row.startswith(instance + "\t")), None)
        ok = fields is not None and fields[12] == "undefined"
        print(f"{'pass' if ok else 'FAIL'}  {instance} in the bypassed copy: {fields[12] if fields else 'no row'}")
        results.append(ok)
        register = instance.split("$")[0].rsplit(".", 1)[-1]
        ok = any(line.startswith("reset suffix, undefined") and f" {register} " in line for line in findings)
        print(f"{'pass' if ok else 'FAIL'}  {register} listed as a reset suffix left undefined")
        results.append(ok)

    # Find the next pipe stage turning unknown on the edge after the reset edge, from the copying register
    table = args.out / "copier" / "one_edge.tsv"
    rows = [row.split("\t") for row in table.read_text().splitlines()[1:]] if table.is_file() else []
    fields = next((row for row in rows if row[0] == "flip-flop" and row[2] == NEXT_STAGE), None)
    copied = COPIER.split("$")[0]
    ok = fields is not None and fields[5] == "2" and copied in fields[10].split(", ")
    print(f"{'pass' if ok else 'FAIL'}  {NEXT_STAGE} unknown from edge 2 with origin {copied}: "
          + (f"edge {fields[5]}, origins {fields[10]}" if fields else "no row"))
    results.append(ok)

    print(f"reset-audit tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
