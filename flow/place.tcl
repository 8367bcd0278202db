# Placement with scan chains

source flow/common.tcl
load_stage grid
source $build_dir/size.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Place the ports
source flow/pins.tcl

# Spare clusters lie on a checkerboard grid of this pitch, so that every place is within it of a cluster (Manhattan),
# and within 40 um with the cluster's own width and the moves of legalization
set spare_pitch 30.0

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

# Hold the logic over the south macro pairs to 55%, from the middle of the west pair's channel to the east edge of
# the work pair. The crossbar and the sequencer's port registers gather there, and their horizontal wires, with
# those that leave the channels, overflowed the global routes at full density.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_pair [[$block findInst {u_chan_buf\[3\].u_ram.u_macro}] getBBox]
set east_pair [[$block findInst {u_chan_buf\[4\].u_ram.u_macro}] getBBox]
set work [[$block findInst {u_work\[1\].u_ram.u_macro}] getBBox]
set hub_left [expr {([$west_pair xMax] + [$east_pair xMin]) / 2.0 / $dbu}]
set hub_bottom [expr {double([$work yMax]) / $dbu}]
set hub [create_blockage -region [list $hub_left $hub_bottom [expr {double([$work xMax]) / $dbu}] [expr {$hub_bottom + 30.0}]] \
    -max_density 55]

# Hold the logic on both sides of the notch's inner corner to 55% too, since every wire between the north of the
# west leg and the east of the south leg turns there
set corner_south [create_blockage -region [list [expr {$notch_x - 20.0}] [expr {$notch_y - 16.0}] [expr {$notch_x + 20.0}] $notch_y] \
    -max_density 55]
set corner_west [create_blockage -region [list [expr {$notch_x - 20.0}] $notch_y $notch_x [expr {$notch_y + 16.0}]] \
    -max_density 55]

# Keep cells out of the 5 um along the notch's edges near the corner. Cells pulled towards the other leg settled
# against those edges, and all the wires between them then crossed the bend within 4 um of the corner.
set edge_south [create_blockage -region [list $notch_x [expr {$notch_y - 5.0}] [expr {$notch_x + 30.0}] $notch_y] \
    -max_density 10]
set edge_west [create_blockage -region [list [expr {$notch_x - 5.0}] $notch_y $notch_x [expr {$notch_y + 30.0}]] \
    -max_density 10]

# Swell cells where the global routes crowd, which the first global route found at the mouths of the south channels
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -incremental -density 0.65

# Drop the density limit before legalization, which would take it as a hard blockage over the taps
foreach blockage [list $hub $corner_south $corner_west $edge_south $edge_west] {
    odb::dbBlockage_destroy $blockage
}

# Place the spare clusters for metal-only ECOs, before legalization and the clock tree
source flow/spares.tcl
place_spares flow/spares.tsv $spare_pitch $notch_x $notch_y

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
