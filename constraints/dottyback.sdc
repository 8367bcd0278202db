# Constraints of dottyback

set core_modes {func mbist layout}
set scan_modes {shift capture}

# Clock clk
if {$sdc_mode in $core_modes} {
    set core_period 1017.2
} else {
    set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# Clock reg_clk
if {$sdc_mode in $core_modes} {
    # reg_clk is clk divided by 2 outside the block, with rising edges aligned, and enters on its own port.
    create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
} else {
    create_clock -name reg_clk -period $core_period [get_ports reg_clk]
}

# Clock tck
create_clock -name tck -period 20000.0 [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the clk and reg_clk ports, which the integration notes allow up to 25 ps either way
set port_skew 25
foreach {from to} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {30 + $port_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $port_skew}]
}

# Find the registers whose names match a pattern, and stop if there are none
proc registers_matching {pattern} {
    set found {}
    foreach cell [all_registers -cells -edge_triggered] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

# Find a test control register's output pin and the value that it has there
proc test_control_pin {pattern value} {
    set register [registers_matching $pattern]
    if {[llength $register] != 1} { error "test control $pattern matches [llength $register] registers" }
    set pin [get_pins -of_objects $register -filter "direction == output"]
    if {[string match *QN [get_full_name $pin]]} { set value [expr {1 - $value}] }
    return [list $value $pin]
}

# Test controls
set scan_enable [expr {$sdc_mode eq "shift"}]
set scan_mode [expr {$sdc_mode in $scan_modes}]
set bist_mode [expr {$sdc_mode eq "mbist"}]
# The layout mode leaves scan_en and the MBIST mode free, so that placement and repair see the shift and MBIST
# paths at the core clock too; sign-off times each mode on its own.
if {$sdc_mode ne "layout"} {
    # scan_en is held by the tester: on while shifting, off in every other mode.
    set_case_analysis $scan_enable [get_ports scan_en]
}
lassign [test_control_pin u_tap.scan_mode* $scan_mode] value pin
if {$sdc_mode ni $scan_modes} {
    # The TAP's scan-mode register is static while the core runs, and is on only in the scan modes.
    set_case_analysis $value $pin
} else {
    # Hold scan mode on every pin that its buffers and inverters reach, except the clock gates' test enables
    set test_enables {}
    set nets [get_nets -of_objects $pin]
    set levels [list $value]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set level [lindex $levels $index]
        foreach load [get_pins -quiet -of_objects [lindex $nets $index] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set reference [get_property $cell ref_name]
            if {[string match ICG* $reference]} {
                lappend test_enables $load
            } elseif {[regexp {^(BUF|HB|INV)} $reference]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                lappend levels [expr {[string match INV* $reference] ? 1 - $level : $level}]
            } else {
                # Scan mode is on in the scan modes. Held at the register instead, it would reach the clock gates'
                # test enables too, where the kit's Liberty then disables the gate's rising arc in OpenSTA.
                set_case_analysis $level $load
            }
        }
    }
    set scan_mode_register [get_cells -of_objects $pin]
    # The scan-mode register changes only while both resets are asserted, so its wires to the clock gates' test
    # enables are bounded to one scan period.
    set_max_delay $core_period -ignore_clock_latency -from $scan_mode_register -to $test_enables
    set_false_path -hold -from $scan_mode_register -to $test_enables ;# static during scan, no hold
}
if {$sdc_mode ni [concat $scan_modes layout]} {
    lassign [test_control_pin u_mbist.bist_mode* $bist_mode] value pin
    # MBIST owns the macros only in its own mode. Scan mode turns it off in the RTL, so it is left free there.
    set_case_analysis $value $pin
}

