# Hand-off views of the routed layout

source flow/common.tcl

# Read a setting from the environment, or take its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Run beside other jobs on fewer threads than the stages use
set_thread_count [setting THREADS 4]

set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
    error "CORNER is $corner, and the flow has only SS and FF"
}
set mode [setting MODE ""]
set out_dir [setting HANDOFF_DIR build/handoff]
file mkdir $out_dir

# Load the routed layout with one corner's libraries and the extracted wires
read_db [setting DATABASE $build_dir/final.odb]
foreach file [corner_libraries $corner] {
    read_liberty $file
}
set ::clock_tree_built 1

# Read the view's parasitics of the corner, which are sign-off's own extraction. A mode's constraints are written
# with the slow corner's.
if {$mode ne ""} {
    set parasitics [setting PARASITICS $out_dir/dottyback_SS.spef]
} else {
    set parasitics $out_dir/dottyback_$corner.spef
}
read_spef $parasitics
puts "handoff: parasitics $parasitics"

if {$mode ne ""} {
    # Write one mode's constraints flat. The port budgets then name the register that stands at the mean clock
    # arrival of this layout, and the procedures and the shared helper that the mode's file sources are resolved.
    read_sdc constraints/$mode.sdc
    write_sdc $out_dir/dottyback_$mode.sdc
    puts "handoff: $out_dir/dottyback_$mode.sdc from constraints/$mode.sdc at $corner"
} else {
    # Write the timing model of the corner from the functional mode
    read_sdc constraints/handoff.sdc
    write_timing_model -library_name dottyback_$corner -cell_name dottyback $out_dir/dottyback_$corner.lib
    puts "handoff: $out_dir/dottyback_$corner.lib"

    # Write the abstract once, from the slow session, since it is the same at every corner. The notch's obstructions
    # only kept this block's router out, so they are dropped first and the abstract leaves the notch open to the top.
    if {$corner eq "SS"} {
        source [setting SIZE $build_dir/size.tcl]
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set dropped 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] >= round($notch_x * $dbu) && [$box yMin] >= round($notch_y * $dbu)} {
                odb::dbObstruction_destroy $obstruction
                incr dropped
            }
        }
        write_abstract_lef $out_dir/dottyback.lef
        puts "handoff: $out_dir/dottyback.lef, $dropped notch obstructions left out"
    }
}
