#!/usr/bin/env python3
"""Figures of the measurement builds: cells by module and by sequencer function, and the worst paths"""

import argparse
import re
import sys
from collections import defaultdict
from fractions import Fraction

# Sequencer functions, by the registers, kept nets and output ports that their logic ends at
FUNCTIONS = {
    "request formation": [
        "rq_a_on", "rq_a_src", "rq_a_addr", "rq_a_half", "rq_a_shift", "rq_a_reg",
        "rq_b_on", "rq_b_src", "rq_b_addr", "rq_b_half", "rq_b_reg",
        "rq_c_on", "rq_c_src", "rq_c_addr", "rq_c_mode", "rq_c_conj", "rq_c_shift", "rq_c_add",
        "rq_conj", "rq_negate", "rq_row"],
    "resolver": [
        "grant", "step_done", "issue_on", "last_now", "older_may_stream",
        "pending", "issue_pipe", "chan_req", "chan_we", "chan_addr", "work_req", "work_we", "work_addr",
        "lane_a_cap", "lane_a_self", "lane_a_shift", "lane_b_cap", "lane_c_cap", "lane_c_mode", "lane_c_conj",
        "lane_c_shift", "lane_c_add", "lane_fire", "lane_first", "lane_last", "lane_conj", "lane_negate",
        "lane_slot", "lane_scale", "a_source", "a_half", "b_source", "b_half"],
    "step logic": [
        "state", "ret", "count", "job_next", "wave_two", "held_slot", "solo",
        "older", "next_area", "next_user", "next_needs_r", "r_busy", "started", "elem_next", "next_slot",
        "slot_hold", "slot_hold_ctx", "slot_busy", "start", "iteration", "pow_done", "best_valid", "best_zmax", "best_umax",
        "best_ns", "cur_zmax", "cur_umax", "cur_ns", "grow_p", "y_p", "t_p", "exp_g", "exp_w", "shift_m",
        "beats_left", "u_star", "wv_start", "wr_en", "wr_first", "wr_src", "wr_addr", "wr_kind", "wr_p", "wr_q",
        "wr_c", "wr_scale", "rd_en", "rd_diag", "rd_src", "rd_addr", "rd_kind", "rd_tag", "rd_bank",
        "core_set", "set_release", "core_active", "core_held", "core_busy", "pivot_mode", "clamp_load"],
    "context registers": [
        "wv_kind", "wv_lanes", "wv_base", "wv_terms", "wv_real", "wv_t", "wv_slot", "wv_issue", "wv_fresh",
        "wv_pipe", "wv_measure", "wv_gate", "wv_solve", "wv_owns", "wv_col", "wv_row_last",
        "job_a", "job_b", "job_c", "job_diag", "job_e", "tok_next", "column", "row_next", "first_wave",
        "exponent", "word_r", "user", "cbank", "bits_max", "user_pivots", "user_zero", "solve_pending",
        "spec_restart"],
    "per-area results": ["y_col", "k_col"],
    "retire engine": [
        "rt_state", "rt_ret", "rt_tok", "rt_count", "rt_lane", "tok_q", "tok_count", "ready_count",
        "dl_valid", "dl_token", "dl_measure", "dl_pow", "dl_start", "dl_area", "dl_lanes",
        "launch_gap", "last_scaled", "wq", "wq_count", "wq_delay", "wp_valid", "wp_job", "wp_delay",
        "wx_en", "wx_src", "wx_addr", "wx_kind", "wx_p", "wx_q", "wx_scale", "wx_first", "wx_factor",
        "wx_column", "wx_row", "wx_hold", "wx_hold_lane", "wx_hold_scale", "wx_ctx",
        "round_go", "round_mask", "round_slot_q", "round_shift_q", "scale_go", "scale_mask",
        "hold_take", "hold_lane", "hold_ctx", "hold_pair", "hold_g", "hold_w", "hold_odd_g", "hold_even_w",
        "beat_valid", "beat_data", "beat_first", "beat_area", "beat_user", "beat_bank",
        "sent_flags", "sent_subband", "sent_head", "sent_tail", "sent_push", "sent_push_flags",
        "sent_push_subband", "ms", "u_all", "pow_umax", "pow_ns", "bits_pow", "part_max", "zs_max",
        "e_fwd", "e_back", "y_cur", "k_cur", "y_out", "wv_ylive", "landed_valid", "landed_column",
        "landed_row", "solve_n_used", "port_wdata", "take_diag", "take_kind", "take_tag", "take_bank",
        "chan_wdata", "work_wdata", "lane_round", "lane_round_slot", "lane_round_shift", "lane_raw_slot",
        "eg_valid", "eg_data", "eg_first", "eg_user", "eg_pivot", "eg_zero", "eg_subband",
        "diag_take", "diag_kind", "diag_bank", "diag_request"],
    "subband shadows": [
        "bank", "set_now", "set_bank", "subband_bank", "headroom_bank", "served_bank", "iterations_bank",
        "noise_floor_bank", "diag_floor_bank", "shift_r_bank", "loading_bank",
        "subband_now", "headroom_now", "served", "iterations", "noise_floor", "diag_floor", "shift_r",
        "loading"],
    "operands": ["row_buffer", "a_value", "b_value", "c_source", "c_value"],
    "status": ["subband_count", "short_count", "pivot_count", "zero_count", "last_subband", "clear_seen",
               "loop_open", "loop_count", "loop_start"],
}
ORDER = list(FUNCTIONS)
FUNCTION_OF = {name: function for function, names in FUNCTIONS.items() for name in names}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def base_name(name):
    return re.match(r"\\?([A-Za-z_][A-Za-z0-9_]*)", name).group(1)


