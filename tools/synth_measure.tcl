# Measurement builds of dottyback

set files [lassign $argv out_dir sdc_file build]
lassign [split $build :] build least
if {$build ni {flat hier fixed clock}} {
    error "unknown build $build: flat, hier, fixed or clock, the first two with an optional :PERIOD"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set top dottyback

set_thread_count 4

# Read the slow libraries, LVT first, and the macro last
foreach vt {L R SL} {
    foreach part {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                  SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part $vt]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Use the cells, registers and clock gates of the flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Keep the modules for the count by module, but for those whose registers the constraints find by a flat name
if {$build eq "hier"} {
    set_keep_hierarchy {seq_ctrl lane_array cmac_lane bank_xbar chol_diag rsqrt_unit blk_exp wgt_egress cfg_regs
                        chan_ingress sram_256x64}
}

# Aim no lower than the given period, so that builds of different sources compare at one period
if {$least ne ""} {
    set_free_period -least $least
}

read_rtl -top $top {*}$files
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x64]

# Build with a free period and the best of four tries as the flow does, or at the clock of the constraints
puts "measure: $build build of [llength $files] files into $out_dir"
switch $build {
    fixed   { synthesize -tries 1 }
    clock   { synthesize -tries 4 }
    default { synthesize -tradeoff 30 -tries 4 }
}
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 1000 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
puts "measure: $build build written"
