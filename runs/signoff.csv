name,figure,value
keelson_ilf,bench_ctu_cycles,8823
keelson_ilf,bench_idle_end_ns,8499
keelson_ilf,bench_idle_start_ns,5999
keelson_ilf,cell_area_um2,16701.7
keelson_ilf,core_area_um2,114550
keelson_ilf,die_area_um2,117573
keelson_ilf,excepted_endpoints,4593
keelson_ilf,exceptions,19
keelson_ilf,hold_slack_ns,0.007626
keelson_ilf,max_delays_ns,11
keelson_ilf,period_ns,1
keelson_ilf,power_mw,171.963
keelson_ilf,setup_slack_ns,0.038605
keelson_ilf,synth_cells,88104
keelson_ilf,timed_endpoints,83084
keelson_ilf,wire_length_um,1.87725e+06