def read_modules(report):
    """Own cells of each module variant in a report of cell usage by module"""
    modules = {}
    current = None
    for line in open(report):
        match = re.match(r"=== (.*) ===", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s+(\d+)\s+[\d.]+ cells$", line)
        if match and current and current != "design hierarchy":
            modules[current] = int(match.group(1))
    return modules


def by_module(report):
    counts = defaultdict(lambda: [0, 0])
    for variant, cells in read_modules(report).items():
        entry = counts[variant.split("$")[0]]
        entry[0] += 1
        entry[1] += cells
    return counts


def modules_table(old_report, new_report):
    old = by_module(old_report)
    new = by_module(new_report)
    names = sorted(set(old) | set(new), key=lambda name: -new.get(name, [0, 0])[1])
    print(f"{'module':16} {'instances':>9} {'old':>8} {'new':>8} {'change':>8}")
    for name in names:
        old_cells = old[name][1] if name in old else 0
        new_cells = new[name][1] if name in new else 0
        instances = new[name][0] if name in new else old[name][0]
        print(f"{name:16} {instances:9d} {old_cells:8d} {new_cells:8d} {new_cells - old_cells:+8d}")
    old_total = sum(entry[1] for entry in old.values())
    new_total = sum(entry[1] for entry in new.values())
    print(f"{'total':16} {'':9} {old_total:8d} {new_total:8d} {new_total - old_total:+8d}")


def read_module_text(netlist, module):
    text = []
    inside = False
    for line in open(netlist):
        if line.startswith(f"module {module}("):
            inside = True
        if inside:
            text.append(line)
            if line.startswith("endmodule"):
                break
    if not text:
        sys.exit(f"measure_cells: no module {module} in {netlist}")
    return "".join(text)


def functions_table(netlist, module, detail):
    text = read_module_text(netlist, module)

    # Cells and their pins
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind == "module":
            continue
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        cells.append((kind, name, pins))
    print(f"measure_cells: {len(cells)} cells in {module} of {netlist}", file=sys.stderr)

    drivers = {}
    loads = defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                loads[net].append(index)

    def is_register(kind):
        return kind.startswith("DFF")

    # Name each end: a register, a kept net or an output port
    unknown = set()

    def function_of(name):
        base = base_name(name)
        if base not in FUNCTION_OF:
            unknown.add(base)
            return "other"
        return FUNCTION_OF[base]

    def net_end(net):
        if re.fullmatch(r"_\w+_", net) or net in ("clk",):
            return None
        return function_of(net)

    # Follow every gate forward to the ends that it reaches
    reach = {}
    for start in range(len(cells)):
        if is_register(cells[start][0]) or start in reach:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if index in reach:
                stack.pop()
                continue
            pending = []
            ends = set()
            for pin, net in cells[index][2]:
                if pin not in OUTPUT_PINS:
                    continue
                end = net_end(net)
                if end is not None:
                    ends.add(end)
                    continue
                for load in loads[net]:
                    if is_register(cells[load][0]):
                        ends.add(function_of(cells[load][1]))
                    elif load in reach:
                        ends |= reach[load]
                    else:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            reach[index] = frozenset(ends)
            stack.pop()

    # Count registers whole and share every gate among the functions that it reaches
    registers = defaultdict(int)
    sole = defaultdict(int)
    shared = defaultdict(Fraction)
    touched = defaultdict(int)
    family = defaultdict(int)
    for index, (kind, name, pins) in enumerate(cells):
        if is_register(kind):
            function = function_of(name)
            registers[function] += 1
            family[base_name(name)] += 1
            continue
        ends = reach.get(index, frozenset()) or frozenset({"none"})
        for function in ends:
            touched[function] += 1
            if len(ends) == 1:
                sole[function] += 1
            else:
                shared[function] += Fraction(1, len(ends))

    if unknown:
        print("measure_cells: ends without a function: " + " ".join(sorted(unknown)), file=sys.stderr)

    print(f"{'function':20} {'registers':>9} {'sole gates':>10} {'shared':>8} {'total':>8} {'at most':>8}")
    grand = 0
    for function in ORDER + ["other", "none"]:
        total = registers[function] + sole[function] + shared[function]
        grand += total
        print(f"{function:20} {registers[function]:9d} {sole[function]:10d} {float(shared[function]):8.0f} "
              f"{float(total):8.0f} {registers[function] + touched[function]:8d}")
    print(f"{'total':20} {sum(registers.values()):9d} {sum(sole.values()):10d} "
          f"{float(sum(shared.values())):8.0f} {float(grand):8.0f}")

    if detail:
        print()
        print("registers by name")
        for name, count in sorted(family.items(), key=lambda item: -item[1]):
            print(f"  {name:20} {FUNCTION_OF.get(name, 'other'):20} {count:6d}")


def builds_table(folders):
    """Cells, period and slack of each build, and the sequencer's own cells where modules were kept"""
    print(f"{'build':14} {'cells':>7} {'sequencer':>9} {'period':>8} {'slack':>8} {'ideal':>9}")
    for folder in folders:
        results = open(f"{folder}/results.rpt").read()
        estimate = open(f"{folder}/estimate.rpt").read()
        cells = int(re.search(r"^cells (\d+)", results, re.M).group(1))
        ideal = float(re.search(r"^worst slack (\S+)", results, re.M).group(1))
        period = float(re.search(r"^Module dottyback: period ([\d.]+)", estimate, re.M).group(1))
        slack = min(float(value) for value in re.findall(r"^Path from .* slack (\S+)$", estimate, re.M))
        modules = read_modules(f"{folder}/cells.rpt")
        sequencer = str(modules["seq_ctrl"]) if "seq_ctrl" in modules else "-"
        print(f"{folder.rstrip('/').rsplit('/', 1)[-1]:14} {cells:7d} {sequencer:>9} {period:8.1f} {slack:8.1f} "
              f"{ideal:9.1f}")


def register_family(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def paths_table(report, count, distinct):
    """Worst endpoints of a timing report, with the gates between launch and capture"""
    paths = []
    for block in re.split(r"\n(?=Endpoint )", open(report).read()):
        head = re.match(r"Endpoint (\S+), slack (\S+)\nStartpoint (\S+)", block)
        if not head:
            continue
        endpoint, slack, startpoint = head.groups()
        stages = [line for line in block.splitlines() if " -> " in line]
        paths.append((float(slack), startpoint.rsplit("/", 1)[0], endpoint.rsplit("/", 1)[0], len(stages) - 1))
    if not paths:
        sys.exit(f"measure_cells: no paths in {report}")
    seen = set()
    shown = 0
    print(f"{'slack':>9} {'gates':>5}  startpoint -> endpoint")
    for slack, start, end, depth in sorted(paths):
        key = (register_family(start), register_family(end))
        if distinct and key in seen:
            continue
        seen.add(key)
        print(f"{slack:9.1f} {depth:5d}  {start} -> {end}")
        shown += 1
        if shown == count:
            break


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    builds = sub.add_parser("builds")
    builds.add_argument("folders", nargs="+")
    modules = sub.add_parser("modules")
    modules.add_argument("old_report")
    modules.add_argument("new_report")
    functions = sub.add_parser("functions")
    functions.add_argument("netlist")
    functions.add_argument("--module", default="seq_ctrl")
    functions.add_argument("--detail", action="store_true")
    paths = sub.add_parser("paths")
    paths.add_argument("report")
    paths.add_argument("--count", type=int, default=10)
    paths.add_argument("--distinct", action="store_true")
    args = parser.parse_args()
    if args.command == "builds":
        builds_table(args.folders)
    elif args.command == "modules":
        modules_table(args.old_report, args.new_report)
    elif args.command == "functions":
        functions_table(args.netlist, args.module, args.detail)
    else:
        paths_table(args.report, args.count, args.distinct)


if __name__ == "__main__":
    main()
