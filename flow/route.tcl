# Detailed routing

source flow/common.tcl
load_stage grt
set_routing_layers -signal M2-M7 -clock M4-M7

# Route in detail on M2 to M7 and write the violations
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/droute_drc.rpt -verbose 1
save_stage route
