#!/usr/bin/env python3
# Spare cell check on a small made-up layout and on spoiled copies of it

import argparse
import copy
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "checks"))
from spares import read_lef, read_mix

MIX = ROOT / "flow" / "spares.tsv"
REACH = 40
ROW = 270
SITE = 54

# Cluster corners and registers, in um
CLUSTERS = {"c00": (10.0, 10.8), "c01": (60.0, 10.8), "c02": (30.0, 45.9)}
REGISTERS = [
    ("u_lane.acc_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 12.0, 20.25),
    ("u_lane.acc_q\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 40.0, 5.4),
    ("u_seq.state\\[2\\]$_DFF_P_", "DFFHQNx1_ASAP7_75t_L", 70.0, 30.24),
    ("u_cfg.irq$_DFF_P_", "SDFHx2_ASAP7_75t_L", 55.0, 50.22),
    ("scan_lockup_3_0", "DLLx1_ASAP7_75t_R", 20.0, 55.08),
]
FAR = (95.0, 58.05)


def grid(value, step):
    return int(round(value * 1000 / step)) * step


# Lay out three clusters of the mix, a few registers near them, a clock gate far away and some fillers
def build_layout(masters, mix):
    components, nets = [], {}
    clock = [("PIN", "clk")]
    for cluster, (x, y) in CLUSTERS.items():
        left, bottom = grid(x, SITE), grid(y, ROW)
        tie = f"spare_{cluster}_tielo"
        components.append((tie, "TIELOx1_ASAP7_75t_L", left, bottom + ROW))
        tie_net = [(tie, "L")]
        for kind, (cell, count) in mix.items():
            for index in range(count):
                name = f"spare_{cluster}_{kind}_{index}"
                components.append((name, cell, left, bottom))
                left += grid(masters[cell]["size"][0], SITE) + SITE
                for pin, info in masters[cell]["pins"].items():
                    if info["use"] == "CLOCK":
                        clock.append((name, pin))
                    elif info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                        tie_net.append((name, pin))
                    elif info["direction"] == "OUTPUT" and index == 0:
                        nets[f"{name}_{pin}_open"] = [(name, pin)]
        nets[f"spare_{cluster}_tie"] = tie_net
    for name, cell, x, y in REGISTERS:
        components.append((name, cell, grid(x, SITE), grid(y, ROW)))
        clock.append((name, "CLK"))
    components.append(("clk_gate_far", "ICGx1_ASAP7_75t_R", grid(FAR[0], SITE), grid(FAR[1], ROW)))
    components.append(("TAP_0", "TAPCELL_ASAP7_75t_L", 0, 0))
    components.append(("FILLER_0_1", "FILLER_ASAP7_75t_R", SITE, 0))
    nets["clk"] = clock
    return components, nets


def render(components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dottyback ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100008 60210 ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, cell, x, y in components:
        orient = "FS" if (y // ROW) % 2 else "N"
        lines.append(f"    - {name} {cell} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL", "      + PORT",
              "        + LAYER M5 ( -12 0 ) ( 12 500 )", "        + FIXED ( 50004 0 ) N ;", "END PINS",
              f"NETS {len(nets)} ;"]
    for name, members in nets.items():
        pins = [f"( {instance} {pin} )" for instance, pin in members]
        lines.append(f"    - {name} " + " ".join(pins[:4]))
        for start in range(4, len(pins), 4):
            lines.append("      " + " ".join(pins[start:start + 4]))
        lines.append("      + USE SIGNAL")

        # Give the tie nets a route, as a routed DEF has
        if name.endswith("_tie"):
            lines += ["      + ROUTED M2 ( 10800 11070 ) ( 12420 * )", "      NEW M1 ( 12420 11070 ) VIA12"]
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def register_far(components, nets):
    index = next(index for index, item in enumerate(components) if item[0].startswith("u_seq.state"))
    name, cell, _, _ = components[index]
    components[index] = (name, cell, grid(FAR[0], SITE), grid(FAR[1], ROW))


def type_missing(components, nets):
    components[:] = [item for item in components if not item[0].startswith("spare_c01_ao22_")]
    for name in nets:
        nets[name] = [member for member in nets[name] if not member[0].startswith("spare_c01_ao22_")]
    for name in [name for name, members in nets.items() if not members]:
        del nets[name]


def input_untied(components, nets):
    nets["spare_c02_tie"].remove(("spare_c02_nand2_1", "B"))


def input_on_other_tie(components, nets):
    nets["spare_c02_tie"].remove(("spare_c02_and2_0", "A"))
    nets["spare_c01_tie"].append(("spare_c02_and2_0", "A"))


def master_wrong(components, nets):
    index = next(index for index, item in enumerate(components) if item[0] == "spare_c00_nand2_0")
    name, _, x, y = components[index]
    components[index] = (name, "NAND2xp5_ASAP7_75t_L", x, y)


def output_loaded(components, nets):
    nets["spare_c00_buf_0_Y_open"].append(("u_lane.acc_q\\[0\\]$_DFF_P_", "D"))


def clock_tied(components, nets):
    nets["clk"].remove(("spare_c01_dff_0", "CLK"))
    nets["spare_c01_tie"].append(("spare_c01_dff_0", "CLK"))


def name_unread(components, nets):
    components.append(("spare_c00_xor2_0", "XOR2xp5_ASAP7_75t_L", 0, 3 * ROW))


def tie_missing(components, nets):
    components[:] = [item for item in components if item[0] != "spare_c02_tielo"]
    nets["spare_c02_tie"].remove(("spare_c02_tielo", "L"))


def truncate(text):
    return text[:text.index("END NETS") - 200]


CASES = [
    ("register far from every cluster", register_far, None, 1, "u_seq.state\\[2\\]$_DFF_P_"),
    ("spare type missing", type_missing, None, 1, "cluster c01: no ao22_0"),
    ("spare input not tied", input_untied, None, 1, "spare_c02_nand2_1/B on no net"),
    ("spare input on another cluster's tie", input_on_other_tie, None, 1, "spare_c02_and2_0/A on spare_c01_tie"),
    ("wrong master in a cluster", master_wrong, None, 1, "nand2_0 is NAND2xp5_ASAP7_75t_L"),
    ("spare output with a load", output_loaded, None, 1, "spare_c00_buf_0/Y reaches"),
    ("flip-flop clock on the tie net", clock_tied, None, 1, "spare_c01_dff_0/CLK on tie net"),
    ("spare name that does not read", name_unread, None, 1, "not spare_c00_xor2_0"),
    ("tie cell missing", tie_missing, None, 1, "cluster c02: no tie cell"),
    ("DEF cut short", None, truncate, 2, "can't run"),
]


def run(name, def_path, lefs, out, expected_code, expected, mix=MIX):
    print(f"test: {name}", flush=True)
    command = [sys.executable, str(ROOT / "checks" / "spares.py"), str(def_path), *lefs, "--mix", str(mix),
               "--reach", str(REACH), "--list", str(out / "spares.tsv")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1] if output.strip() else ""
    verdict = "spares: PASS" if expected_code == 0 else "spares: FAIL"
    ok = result.returncode == expected_code and expected in output and last.startswith(verdict)
    print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode} (expected {expected_code}); {last}", flush=True)
    if not ok:
        print(output.strip()[-1500:])
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    masters = read_lef(args.lef_files)
    mix = read_mix(MIX)
    components, nets = build_layout(masters, mix)
    good = args.out / "good.def"
    good.write_text(render(components, nets))

    results = [run("good layout", good, args.lef_files, args.out, 0, "3 of 3 clusters hold exactly the mix")]
    header = (args.out / "spares.tsv").read_text().splitlines()[:1] if (args.out / "spares.tsv").exists() else []
    listed = header == [f"# Generated by checks/spares.py from {good}"]
    print(f"{'pass' if listed else 'FAIL'}  spare list header names the DEF: {header}")
    results.append(listed)

    for name, spoil, cut, code, expected in CASES:
        changed_components, changed_nets = copy.deepcopy(components), copy.deepcopy(nets)
        if spoil:
            spoil(changed_components, changed_nets)
        text = render(changed_components, changed_nets)
        if cut:
            text = cut(text)
        path = args.out / (name.replace(" ", "_").replace("'", "") + ".def")
        path.write_text(text)
        results.append(run(name, path, args.lef_files, args.out, code, expected))

    results.append(run("mix file missing", good, args.lef_files, args.out, 2, "can't run", mix=args.out / "none.tsv"))
    print(f"spare check tests: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
