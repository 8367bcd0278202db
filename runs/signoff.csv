name,figure,value
dottyback,bench_lanes,3
dottyback,bench_power_from_ns,236719
dottyback,bench_power_to_ns,310458
dottyback,bench_user_subband_cycles,9053
dottyback,cell_area_um2,15103.4
dottyback,core_area_um2,46342.5
dottyback,die_area_um2,46485.1
dottyback,excepted_endpoints,9844
dottyback,exceptions,20
dottyback,hold_slack_ns,0.013821
dottyback,lane_cycles_per_user_subband,27159
dottyback,max_delays_ns,33.0516
dottyback,period_ns,1.0172
dottyback,power_mw,96.1517
dottyback,setup_slack_ns,0.034369
dottyback,synth_cells,72925
dottyback,timed_endpoints,146628
dottyback,wire_length_um,844911
