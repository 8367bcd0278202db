# Netlist and constraints

source flow/common.tcl

# Read the kit and the netlist
foreach file $lef_files {
    read_lef $file
}
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design

# Check the constraints against the netlist
read_constraints
check_constraints

save_stage setup
