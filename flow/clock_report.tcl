# Clock insertion delay and skew per branch and at the port registers

# Read the final layout at one corner, as sign-off times it
set corner $::env(CORNER)
source flow/common.tcl
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $build_dir}]
read_db $layout_dir/final.odb
foreach file [corner_libraries $corner] {
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/final.spef

# Latency of the clock edge that a register's clock pin takes, midway between early and late; a pin that takes the
# falling edge of its clock is measured from that edge
proc clock_arrival {pin} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    foreach line [split $report "\n"] {
        if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock edge early late]} {
            set start [expr {$edge eq "v" ? [get_property [get_clocks $clock] period] / 2.0 : 0.0}]
            return [list $clock [expr {($early + $late) / 2.0 - $start}]]
        }
    }
    return {}
}

# Write one row of a table: name, clock, count, earliest, mean, latest arrival and skew
set rows {}
proc branch_row {name pins} {
    set times {}
    set clocks {}
    foreach pin $pins {
        set found [clock_arrival $pin]
        if {[llength $found]} {
            lappend clocks [lindex $found 0]
            lappend times [lindex $found 1]
        }
    }
    if {![llength $times]} {
        error "clock report: no clock arrival at the registers of $name"
    }
    set clocks [lsort -unique $clocks]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend ::rows [format "%-22s %-14s %6d %8.1f %8.1f %8.1f %7.1f" $name [join $clocks ,] [llength $times] $low $mean \
        $high [expr {$high - $low}]]
}

# Branches of the trees: the two legs of clk and the macros hung on them, reg_clk and tck
set block [ord::get_db_block]
foreach leg {west south} {
    set branch [$block findInst clk_branch_$leg]
    if {$branch eq "NULL"} {
        error "clock report: no main branch buffer for the $leg leg"
    }
    set nets [clock_leaf_nets [[$branch findITerm Y] getNet]]
    branch_row "clk $leg leg" [clock_sink_pins $nets 0]
    branch_row "clk $leg macros" [clock_sink_pins $nets 1]
}
foreach clock {reg_clk tck} {
    branch_row $clock [clock_sink_pins [clock_leaf_nets [[$block findBTerm $clock] getNet]] 0]
}

# Clock pins of the registers at the far end of the timed paths from or to a group of ports
proc port_registers {direction ports} {
    set found {}
    set paths [find_timing_paths -$direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $paths {
        if {$direction eq "from"} {
            set clock_pins [get_pins -of_objects [[$path_end pin] instance] -filter "is_register_clock == 1"]
        } else {
            # The path's pins run back from the port, through the launching register, up its clock tree
            set clock_pins {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} {
                    set clock_pins [list $pin]
                    break
                }
            }
        }
        foreach clock_pin $clock_pins {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $found
}
foreach prefix {chan_ wgt_ cfg_ jtag_} {
    set inputs [get_ports -quiet ${prefix}* -filter "direction == input"]
    set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
    if {[llength $inputs]} {
        branch_row "${prefix}* inputs" [port_registers from $inputs]
    }
    if {[llength $outputs]} {
        branch_row "${prefix}* outputs" [port_registers to $outputs]
    }
}

# Print the table
puts "clock arrival in ps, $::env(MODE) mode, corner $corner, final layout with extracted wires"
puts [format "%-22s %-14s %6s %8s %8s %8s %7s" branch clock pins earliest mean latest skew]
foreach row $rows {
    puts $row
}
