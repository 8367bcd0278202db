# Hand-off views read back as chip integration reads them

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The timer has no set_thread_count command of its own, and the shared settings call it
if {![llength [info commands set_thread_count]]} {
    proc set_thread_count {count} {
        sta::set_thread_count $count
    }
}
source flow/common.tcl
set_thread_count [setting THREADS 2]

set session [setting SESSION top]
set corner [setting CORNER SS]
set modes [setting MODES {func shift capture mbist}]
set view_dir [setting HANDOFF_DIR build/handoff]
set out_dir [setting OUT_DIR build/readback]
set tool [expr {[llength [info commands read_lef]] ? "router" : "timer"}]
if {$session ni {top block} || $corner ni {SS FF}} {
    error "SESSION is $session and CORNER is $corner, but only top or block at SS or FF can be read back"
}
file mkdir $out_dir
puts "readback: session $session corner $corner tool $tool modes $modes"

# Mark each step, so that the log's messages can be told apart by step
proc step {name} {
    puts "readback: step $name"
}

# Log a query that finds nothing while constraints are read
proc query_empty {command code result op} {
    if {$code == 0 && ![llength $result]} {
        puts "readback: query matches nothing: $command"
    }
}

# Log a file that the constraints open or source
proc file_used {command op} {
    set path [lindex $command 1]
    if {[file normalize $path] ne [file normalize $::sdc_file]} {
        puts "readback: constraints use file $path"
    }
}

# Note the ports that a constraint names, under its kind
proc note_ports {kind command op} {
    set reference {}
    set words [lrange $command 1 end]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        foreach pin [lindex $words [expr {$at + 1}]] {
            lappend reference [get_full_name [get_cells -of_objects $pin]]
        }
    }
    foreach word $words {
        if {[catch {llength $word}]} continue
        foreach item $word {
            if {[string match *_p_Port $item]} {
                dict set ::port_kinds [get_full_name $item] $kind 1
                if {$kind eq "delay"} {
                    dict lappend ::port_references [get_full_name $item] {*}[expr {[llength $reference] ? $reference : {-}}]
                }
            }
        }
    }
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set port_commands {
    set_input_delay delay set_output_delay delay
    set_false_path exception set_max_delay exception set_min_delay exception set_multicycle_path exception
}

# Read one mode's constraints, with every query, file and port watched
proc read_constraints {file} {
    set ::sdc_file $file
    set ::port_kinds {}
    set ::port_references {}
    foreach command $::queries {
        trace add execution $command leave query_empty
    }
    foreach {command kind} $::port_commands {
        trace add execution $command enter [list note_ports $kind]
    }
    foreach command {source open} {
        trace add execution $command enter file_used
    }
    set failed [catch {read_sdc $file} message]
    foreach command {source open} {
        trace remove execution $command enter file_used
    }
    foreach {command kind} $::port_commands {
        trace remove execution $command enter [list note_ports $kind]
    }
    foreach command $::queries {
        trace remove execution $command leave query_empty
    }
    if {$failed} {
        puts "readback: constraints failed: $message"
    }
}

# Write the port-level part of a mode's constraints for the top. Budgets lose their reference pin inside the
# block, and every command that names an object inside the block is left out.
proc port_constraints {source target} {
    set in [open $source]
    set out [open $target w]
    set command ""
    set kept 0
    set dropped 0
    while {[gets $in line] >= 0} {
        append command $line "\n"
        if {![info complete $command] || [string index $line end] eq "\\"} {
            continue
        }
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} {
            continue
        }
        regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text
        if {[string match "current_design*" $text] || [regexp {\[(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins)\s} $text]} {
            incr dropped
            continue
        }
        puts $out $text
        incr kept
    }
    close $in
    close $out
    puts "readback: port constraints $target kept $kept dropped $dropped"
}

# Log how each port is held: clock source, constant, external delay or exception
proc report_ports {} {
    set constrained 0
    set unconstrained 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set kinds {}
        if {[sta::is_clock_src $pin]} {
            lappend kinds clock
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend kinds constant
        }
        if {[dict exists $::port_kinds $name]} {
            lappend kinds {*}[dict keys [dict get $::port_kinds $name]]
        }
        if {[llength $kinds]} {
            incr constrained
        } else {
            set kinds none
            incr unconstrained
        }
        puts "readback: port $name [get_property $port direction] [join $kinds ,]"
    }
    puts "readback: ports constrained $constrained unconstrained $unconstrained"
}

# Log the inputs that drive nothing, which check_setup may list as endpoints
proc report_unloaded_inputs {} {
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} continue
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net] && ![llength [get_pins -quiet -of_objects $net]]} {
            puts "readback: unloaded input [get_full_name $port]"
        }
    }
}

