name,figure,value
dottyback,bench_lanes,3
dottyback,bench_power_from_ns,236766
dottyback,bench_power_to_ns,310527
dottyback,bench_user_subband_cycles,9055
dottyback,cell_area_um2,14954.6
dottyback,core_area_um2,46342.5
dottyback,die_area_um2,46485.1
dottyback,excepted_endpoints,9852
dottyback,exceptions,20
dottyback,hold_slack_ns,0.015271
dottyback,lane_cycles_per_user_subband,27165
dottyback,max_delays_ns,33.0516
dottyback,period_ns,1.0172
dottyback,power_mw,95.4831
dottyback,setup_slack_ns,0.032465
dottyback,synth_cells,73072
dottyback,timed_endpoints,146640
dottyback,wire_length_um,813121
