# Ports on their edges

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_length 0.5

# Pins on the notch edges keep this gap to the notch's obstructions
set notch_gap 0.1

# Find the spans along an edge, in um, that wires or macros take on a layer near that edge
proc taken_spans {layer along from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set ends [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layer in $ends} { lappend boxes [$box getBox] }
                } elseif {[[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [$box getBox]
                }
            }
        }
    }
    if {[[$::tech findLayer $layer] getRoutingLevel] <= 4} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} { lappend boxes [$obstruction getBBox] }
    }
    set spans {}
    foreach box $boxes {
        if {$along eq "y"} {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] across0 across1 along0 along1
        } else {
            lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] across0 across1 along0 along1
        }
        if {$across1 <= round($from * $dbu) || $across0 >= round($to * $dbu)} continue
        lappend spans [expr {double($along0) / $dbu}] [expr {double($along1) / $dbu}]
    }
    return $spans
}

# Find the free tracks of a layer along an edge, as {position layer} pairs
proc free_tracks {layer along across inward start end} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$along eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {$across + $inward * ($::pin_length + 1.0)}]
    set spans [taken_spans $layer $along [expr {min($across, $reach)}] [expr {max($across, $reach)}]]
    set clearance 0.1
    set free {}
    foreach track $tracks {
        set position [expr {double($track) / $dbu}]
        if {$position < $start || $position > $end} continue
        set open 1
        foreach {low high} $spans {
            if {$position > $low - $clearance && $position < $high + $clearance} { set open 0; break }
        }
        if {$open} { lappend free [list $position $layer] }
    }
    return $free
}

# Spread ports evenly over the free tracks of two layers along one edge
proc place_ports {ports edge start end} {
    switch $edge {
        west { lassign [list y 0.0 1 {M4 M6}] along across inward layers }
        south { lassign [list x 0.0 1 {M5 M7}] along across inward layers }
        notch_west { lassign [list y [expr {$::notch_x + $::notch_margin - $::notch_gap}] -1 {M4 M6}] along across inward layers }
        notch_south { lassign [list x [expr {$::notch_y + $::notch_margin - $::notch_gap}] -1 {M5 M7}] along across inward layers }
    }
    set slots {}
    foreach layer $layers {
        lappend slots {*}[free_tracks $layer $along $across $inward $start $end]
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $ports]
    if {[llength $slots] < $count} { error "$edge from $start to $end has [llength $slots] free tracks for $count ports" }
    set center [expr {$across + $inward * $::pin_length / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer
        set width [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
        if {$along eq "y"} {
            set location [list $center $position]
            set size [list $::pin_length $width]
        } else {
            set location [list $position $center]
            set size [list $width $::pin_length]
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -pin_size $size
    }
}

# List a prefix's ports in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Channels on the west edge
place_ports [ports_of chan_*] west 1.0 [expr {$die_height - 1.0}]

# Weights on both notch edges. Data and handshake take the south edge, which faces egress in the south leg. Only
# the side band takes the west edge, close to the inner corner, because the wires between the legs crowd there and
# half of the weights on that edge overflowed it.
set weights [ports_of {wgt_tdata* wgt_tvalid wgt_tready wgt_tlast}]
set weight_start [expr {$notch_x + $notch_margin + 3.0}]
place_ports $weights notch_south $weight_start [expr {$notch_x + 60.0}]
set side_band_start [expr {$notch_y + $notch_margin + 3.0}]
place_ports [ports_of wgt_tuser*] notch_west $side_band_start [expr {$side_band_start + 20.0}]

# Clocks and resets on the south edge, beside the work pair under the bend
set work [$block findInst {u_work\[1\].u_ram.u_macro}]
set bend_east [expr {double([[$work getBBox] xMax]) / $dbu + 2.0}]
place_ports {rst_n clk reg_clk reg_rst_n tck} south $bend_east [expr {$bend_east + 8.0}]

# TAP, scan and AXI4-Lite ports east of them on the south edge
set test_ports [ports_of {trst_n jtag_* scan_en scan_in* scan_out* cfg_*}]
place_ports $test_ports south [expr {$bend_east + 10.0}] [expr {$die_width - 1.0}]
