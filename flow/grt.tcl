# Global and detailed routing

set two_corners 1
source flow/common.tcl
load_stage cts
source $build_dir/size.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints

# Route signals on M2 to M7; M1 holds the cells' pins, and M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
# Detailed routing filled at most 32% of the M2 tracks in the crowded windows of the bend, where global routing of
# the two-context sequencer overflowed M2 with 30% held back; hold back 20%
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.3

# At the west leg's clock hub and above the west pair, detailed routing filled up to 59% of the M5 tracks and 56% of
# M7 without a marker, where global routing overflowed them with 30% held back; hold back 20%
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M7 0.2

# Over the crossbar and at the inner corner, detailed routing filled up to 64% of the M4 tracks and 63% of M6
# without a marker, while these horizontal layers, with 30% held back, overflowed there; hold back 15%
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# Route globally and read the congestion. The router writes no report when nothing overflows, so drop old ones
file delete -force $build_dir/congestion.rpt $build_dir/congestion_repair.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Report setup and hold of a step
proc report_step {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "timing after %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $step $setup $setup_total $hold $hold_total]
    report_checks -path_delay max -group_path_count 3 -format end
}
report_step "global routing"

# Repair antennas and timing on the global routes
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 12 -allow_setup_violations
repair_design
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_step "repair on global routes"
save_stage grt
