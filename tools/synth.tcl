# Synthesis of dottyback

set files [lassign $argv out_dir sdc_file]
set platform $::env(FLOW_HOME)/platforms/asap7
set top dottyback

set_thread_count 8

# Read the slow libraries, LVT first
foreach vt {L R SL} {
    foreach part {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                  SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part $vt]
    }
}

# Read the macro last, since the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Keep to cells with a scan twin and no latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers as written, for equivalence and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate clocks with the kit's ICG
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the design
read_rtl -top $top {*}$files

# Constrain in the functional mode
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file

# Leave room for what placement and the clock tree add: late cell derates 5% over those of the constraints
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeram_256x64]

# Build once at the core clock. High effort meets it where medium effort relaxes the aim by 136 ps (run
# sequencer-rework).
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
