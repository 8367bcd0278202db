#!/usr/bin/env python3
"""Sequencer copies for measurement builds"""

import re
import sys
from pathlib import Path

# Nets kept by name at the borders of the request generator and of the resolver
REQUEST_NETS = ["rq_a_on", "rq_a_src", "rq_a_addr", "rq_a_half", "rq_a_shift", "rq_a_reg",
                "rq_b_on", "rq_b_src", "rq_b_addr", "rq_b_half", "rq_b_reg",
                "rq_c_on", "rq_c_src", "rq_c_addr", "rq_c_mode", "rq_c_conj", "rq_c_shift", "rq_c_add",
                "rq_conj", "rq_negate", "rq_row"]
RESOLVER_NETS = ["grant", "step_done", "issue_on", "last_now", "older_may_stream"]

ORDERED_STEP = """      if (older) begin
        step_context(1'b1, next_set);
        begin_blocked = begun || older_may_stream;
        begun         = 1'b0;
        step_context(1'b0, next_set);
      end else begin
        step_context(1'b0, next_set);
        begin_blocked = begun || older_may_stream;
        begun         = 1'b0;
        step_context(1'b1, next_set);
      end
"""

FIXED_STEP = """      step_context(1'b0, next_set);
      begin_blocked = begun || older_may_stream;
      begun         = 1'b0;
      step_context(1'b1, next_set);
"""

FIRST_ONLY_STEP = """      step_context(1'b0, next_set);
"""

FIT_CHECK = """    if (begun || begin_blocked || solo[~x] || solo_want[~x] && !solo[x] || hold_open[~x] && next_slot == held_slot[~x]) begin
      return 6'd0;
    end
    return place(free_lanes[x], n, narrow);
"""

FIT_PLAIN = """    return {3'd0, n};
"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"measure_variants: {what} is not found exactly once")
    return text.replace(old, new)


def keep_nets(text, names):
    for name in names:
        pattern = re.compile(rf"^([ \t]*)(logic\b[^;(\n]*\b{name}\b[^;\n]*;)", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"measure_variants: declaration of {name} found {len(found)} times")
        text = pattern.sub(r"\1(* keep *) \2", text)
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: measure_variants.py VARIANT SOURCE OUTPUT")
    variant, source, output = sys.argv[1:]
    text = Path(source).read_text()

    # Keep the border nets, as present in both releases
    if variant == "marked":
        names = REQUEST_NETS + [name for name in RESOLVER_NETS if re.search(rf"\b{name}\b", text)]
        text = keep_nets(text, names)

    # Step the contexts in one order, so that each is built once
    elif variant == "fixed_order":
        text = replace_once(text, ORDERED_STEP, FIXED_STEP, "the ordered step")

    # Step the first context alone
    elif variant == "first_only":
        text = replace_once(text, ORDERED_STEP, FIRST_ONLY_STEP, "the ordered step")

    # Place every wave at lane 0, with no check of the other context
    elif variant == "plain_fit":
        text = replace_once(text, FIT_CHECK, FIT_PLAIN, "the body of fit")

    else:
        sys.exit(f"measure_variants: unknown variant {variant}")

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    print(f"measure_variants: {variant} copy of {source} written to {output}")


if __name__ == "__main__":
    main()
