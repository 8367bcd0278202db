# Checks that stop the flow

# Stop at a query that finds nothing while constraints are read
proc query_found {command code result op} {
    if {$code == 0 && ![llength $result] && "-quiet" ni [lrange $command 1 end]} {
        error "constraint query [lindex $command 0] [lrange $command 1 end] matches nothing"
    }
}

# Stop at unconstrained endpoints, inputs without delays and unclocked registers
proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found gaps in the constraints"
    }
    puts "constraints: check_setup clean"
}

# Stop at a macro outside the die, in the notch, off the grid, turned or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set notch_left [expr {round($::notch_x * $dbu)}]
    set notch_bottom [expr {round($::notch_y * $dbu)}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {![$inst isPlaced]} {
            puts "macro $name: not placed"
            incr faults
            continue
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            puts "macro $name: orientation [$inst getOrient] puts its M4 pins across the tracks"
            incr faults
        }
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            puts "macro $name: outside the die"
            incr faults
        }
        if {$x1 > $notch_left && $y1 > $notch_bottom} {
            puts "macro $name: in the notch"
            incr faults
        }
        if {$x0 % $site_width || $y0 % $row_height} {
            puts "macro $name: origin [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] off the placement grid"
            incr faults
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "macro $name: overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {$faults} {
        error "$faults macro faults"
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# Stop at a supply pin on no net or on the wrong one, and at a grid that does not hold together
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults supply pins unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin on its net, grid connected"
}