# Drivers and loads. The hand-off's timing views leave the drivers out, since a timing model counts the driving
# cell into every arc and the top would then read hold at the block's inputs as better than it is.
if {![info exists sdc_drivers] || $sdc_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro has only a typical view, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Set a port budget, in ps, against a clock's mean arrival
proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# Channel stream on clk
set chan_inputs {chan_tdata* chan_tvalid chan_tlast chan_tuser*}
if {$sdc_mode in $core_modes} {
    port_budget clk 510 $chan_inputs chan_tready
}

# Weight stream on clk
set wgt_outputs {wgt_tdata* wgt_tvalid wgt_tlast wgt_tuser*}
if {$sdc_mode in $core_modes} {
    port_budget clk 360 wgt_tready $wgt_outputs
}

# Scan ports on clk, 40% of the scan clock's period
if {$sdc_mode in [concat $scan_modes layout]} {
    port_budget clk [expr {0.4 * $core_period}] {scan_en scan_in*} scan_out*
} else {
    # The scan inputs reach only the scan flip-flops' SI pins, which scan_en off ignores.
    set_case_analysis 0 [get_ports scan_in*]
}

# AXI4-Lite on reg_clk
set cfg_inputs {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}
set cfg_outputs {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid cfg_irq}
if {$sdc_mode in $core_modes} {
    port_budget reg_clk 915 $cfg_inputs $cfg_outputs
}

# TAP ports on tck, 40% of its period
port_budget tck [expr {0.4 * 20000.0}] {jtag_tms jtag_tdi} {jtag_tdo jtag_tdo_en}

# TAP reset
# trst_n clears the TAP's registers directly, at any time. It is released with jtag_tms high, which keeps the TAP in
# Test-Logic-Reset on whichever tck edge first sees the release, so its wires are bounded to one tck period.
port_budget tck 0 trst_n {}
set_max_delay 20000.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n] ;# the same asynchronous reset has no removal check

# Resets on clk and reg_clk, bounded below
port_budget clk 0 rst_n {}
port_budget reg_clk 0 reg_rst_n {}

# Asynchronous resets
set reset_ports [get_ports {rst_n reg_rst_n}]
set reg_period [expr {$sdc_mode in $core_modes ? 2 * $core_period : $core_period}]
# rst_n is asserted at any time and reaches the core through u_rst_core, so its wires are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n reaches only the first flops of u_rst_reg and u_sync_cfgrst, so its wires are bounded to one register clock
# period. The AXI4-Lite handshake outputs fall after the second reg_clk edge, through u_rst_reg.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from $reset_ports ;# both resets are asynchronous, so no hold is checked

# Functional ports in the scan modes, bounded below
if {$sdc_mode in $scan_modes} {
    port_budget clk 0 [concat $chan_inputs wgt_tready] [concat chan_tready $wgt_outputs]
    port_budget reg_clk 0 $cfg_inputs $cfg_outputs
    set functional_inputs [get_ports [concat $chan_inputs wgt_tready $cfg_inputs]]
    set functional_outputs [get_ports [concat chan_tready $wgt_outputs $cfg_outputs]]
    # The tester applies and strobes the functional ports in capture with no budget of the specification, so their
    # wires are bounded to the scan period, without hold.
    set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
    set_max_delay $core_period -ignore_clock_latency -to $functional_outputs ;# the outputs of the same ports
    set_false_path -hold -from $functional_inputs ;# no hold for the tester's functional inputs
    set_false_path -hold -to $functional_outputs ;# nor for its strobes of the functional outputs
}

# TAP to core
set mbist_sync [registers_matching u_sync_mbist.*]
# The MBIST request from the TAP enters clk through u_sync_mbist, so its wire is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to $mbist_sync
set_false_path -hold -from [get_clocks tck] -to $mbist_sync ;# asynchronous request, no hold

# Core to TAP
set tap_registers [registers_matching u_tap.*]
# MBIST done and running enter tck through the TAP's synchronizers, and the fail word is captured only while the
# synchronized done is high, so these wires are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $tap_registers
set_false_path -hold -from [get_clocks clk] -to $tap_registers ;# asynchronous status, no hold
