#!/usr/bin/env python3
# Scan shift through every chain of the netlist

import argparse
import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatelib  # noqa: E402

CHAINS = 16
ALTERNATING = 32
RANDOM = 64
HEADER = ["chain", "position", "instance", "cell", "clock", "leg"]


# Read the chain order, keeping lockup latches apart from flip-flops
def read_chains(path):
    path = gatelib.require(path, "chain order")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if header[:len(HEADER)] != HEADER:
        raise gatelib.CheckError(f"{path}: header does not begin with {' '.join(HEADER)}")
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            chain, position = int(fields[0]), int(fields[1])
            instance, cell = fields[2], fields[3]
            if len(fields) != len(header) or chain not in chains or position != len(chains[chain]):
                raise ValueError
        except (ValueError, IndexError):
            raise gatelib.CheckError(f"{path}:{number}: can't parse '{line}'")
        if cell.startswith("SDFH"):
            kind = "flop"
        elif cell.startswith("DLL"):
            kind = "lockup"
        else:
            raise gatelib.CheckError(f"{path}:{number}: cell {cell} is neither a scan flip-flop nor a lockup latch")
        chains[chain].append((instance.replace("\\[", "[").replace("\\]", "]"), kind))
    for chain, rows in chains.items():
        if not rows or rows[0][1] != "flop" or rows[-1][1] != "flop":
            raise gatelib.CheckError(f"{path}: chain {chain} must begin and end on a flip-flop")
    return chains


# Make the scan_in word of each cycle: alternating bits, then pseudo-random ones
def make_stream(longest, seed):
    draw = random.Random(seed)
    stream = []
    for cycle in range(longest + ALTERNATING + RANDOM):
        if cycle < ALTERNATING:
            stream.append(sum(((cycle + chain) & 1) << chain for chain in range(CHAINS)))
        else:
            stream.append(draw.getrandbits(CHAINS))
    return stream


# Write a module that gathers every listed cell's output in file order
def write_probe(out, chains):
    rows = [(instance, kind) for chain in range(CHAINS) for instance, kind in chains[chain]]
    lines = ["module scan_cells;", f"  logic [0:{len(rows) - 1}] value;"]
    for index, (instance, kind) in enumerate(rows):
        pin = "QN" if kind == "flop" else "Q"
        lines.append(f"  assign value[{index}] = scan_shift_tb.dut.\\{instance} .{pin};")
    lines.append("endmodule")
    probe = Path(out) / "scan_cells.sv"
    probe.write_text("\n".join(lines) + "\n")
    return probe


def bit(word, chain):
    return (word >> chain) & 1


# Compare each scan_out with its delayed input
def check_outputs(chains, stream, shifted):
    results = {}
    for chain, rows in chains.items():
        length = sum(kind == "flop" for _, kind in rows)
        inverted = length & 1
        misses = []
        unknown = 0
        for cycle in range(length, len(stream) + 1):
            seen = shifted[cycle][chain]
            expected = str(bit(stream[cycle - length], chain) ^ inverted)
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                misses.append(cycle)
        results[chain] = {"length": length, "lockups": len(rows) - length, "inverted": inverted,
                          "compared": len(stream) + 1 - length, "misses": misses, "unknown": unknown,
                          "measured": measure_length(chain, stream, shifted) if misses or unknown else length}
    return results


# Find the delay that explains the outputs
def measure_length(chain, stream, shifted):
    for delay in range(1, len(stream)):
        window = range(delay, len(stream) + 1)
        if all(shifted[cycle][chain] == str(bit(stream[cycle - delay], chain) ^ (delay & 1)) for cycle in window):
            return delay
    return None


# Compare every listed cell with the bit that its position predicts
def check_cells(chains, stream, snapshots):
    misses = {chain: [] for chain in chains}
    offset = 0
    for chain in range(CHAINS):
        flops_before = 0
        for index, (instance, kind) in enumerate(chains[chain]):
            # A lockup latch is open with the clock low, so it shows the flip-flop ahead of it
            position = flops_before if kind == "flop" else flops_before - 1
            for cycle, values in snapshots.items():
                source = cycle - 1 - position
                expected = str(bit(stream[source], chain) ^ ((position + 1) & 1))
                if values[offset + index] != expected:
                    misses[chain].append((index, instance, cycle, values[offset + index], expected))
            flops_before += kind == "flop"
        offset += len(chains[chain])
    return misses


