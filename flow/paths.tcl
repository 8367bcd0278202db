# Paths of the final layout in one mode and corner, as listed

set corner $::env(CORNER)
set mode $::env(MODE)
source flow/common.tcl
set_thread_count 4
read_db $::env(LAYOUT_DIR)/final.odb
foreach file [corner_libraries $corner] {
    read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# Report each listed path from its startpoint to its endpoint, each cell on a line of its own
set listing [open $::env(PATHS)]
foreach line [split [read $listing] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line delay start end
    set start [string map {[ \\[ ] \\]} $start]
    set end [string map {[ \\[ ] \\]} $end]
    set from [expr {[string match */* $start] ? [get_pins $start] : [get_ports $start]}]
    set to [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
    report_checks -path_delay $delay -from $from -to $to -format full -digits 4
}
close $listing
puts "paths: done"
