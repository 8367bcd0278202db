# Spare cell clusters

# Read the mix: type, cell and count of each spare
proc read_spare_mix {path} {
    set mix {}
    set file [open $path]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line "\t"] type cell count
        if {![string is integer -strict $count] || [[ord::get_db] findMaster $cell] eq "NULL"} {
            error "spares: can't read the mix line '$line'"
        }
        lappend mix [list $type $cell $count]
    }
    close $file
    return $mix
}

# Free stretches of the rows, in database units, outside the macros' halos and the placement blockages
proc free_row_spans {block margin} {
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spaces [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} {
                continue
            }
            set cut {}
            foreach space $spaces {
                lassign $space x0 x1
                if {$ox1 <= $x0 || $ox0 >= $x1} {
                    lappend cut $space
                    continue
                }
                if {$ox0 > $x0} {
                    lappend cut [list $x0 $ox0]
                }
                if {$ox1 < $x1} {
                    lappend cut [list $ox1 $x1]
                }
            }
            set spaces $cut
        }
        foreach space $spaces {
            lappend spans [list {*}$space [$box yMin] [$row getSite]]
        }
    }
    return $spans
}

# Place one cluster of spares on a grid point, in the nearest free row stretch that holds it whole, and tie its
# inputs low through its own tie cell. The gates are held against repair; the flip-flop stays free for the clock tree
# builder and is clocked from the clock port's net, so that the tree reaches it.
proc place_spare_cluster {block name mix spans x y clock_net} {
    set db [ord::get_db]
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    set cells [list [list tielo $tie_master]]
    foreach entry $mix {
        lassign $entry type cell count
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${type}_$index [$db findMaster $cell]]
        }
    }
    set width 0
    foreach cell $cells {
        incr width [[lindex $cell 1] getWidth]
    }

    # Find the nearest stretch, by Manhattan distance from the grid point to the cluster's middle
    set best {}
    foreach span $spans {
        lassign $span x0 x1 row_y site
        if {$x1 - $x0 < $width} {
            continue
        }
        set step [$site getWidth]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + (($left - $x0) / $step) * $step}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left $row_y]
        }
    }
    if {$best eq ""} {
        error "spares: no free row holds cluster $name"
    }
    lassign $best distance left row_y

    set tie_net [odb::dbNet_create $block ${name}_tie]
    set at $left
    foreach cell $cells {
        lassign $cell suffix master
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setLocation $at $row_y
        $inst setPlacementStatus PLACED
        incr at [$master getWidth]
        foreach mterm [$master getMTerms] {
            set sig [$mterm getSigType]
            if {$sig eq "POWER" || $sig eq "GROUND"} {
                continue
            }
            set iterm [$inst findITerm [$mterm getName]]
            if {$suffix eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        if {![string match DFF* [$master getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
    return [expr {$distance / double([$block getDbUnitsPerMicron])}]
}

# Put clusters on a checkerboard grid over the L from the die's corner: points PITCH apart in both directions, every
# other one kept, so that every place lies within PITCH (Manhattan) of a point. Points beyond the die come to its edge,
# and those deep in the notch are left out.
proc place_spares {mix_path pitch notch_x notch_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mix [read_spare_mix $mix_path]
    set spans [free_row_spans $block [expr {round(1.0 * $dbu)}]]
    set clock_net [[$block findBTerm clk] getNet]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]

    set count 0
    set worst 0.0
    for {set row 0} {$row * $pitch < $height + $pitch} {incr row} {
        for {set column 0} {$column * $pitch < $width + $pitch} {incr column} {
            if {($row + $column) % 2} {
                continue
            }
            set x [expr {min($column * $pitch, $width)}]
            set y [expr {min($row * $pitch, $height)}]
            if {$x > $notch_x + $pitch / 2.0 && $y > $notch_y + $pitch / 2.0} {
                continue
            }
            set name [format spare_c%02d $count]
            set moved [place_spare_cluster $block $name $mix $spans [expr {round($x * $dbu)}] \
                [expr {round($y * $dbu)}] $clock_net]
            puts [format "spares: %s at %.1f %.1f, %.1f um from its grid point" $name $x $y $moved]
            set worst [expr {max($worst, $moved)}]
            incr count
        }
    }
    puts [format "spares: %d clusters of %d cells, at most %.1f um from their grid points" $count \
        [expr {1 + [tcl::mathop::+ {*}[lmap entry $mix {lindex $entry 2}]]}] $worst]
}
