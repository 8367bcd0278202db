# Power grid over the L

source flow/common.tcl
load_stage floorplan
source $build_dir/grid_size.tcl

# Supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the power-only mesh over the L; the notch's obstructions keep every layer out of it
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set width [set grid_${layer}_width]
    set pitch [set grid_${layer}_pitch]
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [set grid_${layer}_offset] \
        -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the upper vias to the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_cut_pitch_M6_M7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $grid_cut_pitch_M7_M8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid_cut_pitch_M8_M9

# Dense M5 and M6 over each macro, down to its M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $grid_macro_M5_width -pitch $grid_macro_M5_pitch \
    -offset $grid_macro_M5_offset -spacing [expr {$grid_macro_M5_pitch / 2 - $grid_macro_M5_width}]
add_pdn_stripe -grid macros -layer M6 -width $grid_macro_M6_width -pitch $grid_macro_M6_pitch \
    -offset $grid_macro_M6_offset -spacing [expr {$grid_macro_M6_pitch / 2 - $grid_macro_M6_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $grid_cut_pitch_M6_M7

pdngen

check_supplies

# Write each bump's feed points: the middle of every M9 strap of its net under the pad, at three heights
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources [open $build_dir/bump_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach bump [set grid_bumps_$net] {
        lassign $bump x y
        set half [expr {$grid_pad_size / 2}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($middle - $x) > $half} continue
                foreach dy [list [expr {-$half + 1}] 0 [expr {$half - 1}]] {
                    set point [expr {($y + $dy) * $dbu}]
                    if {$point < [$box yMin] || $point > [$box yMax]} continue
                    lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $dy}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "grid: [llength $points] feed points for $net under [llength [set grid_bumps_$net]] bumps"
}
close $sources

save_stage grid
