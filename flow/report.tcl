# Report of a placed stage

source flow/common.tcl
set stage $::env(STAGE)
load_stage $stage
read_constraints
estimate_parasitics -placement

# Setup and hold at the slow corner
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "setup: worst %.1f ps, total %.1f ps" $setup_worst $setup_total]
puts [format "hold: worst %.1f ps, total %.1f ps (ideal clocks)" $hold_worst $hold_total]
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"

# Cell area and the share of super-low threshold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells: %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
