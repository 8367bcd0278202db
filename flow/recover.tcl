# Power recovery on the routed layout

set two_corners 1
source flow/common.tcl
load_stage eco
source $build_dir/size.tcl

# Time on the routed wires at both corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef

# Keep 32 ps of setup slack at the slow corner on every path that a swap touches. Sign-off read the func endpoints
# of release 1.5 up to 0.7 ps below the router's timer on its own extraction (run record of release 1.5, Timer
# correlation), so this holds the target of 31 ps.
set recover_margin 32.0

# Pairs of thresholds that a swap goes between; the cells' pins and shapes are the same in every flavor, so no wire
# changes
set swaps {{SL L} {L R}}

proc setup_worst {} {
    sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc hold_worst {} {
    sta::time_sta_ui [sta::worst_slack_cmd min]
}

# A swap may leave no output over 80% of the cells' 320 ps transition limit at the slow corner, the margin that the
# ECO stage repairs to, because a weaker twin slows the edge on a long wire.
set recover_slew [expr {0.8 * 320.0}]

# Worst output transition of a cell, in ps
proc cell_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Worst setup slack through a cell, from its outputs
proc cell_slack {inst} {
    set worst {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Cells between the ports and their registers. The router's timer and sign-off's take the port budgets from
# different reference registers, so these paths read up to 44 ps apart (Timer correlation), and swaps on them in
# the first recovery took the path from chan_tuser[0] to 28.9 ps at sign-off.
proc port_cells {} {
    set block [ord::get_db_block]
    set cone [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward $net
        } else {
            lappend backward $net
        }
    }
    set seen [dict create]
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            dict set cone [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            dict set cone [$inst getName] 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return $cone
}
set ports [port_cells]
puts "recover: [dict size $ports] cells between the ports and their registers, left as they are"

# Cells that a swap may take: logic and repair cells off the clock network and the port paths, neither held nor spare
proc swap_candidates {from to} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![string match *_ASAP7_75t_$from $name] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
            continue
        }
        if {[string match spare_* [$inst getName]] || [string match {SDF*} $name] || [string match {ICG*} $name]
                || [dict exists $::ports [$inst getName]]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {$clock} {
            continue
        }
        set twin [$db findMaster [regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to"]]
        if {$twin ne "NULL"} {
            lappend candidates [list $inst $twin]
        }
    }
    return $candidates
}

# Give the spares the flavour of the mix again. Timing repair may swap the flip-flops, which the tree builder needs
# free and which have no timed path, to RVT; the pins and shapes are the same, so no wire changes.
set mix [open flow/spares.tsv]
gets $mix
set restored 0
while {[gets $mix line] >= 0} {
    lassign [split $line "\t"] type cell
    set master [[ord::get_db] findMaster $cell]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_c\[0-9\]+_${type}_\[0-9\]+\$" [$inst getName]] && [$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
}
close $mix
puts "recover: $restored spares given the mix's flavour again"

set start_setup [setup_worst]
set start_hold [hold_worst]
puts [format "recover: before, setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
report_power -corner slow

# Swap in passes from the cells with most slack down to the margin. After each pass, cells of the pass that now
# lie on a path under the margin or drive a transition over its bound go back, and a pass that left the worst slack
# more than 1 ps under its start, by the load of the new inputs on the worst paths, is taken back whole.
set floor [expr {min($recover_margin, $start_setup - 1.0)}]
foreach pair $swaps {
    lassign $pair from to
    set swapped 0
    foreach threshold {400 250 160 110 80 65 55} {
        set threshold [expr {max($threshold, $recover_margin + 10.0)}]
        set pass {}
        foreach candidate [swap_candidates $from $to] {
            lassign $candidate inst twin
            set slack [cell_slack $inst]
            if {$slack ne "" && $slack > $threshold} {
                lappend pass [list $inst [$inst getMaster] $twin]
            }
        }
        foreach entry $pass {
            lassign $entry inst old new
            $inst swapMaster $new
        }
        set back 0
        for {set round 0} {$round < 4} {incr round} {
            set undone 0
            foreach entry $pass {
                lassign $entry inst old new
                if {[$inst getMaster] eq $new} {
                    set slack [cell_slack $inst]
                    if {($slack ne "" && $slack < $recover_margin) || [cell_slew $inst] > $recover_slew} {
                        $inst swapMaster $old
                        incr undone
                    }
                }
            }
            incr back $undone
            if {!$undone} {
                break
            }
        }
        if {[setup_worst] < $floor} {
            foreach entry $pass {
                lassign $entry inst old new
                $inst swapMaster $old
            }
            puts [format "recover: %s to %s above %.0f ps, %d cells taken back whole" $from $to $threshold [llength $pass]]
            continue
        }
        incr swapped [expr {[llength $pass] - $back}]
        puts [format "recover: %s to %s above %.0f ps, %d cells, %d back, setup %.1f ps" $from $to $threshold \
            [llength $pass] $back [setup_worst]]
    }
    puts "recover: $swapped cells from $from to $to"
}

set end_setup [setup_worst]
set end_hold [hold_worst]
puts [format "recover: after, setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)" $end_setup $start_setup \
    $end_hold $start_hold]
if {$end_setup < $floor || $end_hold < min(0.0, $start_hold)} {
    error "recover: the swaps left setup or hold under the start"
}
set slew_misses [sta::max_slew_violation_count]
puts "recover: $slew_misses pins over their transition limit"
if {$slew_misses} {
    report_check_types -max_slew -violators
    error "recover: $slew_misses pins over their transition limit"
}
report_power -corner slow
report_checks -path_delay max -group_path_count 3 -format end
save_stage recover
