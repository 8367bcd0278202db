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

# Split clk into one main branch for each leg of the L, each driven by a buffer at the middle of its leg's sinks.
# The sinks move by database edits, since many register names hold brackets that pin queries read as patterns.
set dbu [$block getDbUnitsPerMicron]
set bend_x [expr {round($notch_x * $dbu)}]
set clk_net [[$block findBTerm clk] getNet]

# A scan register keeps the leg that its chain was stitched for, and a clock gate takes that of the registers behind
# it, so that chains change legs only at their lockup latches; other sinks go by place.
set chain_legs [dict create]
set file [open $build_dir/scan_chains.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position name cell clock leg
    dict set chain_legs $name $leg
}
close $file
set leg_sinks [dict create west {} south {}]
set split_gates 0
foreach iterm [$clk_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    set leg [expr {$x < $bend_x ? "west" : "south"}]
    if {[dict exists $chain_legs [$inst getName]]} {
        set leg [dict get $chain_legs [$inst getName]]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set legs [lsort -unique [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
            set name [[$sink getInst] getName]
            expr {[dict exists $chain_legs $name] ? [dict get $chain_legs $name] : [continue]}
        }]]
        if {[llength $legs] == 1} {
            set leg [lindex $legs 0]
        } elseif {[llength $legs] > 1} {
            incr split_gates
        }
    }
    dict lappend leg_sinks $leg [list $iterm $x $y]
}
if {$split_gates} {
    error "$split_gates clock gates drive scan registers stitched for both legs"
}
foreach leg {west south} {
    set sinks [dict get $leg_sinks $leg]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clk_branch_$leg]
    set net [odb::dbNet_create $block clk_$leg]
    $net setSigType CLOCK
    [$branch findITerm A] connect $clk_net
    [$branch findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    $branch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $branch setPlacementStatus PLACED
    puts [format "clock: leg %s, %d sinks on clk_branch_%s at %.1f %.1f" $leg $count $leg \
        [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}
global_connect
detailed_placement

# Build each leg's tree from its branch buffer, taken off the port for the while and clocked there, so that the tree
# builder balances the leg's gated branches against the rest of it but gathers no sink of the other leg
foreach leg {west south} {
    [[$block findInst clk_branch_$leg] findITerm A] disconnect
    create_clock -name clk_$leg -period 1017.2 [get_pins clk_branch_$leg/Y]
}
# Build the trees without SLVT cells. The leaf buffers behind the clock gates, about 2,900 of them, came out as
# BUFx12f in SLVT, whose leakage alone was 1.4 mW of the sustained workload's power at SS.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels

# Join the branch buffers to the port again, and buffer the trunk between them
delete_clock [get_clocks {clk_west clk_south}]
foreach leg {west south} {
    [[$block findInst clk_branch_$leg] findITerm A] connect $clk_net
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -clk_nets [list [$clk_net getName]]
unset_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL}
set_dont_use $::dont_use_cells

# Hang each macro on the nearest leaf buffer of the register tree
proc leaf_buffers {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        # Leaves of the ungated clk tree only, never those behind a clock gate
        if {![regexp {^clkbuf_leaf_[0-9]+_clk_(west|south)$} [$inst getName]]} {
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

# Mean clock arrival at the registers of a leg, at the slow corner
proc leg_arrival {leg} {
    set net [[[[ord::get_db_block] findInst clk_branch_$leg] findITerm Y] getNet]
    set total 0.0
    set count 0
    foreach pin [clock_sink_pins [clock_leaf_nets $net] 0] {
        with_output_to_variable report [list report_arrival -scene slow -digits 6 $pin]
        if {[regexp {\(clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $report -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "no clock arrival found on the $leg leg"
    }
    return [expr {$total / $count}]
}

# Delay the leg that the tree reaches first until both take their edges together, since paths cross between them.
# A buffer adds about 31 ps there, so a gap under half of that is left as it is: at a limit of 12 ps, a gap of
# 12.6 ps sent the loop between the legs until it stopped at 8 buffers, 126 ps later on both.
set leg_delay_buffers 0
while {1} {
    set west [leg_arrival west]
    set south [leg_arrival south]
    puts [format "clock: west leg %.1f ps, south leg %.1f ps, %d delay buffers" $west $south $leg_delay_buffers]
    if {abs($west - $south) < 16 || $leg_delay_buffers >= 8} {
        break
    }
    set early [expr {$west < $south ? "west" : "south"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins clk_branch_$early/A] \
        -buffer_name clk_${early}_delay -net_name clk_${early}_delay
    incr leg_delay_buffers
    estimate_parasitics -placement
}

# Delay reg_clk at its port, a buffer at a time, until its registers take their edges with those of clk, since
# paths between the two are timed as synchronous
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

# Repair setup, then hold with a margin for the fast corner and routing. The setup margin is the target of 39.5 ps
# at sign-off, whose timer read the router's final layout 12 ps better on the reworked sequencer.
repair_timing -setup -setup_margin 40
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
