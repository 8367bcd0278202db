# Hold and setup repair on the routed layout

set two_corners 1
source flow/common.tcl
load_stage route
source $build_dir/size.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Time on extracted wires at both corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Report setup and hold of a step
proc report_step {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "timing %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $step $setup $setup_total $hold $hold_total]
    report_checks -path_delay min -group_path_count 3 -format end
}
report_step "before the ECO"

# Repair hold on the extracted wires, then route the touched nets again. Setup is left alone, since it meets with
# room on extracted wires and its repair would spend that room on estimates.
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/eco_drc.rpt -verbose 1
save_stage eco

# Time the result on fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_step "after the ECO"
