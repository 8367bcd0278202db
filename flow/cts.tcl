# Clock trees and timing repair

set two_corners 1
source flow/common.tcl
load_stage place
source $build_dir/size.tcl
read_constraints

# Estimate clock wires on M5, where the trees run
set_wire_rc -clock -layer M5

# Take the macros off clk while the register tree is built
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set term [$inst findITerm clk]
    lappend macro_clocks [list $inst [$term getNet]]
    $term disconnect
}

# Build the trees
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels

# Hang each macro on the nearest leaf buffer of the register tree
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        # Leaves of the ungated clk tree only, never those behind a clock gate
        if {![regexp {^clkbuf_leaf_[0-9]+_clk$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK" && [[[$sink getInst] getMaster] isSequential]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}
set leaves [leaf_buffers]
foreach pair $macro_clocks {
    lassign $pair macro root
    lassign [[$macro findITerm clk] getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$macro findITerm clk] connect [[$best findITerm Y] getNet]
    puts "clock: [$macro getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"

    # Drive the macro from a buffer beside the leaf, so that the wire out to the macro slows no register's clock
    lassign [$best getLocation] lx ly
    set pin "[$macro getName]/clk"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins [get_pins $pin] -location [list [expr {$lx / 1000.0}] \
        [expr {$ly / 1000.0}]] -buffer_name macro_clock -net_name macro_clock
}
detailed_placement

# Report setup and hold of a step
proc report_step {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "timing after %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $step $setup $setup_total $hold $hold_total]
    report_checks -path_delay max -group_path_count 3 -format end
}

# Time with the built trees, and the port budgets from the mean arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement

# Delay reg_clk at its port until its registers take their edges with those of clk, since paths between the two
# are timed as synchronous; each buffer adds about 20 ps
set clk_mean [mean_clock_arrival clk slow]
set port_net [[[ord::get_db_block] findBTerm reg_clk] getNet]
set delay_buffers 0
while {1} {
    set gap [expr {$clk_mean - [mean_clock_arrival reg_clk slow]}]
    puts [format "clock: reg_clk %.1f ps ahead of clk with %d delay buffers" $gap $delay_buffers]
    if {$gap < 15 || $delay_buffers >= 20} {
        break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] -buffer_name reg_clk_delay -net_name reg_clk_delay
    incr delay_buffers
    estimate_parasitics -placement
}
detailed_placement
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
report_step "the clock tree"

# Repair setup, then hold with a margin for the fast corner and routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_step "timing repair"
report_checks -path_delay min -group_path_count 3 -format end

global_connect
check_supplies
save_stage cts
write_verilog $build_dir/cts.v