# Log the ports that no timed path starts or ends at: every port but the clocks and the constants must have a finite
# setup slack
proc report_port_slacks {} {
    set timed 0
    set untimed 0
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
        set slack [get_property $port slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr timed
        } else {
            puts "readback: untimed port [get_full_name $port] [get_property $port direction]"
            incr untimed
        }
    }
    puts "readback: ports timed $timed untimed $untimed"
}

# Run check_setup and log the worst slacks of the mode
proc report_timing_checks {mode} {
    set clean [check_setup -verbose]
    puts "readback: check_setup $mode [expr {$clean ? "clean" : "gaps"}]"
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "readback: slack $mode setup [format %.2f $setup] hold [format %.2f $hold]"
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
}

# Log the ports of the block's Liberty cell, bus by bus. A reader may give a bus as one port with members or as
# its bits alone, so the bits are gathered by name.
proc liberty_ports {cell} {
    set bits {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        set direction [get_property $port direction]
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [[$members next] name] $direction
            }
            $members finish
        } else {
            lappend bits [$port name] $direction
        }
    }
    $ports finish

    set found {}
    foreach {name direction} $bits {
        set index ""
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        if {![dict exists $found $name]} {
            dict set found $name [dict create direction $direction indices {}]
        }
        if {$index ne ""} {
            dict set found $name indices [concat [dict get $found $name indices] $index]
        }
    }
    dict for {name port} $found {
        set width [expr {max(1, [llength [dict get $port indices]])}]
        puts "readback: liberty port $name [dict get $port direction] $width"
    }
    return $found
}

# Write a top that holds one instance of the block, each pin on a top port of its own name and width
proc write_top {ports file} {
    set declarations {}
    set connections {}
    dict for {name port} $ports {
        set range ""
        set indices [dict get $port indices]
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        lappend declarations "  [dict get $port direction] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set out [open $file w]
    puts $out "module chip_top ([join [dict keys $ports] {, }]);"
    puts $out [join $declarations "\n"]
    puts $out ""
    puts $out "  dottyback u_dottyback (\n[join $connections ",\n"]\n  );"
    puts $out "endmodule"
    close $out
    puts "readback: top netlist $file, [dict size $ports] ports"
}

# Log the model's pins that no arc of the model touches
proc report_model_pins {} {
    foreach pin [get_pins u_dottyback/*] {
        set arcs 0
        foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
            if {[string match u_dottyback/* [get_full_name [get_property $edge from_pin]]]
                && [string match u_dottyback/* [get_full_name [get_property $edge to_pin]]]} {
                incr arcs
            }
        }
        if {!$arcs} {
            puts "readback: model pin without arcs [get_full_name $pin]"
        }
    }
}

set tag ${tool}_${session}_$corner

# Read the kit's libraries of the corner
step kit_libraries
if {$tool eq "router"} {
    foreach file $lef_files {
        read_lef $file
    }
}
foreach file [corner_libraries $corner] {
    read_liberty $file
}

if {$session eq "top"} {
    # Read the abstract and the timing model
    if {$tool eq "router"} {
        step view_lef
        read_lef $view_dir/dottyback.lef
        set master [[ord::get_db] findMaster dottyback]
        if {$master eq "NULL"} {
            puts "readback: abstract has no macro dottyback"
        } else {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                puts "readback: lef pin [$mterm getName] [string tolower [$mterm getIoType]]"
            }
        }
    }
    step view_liberty
    read_liberty $view_dir/dottyback_$corner.lib
    set cell [get_lib_cells -quiet dottyback_$corner/dottyback]
    if {![llength $cell]} {
        error "the timing model has no cell dottyback_$corner/dottyback"
    }
    set ports [liberty_ports $cell]

    # Write and link the top
    step top_netlist
    set top_file $out_dir/chip_top_$tag.v
    write_top $ports $top_file
    read_verilog $top_file
    link_design chip_top
    report_model_pins

    # Time each mode through the model. Reading the top again clears the constraints of the mode before.
    foreach mode $modes {
        if {$mode ne [lindex $modes 0]} {
            step relink
            read_verilog $top_file
            link_design chip_top
        }
        step sdc_$mode
        set port_file $out_dir/ports_${tag}_$mode.sdc
        port_constraints $view_dir/dottyback_$mode.sdc $port_file
        read_constraints $port_file
        report_ports
        step timing_$mode
        report_timing_checks $mode
    }
} else {
    # Read the netlist and its parasitics
    set mode [lindex $modes 0]
    step view_netlist
    read_verilog $view_dir/dottyback.v
    link_design dottyback
    foreach port [get_ports *] {
        puts "readback: netlist port [get_full_name $port] [get_property $port direction]"
    }
    set parasitics [setting PARASITICS ""]
    if {$parasitics ne ""} {
        step view_spef
        read_spef $parasitics
    }

    # Read and check one mode
    step sdc_$mode
    read_constraints $view_dir/dottyback_$mode.sdc
    report_ports
    report_unloaded_inputs
    step timing_$mode
    report_timing_checks $mode
    report_port_slacks
}

puts "readback: done"
