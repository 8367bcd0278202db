#!/usr/bin/env python3
import math
import re
import sys

size_file, output = sys.argv[1], sys.argv[2]
size = dict(re.findall(r"^set (\w+) (\S+)$", open(size_file).read(), re.M))
width, height = float(size["die_width"]), float(size["die_height"])
notch_x, notch_y = float(size["notch_x"]), float(size["notch_y"])
l_area = float(size["l_area"])
macros = int(size["macro_count"])
macro_area = float(size["macro_area"])

supply = 0.63
limit_pct = 3.0
workload_factor = 1.25
macro_mw = 6.0
logic_mw = 30.0
bump_pitch = 50.0
pad_size = 16.0

sheet = {"M1": 1.268, "M2": 0.832, "M5": 0.463, "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
cut = {"V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}

grid = {
    "rail": {"width": 0.018, "pitch": 0.54},
    "M5": {"width": 0.12, "pitch": 5.4, "offset": 0.3},
    "M6": {"width": 0.288, "pitch": 5.4, "offset": 0.513},
    "M7": {"width": 0.544, "pitch": 7.56, "offset": 1.0},
    "M8": {"width": 1.6, "pitch": 7.56, "offset": 1.6},
    "M9": {"width": 1.6, "pitch": 7.56, "offset": 1.6},
    "macro_M5": {"width": 0.12, "pitch": 1.08, "offset": 0.3},
    "macro_M6": {"width": 0.288, "pitch": 2.16, "offset": 0.5},
}
cut_pitch = {"M6_M7": 0.078, "M7_M8": 0.078, "M8_M9": 0.114}


def cuts(width_a, width_b, pitch, size_cut):
    return max(1, int((width_a - size_cut) / pitch) + 1) * max(1, int((width_b - size_cut) / pitch) + 1)


def strap_drop(density, pitch, layer, width, span):
    return density * pitch * sheet[layer] / width * span ** 2 / 8


power_mw = workload_factor * (macros * macro_mw + logic_mw)
current = power_mw / 1000 / supply
budget_mv = limit_pct / 100 * supply * 1000
density = current / l_area
logic_density = workload_factor * logic_mw / 1000 / supply / (l_area - macro_area)
macro_current = workload_factor * macro_mw / 1000 / supply
macro_density = macro_current / (16.72 * 42.0)

cell_area = bump_pitch ** 2
pair_area = 2 * 16.72 * 42.0
hot_density = (pair_area * macro_density + (cell_area - pair_area) * logic_density) / cell_area
radius = bump_pitch / math.sqrt(math.pi)
feed_radius = pad_size / 2
mesh_sheet = sheet["M9"] * grid["M9"]["pitch"] / grid["M9"]["width"]
mesh_shape = radius ** 2 * math.log(radius / feed_radius) - (radius ** 2 - feed_radius ** 2) / 2

rail_resistance = 1 / (grid["rail"]["width"] / sheet["M1"] + grid["rail"]["width"] / sheet["M2"])
p5, p6, p7, p8, p9 = (grid[name]["pitch"] for name in ("M5", "M6", "M7", "M8", "M9"))
drops = [
    ("M8 and M9 mesh from the bumps", hot_density * mesh_sheet / 2 * mesh_shape),
    ("M7 straps between M8 straps", strap_drop(hot_density, p7, "M7", grid["M7"]["width"], p8)),
    ("M6 straps between M7 straps", strap_drop(hot_density, p6, "M6", grid["M6"]["width"], p7)),
    ("M5 straps between M6 straps", strap_drop(hot_density, p5, "M5", grid["M5"]["width"], p6)),
    ("M1 and M2 rails between M5 straps", logic_density * grid["rail"]["pitch"] * rail_resistance * p5 ** 2 / 8),
    ("V2 to V4 stack at a rail", logic_density * grid["rail"]["pitch"] * p5 * (cut["V2"] + cut["V3"] + cut["V4"])),
    ("V5 at an M5 and M6 crossing", hot_density * p5 * p6 * cut["V5"] / 2),
    ("V6 at an M6 and M7 crossing", hot_density * p6 * p7 * cut["V6"] / cuts(0.288, 0.544, cut_pitch["M6_M7"], 0.032)),
    ("V7 at an M7 and M8 crossing", hot_density * p7 * p8 * cut["V7"] / cuts(0.544, 1.6, cut_pitch["M7_M8"], 0.032)),
    ("V8 at an M8 and M9 crossing", hot_density * p8 * p9 * cut["V8"] / cuts(1.6, 1.6, cut_pitch["M8_M9"], 0.04)),
]
macro_straps = 16.72 / grid["macro_M5"]["pitch"]
macro_rows = 42.0 / grid["macro_M6"]["pitch"]
macro_drops = [
    ("macro M5 straps between macro M6 straps",
     macro_current / (macro_straps * 42.0) * sheet["M5"] / grid["macro_M5"]["width"] * grid["macro_M6"]["pitch"] ** 2 / 8),
    ("macro M6 straps between M7 straps",
     macro_current / (macro_rows * 16.72) * sheet["M6"] / grid["macro_M6"]["width"] * p7 ** 2 / 8),
    ("V4 onto the macro pins", macro_current / (macro_straps * 55) * cut["V4"] / 2),
]
total = sum(drop for _, drop in drops) * 1000
macro_total = sum(drop for _, drop in macro_drops) * 1000

# The chip's arrays run on over the block: VDD on the 50 um grid from the block's south-west corner, and VSS
# offset by half a pitch. A bump feeds the block when its centre lies on the L, through the straps under the part of
# its pad that does; the corners then have a VDD bump, which the farthest points of the first layout lacked.
bumps = {"VDD": [], "VSS": []}
for net, shift in (("VDD", 0.0), ("VSS", bump_pitch / 2)):
    y = shift
    while y <= height:
        x = shift
        while x <= width:
            if not (x > notch_x and y > notch_y):
                bumps[net].append((x, y))
            x += bump_pitch
        y += bump_pitch

with open(output, "w") as out:
    for name, values in grid.items():
        for key, value in values.items():
            out.write(f"set grid_{name}_{key} {value}\n")
    for name, value in cut_pitch.items():
        out.write(f"set grid_cut_pitch_{name} {value}\n")
    out.write(f"set grid_pad_size {pad_size}\n")
    for net, places in bumps.items():
        out.write(f"set grid_bumps_{net} {{{' '.join(f'{{{x} {y}}}' for x, y in places)}}}\n")

print(f"power at {workload_factor} x workload   {power_mw:.1f} mW")
print(f"current per rail          {current * 1000:.1f} mA")
print(f"budget per rail           {budget_mv:.1f} mV")
print(f"mean current density      {density * 1e6:.2f} uA/um2")
print(f"logic current density     {logic_density * 1e6:.2f} uA/um2")
print(f"macro current density     {macro_density * 1e6:.2f} uA/um2")
print(f"worst bump cell density   {hot_density * 1e6:.2f} uA/um2")
print(f"bumps VDD, VSS            {len(bumps['VDD'])}, {len(bumps['VSS'])}")
print(f"M8 and M9 sheet per net   {mesh_sheet:.2f} ohm/sq")
for name, drop in drops:
    print(f"{name:38} {drop * 1000:6.2f} mV")
print(f"{'total':38} {total:6.2f} mV ({100 * total / budget_mv:.0f}% of budget)")
for name, drop in macro_drops:
    print(f"{name:38} {drop * 1000:6.2f} mV")
print(f"{'macro path below M7':38} {macro_total:6.2f} mV")
