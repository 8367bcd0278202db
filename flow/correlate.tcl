# Slack of listed endpoints in one mode and corner

set corner $::env(CORNER)
set mode $::env(MODE)
set check $::env(CHECK)
source flow/common.tcl

# Pin the thread count, so that repeated runs give the same slacks
set_thread_count 1

read_db $::env(DATABASE)
foreach file [corner_libraries $corner] {
    read_liberty $file
}

# Read the parasitics ahead of the constraints, as sign-off does. The port budgets take the register nearest the
# mean clock arrival as their reference, and that register is chosen while the constraints are read.
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_parasitic_annotation

# Find an endpoint by the name that sign-off prints: a port, or a pin of a flat instance whose name holds brackets,
# which the database keeps escaped
proc find_endpoint {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        return $pin
    }
    set block [ord::get_db_block]
    if {[regexp {^(.*[^\\])/([^/]+)$} $name -> instance terminal]} {
        foreach form [list $instance [string map {[ \\[ ] \\]} $instance]] {
            set inst [$block findInst $form]
            if {$inst ne "NULL" && [set iterm [$inst findITerm $terminal]] ne "NULL"} {
                return [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [sta::db_to_sta_pin $bterm]
    }
    return ""
}

# Write the worst path of each path group at each endpoint
set side [expr {$check eq "setup" ? "max" : "min"}]
set listing [open $::env(ENDPOINTS)]
set names [lsearch -all -inline -not -exact [split [read $listing] \n] ""]
close $listing
set table [open $::env(SLACKS).new w]
puts $table [join {kind endpoint role slack_ps startpoint} \t]
set missing 0
foreach name $names {
    set pin [find_endpoint $name]
    if {$pin eq ""} {
        puts $table "missing\t$name"
        incr missing
        continue
    }
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts $table "unchecked\t$name"
        continue
    }
    foreach end $ends {
        set slack [format %.3f [sta::time_sta_ui [$end slack]]]
        set start [get_full_name [get_property $end startpoint]]
        puts $table [join [list slack $name [$end check_role] $slack $start] \t]
    }
}
close $table
file rename -force $::env(SLACKS).new $::env(SLACKS)
puts "correlate: [llength $names] endpoints in $mode at $corner, $missing not found"
puts "correlate: done"