def parse_run(lines, cycles, total_cells):
    shifted = {}
    snapshots = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 4:
            shifted[int(words[1])] = words[3][::-1]
        elif words[:1] == ["CELLS"] and len(words) == 3:
            if len(words[2]) != total_cells:
                raise gatelib.CheckError(f"snapshot of cycle {words[1]} has {len(words[2])} cells, not {total_cells}")
            snapshots[int(words[1])] = words[2]
    missing = [cycle for cycle in range(1, cycles + 1) if cycle not in shifted]
    if missing or not snapshots or "SHIFT DONE" not in lines:
        raise gatelib.CheckError(f"the run ended early: {len(missing)} shift cycles and "
                                 f"{len(snapshots)} snapshots missing")
    return shifted, snapshots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1017)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    begin = time.time()
    report = [f"Scan shift of {args.netlist} with the order of {args.chains}", ""]

    try:
        words = gatelib.simulator_words(args.simulator)
        chains = read_chains(args.chains)
        longest = max(sum(kind == "flop" for _, kind in rows) for rows in chains.values())
        print(f"scan: {sum(len(rows) for rows in chains.values())} listed cells in {CHAINS} chains, "
              f"longest {longest} flip-flops", flush=True)

        # Build the stream, the probe and the file list
        stream = make_stream(longest, args.seed)
        stream_file = args.out / "scan_stream.txt"
        stream_file.write_text("".join(f"{word:016b}\n" for word in stream))
        probe = write_probe(args.out, chains)
        files = [*gatelib.design_files(args.out, args.netlist), probe, gatelib.ROOT / "tb" / "scan_shift_tb.sv"]
        listing = gatelib.write_list(args.out, "scan_files.f", files)

        # Shift
        total_cells = sum(len(rows) for rows in chains.values())
        code, lines, seconds = gatelib.simulate(
            words, listing, "scan_shift_tb", [f"+stream={stream_file.resolve()}", f"+cycles={len(stream)}"],
            args.out / "scan_shift.log", args.timeout)
        print(f"scan: simulation exit {code} after {seconds:.0f} s", flush=True)
        errors = [line for line in lines if line.lstrip().startswith("ERROR")]
        if code != 0 or errors:
            raise gatelib.CheckError(f"simulation exit {code}: {(errors or lines[-1:] or ['no output'])[0]}")
        shifted, snapshots = parse_run(lines, len(stream), total_cells)

        # Compare
        outputs = check_outputs(chains, stream, shifted)
        cells = check_cells(chains, stream, snapshots)
    except gatelib.CheckError as error:
        print(f"scan: FAIL, {error}")
        gatelib.write_report(args.out, "scan_shift.txt", report + [f"FAIL: {error}"])
        return 1

    failed = 0
    report += [f"{len(stream)} shift cycles at 100 MHz, {len(snapshots)} snapshots of all {total_cells} cells",
               "", "chain  length  lockups  inverted  scan_out  cells"]
    for chain in range(CHAINS):
        result = outputs[chain]
        out_ok = not result["misses"] and not result["unknown"]
        cells_ok = not cells[chain]
        failed += not (out_ok and cells_ok)
        line = (f"{chain:5}  {result['length']:6}  {result['lockups']:7}  {'yes' if result['inverted'] else 'no':8}  "
                f"{'pass' if out_ok else 'FAIL':8}  {'pass' if cells_ok else 'FAIL'}")
        if not out_ok:
            line += (f"  ({len(result['misses'])} wrong and {result['unknown']} unknown of {result['compared']} bits, "
                     f"delay seen {result['measured']})")
        if not cells_ok:
            index, instance, cycle, seen, expected = cells[chain][0]
            line += f"  ({len(cells[chain])} cell misses, first row {index} {instance} at cycle {cycle}: {seen}/{expected})"
        print(f"scan: {line}", flush=True)
        report.append(line)
    verdict = "PASS" if not failed else f"FAIL, {failed} of {CHAINS} chains"
    report += ["", f"{verdict} in {time.time() - begin:.0f} s"]
    print(f"scan: {verdict} in {time.time() - begin:.0f} s")
    gatelib.write_report(args.out, "scan_shift.txt", report)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
