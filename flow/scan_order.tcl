# Scan chain order of the routed layout

source flow/common.tcl

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [setting THREADS 4]
set order_file [setting CHAIN_ORDER $build_dir/scan_order.tsv]
set summary_file [setting CHAIN_SUMMARY $build_dir/scan_order_summary.tsv]
set chain_count [setting CHAIN_COUNT 16]
source [setting SIZE $build_dir/size.tcl]
read_db [setting DATABASE $build_dir/final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that a shift passes unchanged or inverted
proc pass_inversion {master} {
    if {[regexp {^(BUF|HB)} $master]} { return 0 }
    if {[regexp {^(INV|CKINV)} $master]} { return 1 }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Tell whether a net is high in scan mode, by following it back to the TAP's scan-mode register
set scan_mode_nets {}
proc high_in_scan_mode {net} {
    set key [$net getId]
    if {[dict exists $::scan_mode_nets $key]} { return [dict get $::scan_mode_nets $key] }
    set high 0
    set inversions 0
    set start $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            if {[string match {u_tap.scan_mode*} [$inst getName]]} {
                set inverted [expr {[[$driver getMTerm] getName] eq "QN"}]
                set high [expr {($inversions + $inverted) % 2 == 0}]
            }
            break
        }
        set step [pass_inversion $master]
        if {$step eq ""} break
        incr inversions $step
        set net [[$inst findITerm A] getNet]
    }
    dict set ::scan_mode_nets [$start getId] $high
    return $high
}

# Gates that pass the other input while scan mode is high, such as the one in front of each scan output
proc scan_mode_gate {inst pin} {
    if {![string match AND* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $pin} continue
        if {[$iterm getNet] eq "NULL" || ![high_in_scan_mode [$iterm getNet]]} { return 0 }
    }
    return 1
}

# Find what a net shifts into: scan inputs of flip-flops, data inputs of lockup latches and output ports, through
# buffers, inverters, delay cells and scan-mode gates. Each entry is kind, object, inversions and the gates passed.
proc next_elements {net inversions} {
    set found {}
    set queue [list [list $net $inversions {}]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions gates
        if {[dict exists $seen [$net getId]]} {
            error "scan order: net [$net getName] is reached twice, the buffers form a loop"
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions $gates]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} { lappend found [list flop $inst $inversions $gates] }
                continue
            }
            if {[string match DLLx1* $master] && [string match scan_lockup_* [$inst getName]]} {
                if {$pin eq "D"} { lappend found [list lockup $inst $inversions $gates] }
                continue
            }
            set step [pass_inversion $master]
            set passed $gates
            if {$step eq ""} {
                if {![scan_mode_gate $inst $pin]} continue
                set step 0
                lappend passed [$inst getName]
            }
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inversions + $step}] $passed]
            }
        }
    }
    return $found
}

# Follow a clock pin back through buffers, inverters and clock gates to its port. Returns the port, the leg branch
# passed, the inversions and the clock gate nearest the pin.
set clock_sources {}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "scan order: [$inst getName] has no clock" }
    set key [$net getId]
    if {[dict exists $::clock_sources $key]} { return [dict get $::clock_sources $key] }
    set branch ""
    set gate NULL
    set inversions 0
    set port ""
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan order: clock net [$net getName] of [$inst getName] has no driver" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[regexp {^clk_branch_(west|south)$} [$source getName] -> leg]} { set branch $leg }
        if {[string match ICG* $master]} {
            if {$gate eq "NULL"} { set gate $source }
            set net [[$source findITerm CLK] getNet]
        } elseif {[set step [pass_inversion $master]] ne ""} {
            incr inversions $step
            set net [[$source findITerm A] getNet]
        } else {
            error "scan order: the clock of [$inst getName] comes from [$source getName] ($master)"
        }
        if {$net eq "NULL"} { error "scan order: the clock of [$inst getName] stops at [$source getName]" }
    }
    if {$port ni {clk reg_clk tck}} {
        error "scan order: the clock of [$inst getName] comes from '$port', not from clk, reg_clk or tck"
    }
    set result [list $port $branch $inversions $gate]
    dict set ::clock_sources $key $result
    return $result
}

