#!/usr/bin/env python3
# Spoiled netlist for the reset checks: one register copies another with no reset between them

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("register", help="start of the flip-flop's instance name, such as u_xbar.diag_valid$")
parser.add_argument("source", help="start of the instance name of the flip-flop that it copies")
parser.add_argument("out", type=Path)
args = parser.parse_args()


# Find one flip-flop by the start of its name, with its cell's text
def find_flop(text, start):
    found = [match for match in re.finditer(r"^\s*(\w+)\s+\\(\S+)\s+\(", text, re.M)
             if match.group(2).startswith(start)]
    if len(found) != 1:
        sys.exit(f"spoil: {len(found)} instances start with {start}, not one")
    return found[0], text.index(");", found[0].start())


text = args.netlist.read_text()
source, source_end = find_flop(text, args.source)
output = re.search(r"\.QN\(([^)]*)\)", text[source.start():source_end])
if output is None or not output.group(1).strip():
    sys.exit(f"spoil: {source.group(2)} has no QN net")

# Give the register the source's value, as it had it before its reset was added. The flip-flops have only QN, so the
# value is its inverse.
target, target_end = find_flop(text, args.register)
cell, count = re.subn(r"\.D\([^)]*\)", ".D(spoil_copy)", text[target.start():target_end])
if count != 1:
    sys.exit(f"spoil: {target.group(2)} has {count} D pins")
text = text[:target.start()] + cell + text[target_end:]
end = text.rindex("endmodule")
text = text[:end] + f" wire spoil_copy;\n assign spoil_copy = ~{output.group(1).strip()};\n" + text[end:]
args.out.write_text(text)
print(f"spoil: {target.group(2)} copies {source.group(2)} with no reset, in {args.out}")
