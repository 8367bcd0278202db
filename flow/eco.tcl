# Hold and setup repair on the routed layout

set two_corners 1
source flow/common.tcl
load_stage route
source $build_dir/size.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Extract the routed wires and annotate both corners with them. Extraction in a session with two corners annotates
# only the first, which left the fast corner's hold on estimates, so the corners read the written file each.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

# Report setup and hold of a step
proc report_step {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "timing %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $step $setup $setup_total $hold $hold_total]
    report_checks -path_delay min -group_path_count 3 -format end
    report_checks -path_delay max -group_path_count 3 -format end
}
report_step "before the ECO"

# Note each cell's master and place and each net's pins, so that the nets that repair changes can be routed again
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# Buffer every wire over 80 um and repair slew with a 20% margin on the extracted wires. Sign-off's timer gave up to
# 377 ps of slew at the far loads of long nets (limit 320 ps), where the router's timer gave 160 ps on the same
# parasitics, so slew margin alone does not reach them.
# The layout constraints hold the scan-mode register constant, and repair then leaves its wires to the clock gates'
# test enables alone, while sign-off limits their slew in every mode (476 ps at SS behind one INVx1 on the first
# netlist of the reworked sequencer). Free scan mode for this repair and hold it again after.
lassign [test_control_pin u_tap.scan_mode* 0] scan_value scan_pin
unset_case_analysis $scan_pin
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 80
set_case_analysis $scan_value $scan_pin

# Repair hold, then setup, holding unchanged cells in place
repair_timing -hold -hold_margin 12 -allow_setup_violations
repair_timing -setup -setup_margin 30
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Take the wires off every net whose pins changed or whose cells changed or moved, and route those nets again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco_drc.rpt -verbose 1
save_stage eco

# Time the result on fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_step "after the ECO"
