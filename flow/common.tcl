# Settings shared by the stages

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set design dottyback

# Routing obstructions start this far inside the notch. At 0.54 um their edge cut the global router's cells at the
# inner corner in half, where the wires between the legs turn, and those cells overflowed.
set notch_margin 0.90

# Kit views, LVT first
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef

# Liberty of one corner (SS or FF); the macro has only its typical view
proc corner_libraries {corner} {
    set files {}
    foreach vt {L R SL} {
        foreach part {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                      SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
        }
    }
    lappend files $::platform/lib/NLDM/fakeram_256x64.lib
    return $files
}

# Cells that synthesis bars too
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Read the libraries, barring the cells that synthesis bars too. A stage that sets two_corners times setup at the
# slow corner and hold at both, so that hold repair sees the fast one.
proc read_libraries {} {
    if {[info exists ::two_corners] && $::two_corners} {
        define_corners slow fast
        foreach file [corner_libraries SS] {
            read_liberty -corner slow $file
        }
        foreach file [corner_libraries FF] {
            read_liberty -corner fast $file
        }
    } else {
        foreach file [corner_libraries SS] {
            read_liberty $file
        }
    }
    set_dont_use $::dont_use_cells
}

# Load the database that a stage saved
proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_libraries

    # Let timing repair spend area on slack. The L has room to spare, and at the default price the repair on the
    # global routes stopped 30 ps short on a counter path with most of the free area unused (RSZ-9933).
    set_opt_config -area_per_period 10
}

# Save a stage as database and DEF
proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

source flow/checks.tcl

# Read the constraints, stopping at a query that finds nothing, and the wire values
proc read_constraints {{sdc constraints/layout.sdc}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        trace add execution $command leave query_found
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $queries {
        trace remove execution $command leave query_found
    }
    if {$failed} {
        error $message
    }
    source $::platform/setRC.tcl

    # M8 and M9 have no values in the platform, and power analysis stops without them.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Report setup slack and the worst paths of a step
proc report_timing_summary {step} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts "timing after $step placement: worst slack [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

# Nets of a clock tree that reach register or macro clock pins, found through its buffers, inverters and clock gates
proc clock_leaf_nets {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                dict set leaves [$net getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    dict keys $leaves
}

# Timing pins of the register clock pins, or of the macro clock pins, on some nets
proc clock_sink_pins {nets macros} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $nets] -filter "direction == input"] {
        set instance [$pin instance]
        if {![get_property $pin is_register_clock] || [string match ICG* [[$instance cell] name]]} {
            continue
        }
        set master [[ord::get_db] findMaster [[$instance cell] name]]
        if {$master ne "NULL" && [$master isBlock] == $macros} {
            lappend pins $pin
        }
    }
    return $pins
}
