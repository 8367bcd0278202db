# Layout pictures

source flow/common.tcl
set stage $::env(STAGE)
set image $::env(IMAGE)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "cells"}]

# Read the kit's views and the stage's DEF
foreach file $lef_files {
    read_lef $file
}
read_def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$stage.def"}]
set block [ord::get_db_block]

# Every net of a clock tree below a net, clock gates included
proc tree_nets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

if {$view eq "cells"} {
    # Draw cells, macros and pins without the power grid
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
} else {
    # Draw the macros, the top straps and the two legs of the clk tree, and leave the signal wires out. The trunk
    # from the port to the legs' main buffers is drawn in its own colour.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Nets/Signal" visible false
    if {$view eq "overview"} {
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
            gui::set_display_controls "Layers/$layer" visible false
        }
    } else {
        # Show the rows, the cells and the rails in the detail, which is drawn fine enough to tell them apart
        foreach layer {M2 M3 M4 M5 M6 M7 M8} {
            gui::set_display_controls "Layers/$layer" visible false
        }
        gui::set_display_controls "Rows/*" visible true
        gui::set_display_controls "Misc/Detailed view" visible true
        gui::set_display_controls "Instances/StdCells/*" visible true
    }
    set legs {}
    foreach leg {west south} {
        set branch [$block findInst clk_branch_$leg]
        if {$branch eq "NULL"} {
            error "picture: no main branch buffer for the $leg leg"
        }
        lappend legs {*}[tree_nets [[$branch findITerm Y] getNet]]
        dict set groups $leg [tree_nets [[$branch findITerm Y] getNet]]
    }
    foreach net [tree_nets [[$block findBTerm clk] getNet]] {
        if {$net ni $legs} {
            gui::highlight_net [$net getName] 4
        }
    }
    foreach net [dict get $groups west] {
        gui::highlight_net [$net getName] 3
    }
    foreach net [dict get $groups south] {
        gui::highlight_net [$net getName] 1
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            gui::highlight_inst [$inst getName] 2
        }
    }
}

# Give the area, since a window that was never drawn has no size
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
}

# Draw at RESOLUTION um a pixel; cells vanish above about 0.3
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.5}]
save_image -area $area -resolution $resolution $image
