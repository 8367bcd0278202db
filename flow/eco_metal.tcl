# Metal-only ECO on the routed layout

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
set edits [setting ECO_EDITS ""]
if {$edits eq "" || ![file exists $edits]} {
    error "eco: name the change's edits in ECO_EDITS"
}
file mkdir $eco_dir

# Load the released layout with its own extraction
read_db $build_dir/final.odb
read_libraries
source $build_dir/size.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# Note each cell's master and place and each net's pins
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins [$net getName] [net_pins $net]
    }
}

# Take the unused spare of a type nearest a place (um), and free the named inputs, or all of them, from the cluster's
# tie cell. A spare is unused while every input is still on its tie net. Spares and tie nets are held against repair,
# so the hold comes off the spare for the change. Inputs that a change leaves on the tie net stay tied low.
proc take_spare {type x y {pins {}}} {
    set dbu [$::block getDbUnitsPerMicron]
    set best ""
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_c\[0-9\]+_${type}_\[0-9\]+\$" [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
                    && ($net eq "NULL" || ![string match spare_c*_tie [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx / double($dbu) - $x) + abs($sy / double($dbu) - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no unused spare of type $type"
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ne "CLK" && ($pins eq {} || $pin in $pins)} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
    }
    puts [format "eco: %s takes %s, %.1f um from %.1f %.1f" $type [$best getName] $best_distance $x $y]
    return [$best getName]
}

# Make the change: the edits connect spares and nets by the router's netlist commands and take_spare
global_route -start_incremental
source $edits

# Hold the base layers: the same cells, masters, places and orientations, fill included
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]
            || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name is new or changed"
        incr changed
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} {
        puts "eco: $name is removed"
        incr removed
    }
}
if {$changed || $removed} {
    error "eco: $changed cells new or changed, $removed removed; a metal-only change keeps every cell"
}

# Stop on a spare input that the change freed and left open
set open 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                puts "eco: [$inst getName]/[[$iterm getMTerm] getName] is open"
                incr open
            }
        }
    }
}
if {$open} {
    error "eco: $open spare inputs open; connect them or leave them on the tie net"
}

# Take the wires off every net whose pins changed, and route those nets again
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
        lappend touched $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/route_drc.rpt -verbose 1

# Save the layout, its netlist and its parasitics
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco final: setup %.1f ps, hold %.1f ps" $setup $hold]

# Fail on a routing violation or a timing miss, which the change's own sign-off then judges in every mode
set report [open $eco_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations || $setup < 0 || $hold < 0} {
    error "eco: $violations routing violations, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
}
