#!/usr/bin/env python3
# Scan order check on spoiled copies of the trace

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
INTERFACE = ROOT / "doc" / "interface.rst"


def rows_of(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], [line.split("\t") for line in lines[1:]]


def write_rows(path, header, rows):
    Path(path).write_text("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")


# Swap two elements of one chain, keeping their position numbers
def swap_pair(order, summary, folder):
    header, rows = rows_of(order)
    index = {(row[0], row[1]): number for number, row in enumerate(rows)}
    first, second = index[("3", "100")], index[("3", "500")]
    rows[first][2:], rows[second][2:] = rows[second][2:], rows[first][2:]
    write_rows(folder / "order.tsv", header, rows)
    shutil.copy(summary, folder / "summary.tsv")
    return "chain 3 differs from position 100"


# Take the first lockup latch out of its chain and out of the summary
def drop_lockup(order, summary, folder):
    header, rows = rows_of(order)
    latch = next(row for row in rows if row[3].startswith("DLL"))
    chain, position = latch[0], int(latch[1])
    kept = []
    for row in rows:
        if row is latch:
            continue
        if row[0] == chain and int(row[1]) > position:
            row = [row[0], str(int(row[1]) - 1)] + row[2:]
        kept.append(row)
    write_rows(folder / "order.tsv", header, kept)
    header, rows = rows_of(summary)
    for row in rows:
        if row[0] == chain:
            row[4] = "none"
    write_rows(folder / "summary.tsv", header, rows)
    return rf"FAIL  \d+ changes of clock or leg.*chain {chain} \w+/\w+ to \w+/\w+ at"


# Lead chain 5 out to the scan output of chain 6
def wrong_port(order, summary, folder):
    header, rows = rows_of(summary)
    for row in rows:
        if row[0] == "5":
            row[2] = "scan_out[6]"
    write_rows(folder / "summary.tsv", header, rows)
    shutil.copy(order, folder / "order.tsv")
    return re.escape("chain 5 runs from scan_in[5] to scan_out[6]")


# Count one inversion too many at one scan input
def extra_inversion(order, summary, folder):
    header, rows = rows_of(order)
    row = next(row for row in rows if row[0] == "7" and row[1] == "300")
    row[6] = str(int(row[6]) + 1)
    write_rows(folder / "order.tsv", header, rows)
    shutil.copy(summary, folder / "summary.tsv")
    return "FAIL  every scan input and output inverted once"


# Leave a line that the check can't read
def garbled_line(order, summary, folder):
    text = Path(order).read_text()
    (folder / "order.tsv").write_text(text + "15\tlast\n")
    shutil.copy(summary, folder / "summary.tsv")
    return "can't parse"


def missing_order(order, summary, folder):
    shutil.copy(summary, folder / "summary.tsv")
    return "missing traced chain order"


# Narrow the scan ports in a copy of the interface document
def narrow_ports(order, summary, folder):
    shutil.copy(order, folder / "order.tsv")
    shutil.copy(summary, folder / "summary.tsv")
    text = INTERFACE.read_text()
    spoiled, count = re.subn(r"(\* - ``scan_in``\n\s+- in\n\s+- )16\b", r"\g<1>15", text)
    if count != 1:
        raise SystemExit("test scan order: the scan_in row of the Ports table was not found")
    (folder / "interface.rst").write_text(spoiled)
    return "FAIL  16 traced chains and 16 in the summary, scan_in 15 and scan_out 16 bits wide"


def run_check(order, summary, stitched, rst, interface=INTERFACE):
    command = [sys.executable, str(ROOT / "checks" / "scan_order.py"), str(order), str(summary),
               "--stitched", str(stitched), "--interface", str(interface), "--rst", str(rst)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order")
    parser.add_argument("summary")
    parser.add_argument("stitched")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = 0

    # Pass the real trace first
    rst = args.out / "real.rst"
    code, output = run_check(args.order, args.summary, args.stitched, rst)
    ok = code == 0 and "scan order: PASS" in output and rst.is_file()
    print(f"{'pass' if ok else 'FAIL'}  real trace: exit {code}", flush=True)
    if not ok:
        print(output)
    failures += not ok

    # Each spoiled copy must fail with its own message, and leave no table
    cases = (("two elements of chain 3 swapped", swap_pair), ("lockup latch dropped", drop_lockup),
             ("chain 5 on scan_out[6]", wrong_port), ("one inversion too many", extra_inversion),
             ("unreadable line", garbled_line), ("traced order missing", missing_order),
             ("scan_in 15 wide in the interface", narrow_ports))
    for name, spoil in cases:
        folder = args.out / spoil.__name__
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir()
        expected = spoil(Path(args.order), Path(args.summary), folder)
        interface = folder / "interface.rst" if (folder / "interface.rst").exists() else INTERFACE
        rst = folder / "table.rst"
        code, output = run_check(folder / "order.tsv", folder / "summary.tsv", args.stitched, rst, interface)
        (folder / "check.log").write_text(output)
        ok = code != 0 and re.search(expected, output) is not None and not rst.exists()
        said = next((line for line in output.splitlines() if line.startswith("FAIL  ")), "")
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {code}, says '{said[:140]}'", flush=True)
        failures += not ok

    print(f"test scan order: {'all caught' if not failures else f'{failures} not as expected'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
