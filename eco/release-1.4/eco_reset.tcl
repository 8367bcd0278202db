# Reset ECO on the routed layout

set two_corners 1
source flow/common.tcl

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set eco_dir [setting ECO_DIR build/eco]
set reset_list [setting RESET_LIST $eco_dir/reset_flops.tsv]

# Load the released layout with its own extraction
read_db $build_dir/final.odb
read_libraries
set_opt_config -area_per_period 10
source $build_dir/size.tcl
# Route the ECO's nets on M2 to M4, which the release's wires cover almost wholly already, so that its abstract's
# obstructions on M5 to M7 stay as they are
set_routing_layers -signal M2-M4 -clock M4-M7
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Report setup and hold of a step
proc report_step {step} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    puts [format "timing %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $step $setup $setup_total $hold $hold_total]
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
}
report_step "before the ECO"
global_route -start_incremental

# Note each cell's master and place and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# Find a cell by its register name, and one of its pins
proc register_cell {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] cells, not one"
    }
    return $found
}
proc cell_pin {cell port} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $port"]
    if {[llength $pin] != 1} {
        error "eco: [get_full_name $cell] has no pin $port"
    }
    return $pin
}

# Place a new cell on a cell of the release; legalization moves it to the nearest free sites
proc place_beside {name cell} {
    set inst [$::block findInst $name]
    set near [$::block findInst [get_full_name $cell]]
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
}

# Read the nets that carry the logic reset (low) or its complement (high), and take the one nearest a cell
set reset_nets [dict create low {} high {}]
set nets_file [open [setting RESET_NETS $eco_dir/reset_nets.tsv]]
foreach line [split [read $nets_file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lassign [split $line \t] net polarity
        dict lappend reset_nets $polarity $net
    }
}
close $nets_file
proc nearest_reset {polarity cell} {
    lassign [[$::block findInst [get_full_name $cell]] getLocation] x y
    set best ""
    foreach name [dict get $::reset_nets $polarity] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "eco: reset net $name is not in the layout"
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no net carries the logic reset active $polarity"
    }
    puts [format "eco: [get_full_name $cell] takes the logic reset active %s from %s, %.2f um away" $polarity $best \
        [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
    return $best
}

# Gate each listed register's data with the reset: an AND for a reset value of 0, an OR for 1
proc gate_pin {pin kind reset name near} {
    set net [get_full_name [get_nets -of_objects $pin]]
    make_instance $name ${kind}2x2_ASAP7_75t_R
    make_net ${name}_y
    disconnect_pin $net $pin
    connect_pin ${name}_y $pin
    connect_pin $net $name/A
    connect_pin $reset $name/B
    connect_pin ${name}_y $name/Y
    place_beside $name $near
}
set gated_clocks [dict create]
set count 0
set list_file [open $reset_list]
foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] register value clock_gate
    set flop [register_cell $register]
    set name eco_reset_[regsub -all {[^A-Za-z0-9]+} [regsub {\$_.*} $register ""] _]
    if {$value eq "0"} {
        gate_pin [cell_pin $flop D] AND [nearest_reset low $flop] $name $flop
    } elseif {$value eq "1"} {
        gate_pin [cell_pin $flop D] OR [nearest_reset high $flop] $name $flop
    } else {
        error "eco: $register has reset value '$value'"
    }
    incr count

    # Open the register's clock gate during reset, since a gated register can't take a synchronous reset
    if {$clock_gate ne "" && ![dict exists $gated_clocks $clock_gate]} {
        set gate [register_cell $clock_gate]
        gate_pin [cell_pin $gate ENA] OR [nearest_reset high $gate] eco_reset_enable_[regsub -all {[^A-Za-z0-9]+} $clock_gate _] $gate
        dict set gated_clocks $clock_gate 1
    }
}
close $list_file
if {$count == 0} {
    error "eco: no register in $reset_list"
}
puts "eco: reset gates on $count registers and [dict size $gated_clocks] clock gate enables"

# Hold every cell and net of the release, so that repair works only on what the ECO adds
set_dont_touch [get_cells [dict keys $cells]]
set_dont_touch [get_nets [dict keys $pins]]

# Legalize the new cells around the release's, which stay locked in place
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# Buffer the reset nets and repair the timing that the gates cost, on new cells alone, with wires estimated from
# placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 30
repair_timing -hold -hold_margin 12 -allow_setup_violations
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Give each new cell the threshold flavour of the fillers it displaced, so that the implant layers, which the
# abstract's obstructions carry, keep their shapes when the gaps are filled again beside it
set db [ord::get_db]
set fillers [dict create]
dict for {name place} $cells {
    lassign $place master location
    if {[string match FILLER* $master]} {
        lassign $location x y
        dict lappend fillers $y [list $x [expr {$x + [[$db findMaster $master] getWidth]}] [regsub {.*_} $master ""]]
    }
}
set flavoured 0
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set flavours {}
    if {[dict exists $fillers [$box yMin]]} {
        foreach filler [dict get $fillers [$box yMin]] {
            lassign $filler left right flavour
            if {$left < [$box xMax] && $right > [$box xMin] && $flavour ni $flavours} {
                lappend flavours $flavour
            }
        }
    }
    set master [[$inst getMaster] getName]
    if {[llength $flavours] != 1} {
        puts "eco: [$inst getName] ($master) displaced fillers of flavours '$flavours'; its flavour is kept"
        continue
    }
    set wanted [regsub {_[A-Z]+$} $master "_[lindex $flavours 0]"]
    if {$wanted ne $master} {
        $inst swapMaster [$db findMaster $wanted]
        incr flavoured
    }
}
puts "eco: $flavoured new cells took the flavour of the fillers they displaced"

# Count what moved, which must be nothing of the release
set moved 0
set added [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        dict incr added $master
    } elseif {[dict get $cells $name] ne [list $master [$inst getLocation]]} {
        puts "eco: $name moved or changed"
        incr moved
    }
}
puts "eco: cells added [join [lmap {master number} $added {list $master $number}] {, }]"
puts "eco: cells of the release moved or changed $moved"
if {$moved} {
    error "eco: $moved cells of the release moved or changed"
}

# Take the wires off every net whose pins changed, and route those nets again
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/route_drc.rpt -verbose 1

# Fill the rows again, and list the fillers of the release that the new cells displaced
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
set displaced {}
dict for {name place} $cells {
    if {![string match FILLER* [lindex $place 0]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
        lappend displaced $name
    }
}
puts "eco: [llength $displaced] fillers of the release displaced"
set listing [open $eco_dir/displaced_fillers.txt w]
puts $listing [join [lsort $displaced] \n]
close $listing

# Save the layout, its netlist and its parasitics
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
report_step "after the ECO"
puts [format "eco final: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