# Take the leg from the clock branch, or for a clock without leg branches from the place of the clock gate or cell
set legs_by_place 0
proc leg_of {inst branch gate} {
    if {$branch ne ""} { return $branch }
    incr ::legs_by_place
    set box [expr {$gate ne "NULL" ? [$gate getBBox] : [$inst getBBox]}]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu < $::notch_x ? "west" : "south"}
}

# Trace every chain from its scan input
set rows {}
set summary {}
set visited {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input "scan_in\[$chain\]"
    set bterm [$block findBTerm $input]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan order: no connected port $input" }
    set net [$bterm getNet]
    set inversions 0
    set position 0
    set flops 0
    set lockups {}
    while 1 {
        set found [next_elements $net $inversions]
        set scan {}
        set ports {}
        foreach entry $found {
            lassign $entry kind object
            if {$kind ne "port"} {
                lappend scan $entry
            } elseif {[string match {scan_out\[*\]} $object]} {
                lappend scan $entry
            } else {
                lappend ports $object
            }
        }
        set from [expr {$position ? [[lindex $rows end 2] getName] : $input}]
        if {[llength $scan] == 0} {
            if {[llength $ports]} { error "scan order: chain $chain ends on port [join $ports {, }] after $from" }
            error "scan order: chain $chain stops after $from, whose output reaches no scan element"
        }
        if {[llength $scan] > 1} {
            set names [lmap entry $scan {expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [[lindex $entry 1] getName]}}]
            error "scan order: chain $chain forks after $from into [join $names {, }]"
        }
        lassign [lindex $scan 0] kind object inversions gates

        # End on the scan output of this chain
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { error "scan order: chain $chain ends on $object" }
            if {$flops == 0} { error "scan order: chain $chain reaches $object with no flip-flop" }
            lappend summary [list $chain $input $object $flops $lockups $inversions [join $gates ,]]
            puts "scan order: chain $chain from $input to $object, $flops flip-flops, [llength $lockups] lockup\
                latches, $inversions inversions"
            break
        }

        # Record the element with its clock, then go on from its output
        set name [$object getName]
        if {[dict exists $visited $name]} { error "scan order: chain $chain comes back to $name, a loop" }
        dict set visited $name $chain
        lassign [clock_source $object] clock branch clock_inversions gate
        if {$clock_inversions % 2} { error "scan order: $name takes the inverted edge of $clock" }
        lappend rows [list $chain $position $object [[$object getMaster] getName] $clock \
            [leg_of $object $branch $gate] $inversions]
        if {$kind eq "flop"} {
            incr flops
            set output [$object findITerm QN]
            if {$output eq "NULL"} {
                set output [$object findITerm Q]
            } else {
                incr inversions
            }
        } else {
            lappend lockups "$name ($position)"
            set output [$object findITerm Q]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "scan order: $name has no connected output" }
        set net [$output getNet]
        incr position
    }
}

# Stop if any scan flip-flop is left off the chains
set missed {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} { lappend missed [$inst getName] }
}
if {[llength $missed]} {
    error "scan order: [llength $missed] of $scan_flops scan flip-flops on no chain, such as [lrange $missed 0 2]"
}
puts "scan order: all $scan_flops scan flip-flops on $chain_count chains, legs of $legs_by_place elements by place"

# Write the order and the summary
file mkdir [file dirname $order_file] [file dirname $summary_file]
set file [open $order_file w]
puts $file [join {chain position instance cell clock leg inversions} \t]
foreach row $rows {
    puts $file [join [lreplace $row 2 2 [[lindex $row 2] getName]] \t]
}
close $file
set file [open $summary_file w]
puts $file [join {chain scan_in scan_out flops lockups inversions output_gates} \t]
foreach row $summary {
    lassign $row chain input output flops lockups inversions gates
    puts $file [join [list $chain $input $output $flops [expr {[llength $lockups] ? [join $lockups ,] : "none"}] \
        $inversions [expr {$gates eq "" ? "none" : $gates}]] \t]
}
close $file
puts "scan order: $order_file, $summary_file"
