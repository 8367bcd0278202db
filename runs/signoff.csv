name,figure,value
dottyback,bench_lanes,3
dottyback,bench_power_from_ns,236719
dottyback,bench_power_to_ns,310458
dottyback,bench_user_subband_cycles,9053
dottyback,cell_area_um2,14983.5
dottyback,core_area_um2,46342.5
dottyback,die_area_um2,46485.1
dottyback,excepted_endpoints,9840
dottyback,exceptions,20
dottyback,hold_slack_ns,0.012682
dottyback,lane_cycles_per_user_subband,27159
dottyback,max_delays_ns,33.0516
dottyback,period_ns,1.0172
dottyback,power_mw,100.139
dottyback,setup_slack_ns,0.031016
dottyback,synth_cells,73906
dottyback,timed_endpoints,146626
dottyback,wire_length_um,823312
dottyback_eco,bench_lanes,3
dottyback_eco,bench_power_from_ns,236719
dottyback_eco,bench_power_to_ns,310458
dottyback_eco,bench_user_subband_cycles,9053
dottyback_eco,cell_area_um2,14983.5
dottyback_eco,core_area_um2,46342.5
dottyback_eco,die_area_um2,46485.1
dottyback_eco,excepted_endpoints,9840
dottyback_eco,exceptions,20
dottyback_eco,hold_slack_ns,0.012682
dottyback_eco,lane_cycles_per_user_subband,27159
dottyback_eco,max_delays_ns,33.0516
dottyback_eco,period_ns,1.0172
dottyback_eco,power_mw,100.139
dottyback_eco,setup_slack_ns,0.031016
dottyback_eco,synth_cells,72925
dottyback_eco,timed_endpoints,146626
dottyback_eco,wire_length_um,823313
