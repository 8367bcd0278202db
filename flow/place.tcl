# Placement with scan chains

source flow/common.tcl
load_stage grid
source $build_dir/size.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the ports
source flow/pins.tcl

# Place once for the chain order
global_placement -density 0.65 -skip_routability

# Stitch the scan chains by place
source flow/scan.tcl
stitch_scan_chains 16 $notch_x $build_dir/scan_chains.tsv

# Place again for timing, under the constraints, from the places that ordered the chains
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_constraints
check_constraints

# Buffer the signal ports, so that no port drives or is driven by the logic straight
buffer_ports -inputs -outputs

# Buffer the scan outputs too, which buffer_ports passes over at the chains' ends
foreach port [get_ports scan_out*] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name scan_out_buffer -net_name scan_out_net
    }
}

# Swell cells where the global routes crowd, which the first global route found at the mouths of the south channels
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -incremental -density 0.65

# Report timing at the slow corner after global placement
estimate_parasitics -placement
report_timing_summary global

# Repair slew and load, then legalize
repair_design
detailed_placement
check_placement -verbose

# Report timing at the slow corner after detailed placement
estimate_parasitics -placement
report_timing_summary detailed

global_connect
check_supplies
check_macros
save_stage place
write_verilog $build_dir/place.v
