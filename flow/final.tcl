# Fill, final checks, netlist and parasitics

set two_corners 1
source flow/common.tcl
load_stage recover
source $build_dir/size.tcl

# Fill every row with plain fillers; decaps placed after routing could break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
check_macros

# Save the layout before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Extract and write the parasitics
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Report setup and hold on the extracted wires, setup at the slow corner and hold at both
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts [format "final: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
