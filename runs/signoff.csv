name,figure,value
cde,bench_busy_end_ns,31661
cde,bench_busy_start_ns,21671
cde,bench_idle_end_ns,261019
cde,bench_idle_start_ns,258519
cde,bench_round_overhead_cycles,297
cde,cell_area_um2,7190.81
cde,core_area_um2,17321.5
cde,die_area_um2,17906.4
cde,excepted_endpoints,1336
cde,exceptions,18
cde,hold_slack_ns,0.005289
cde,max_delays_ns,0.888889
cde,period_ns,0.888889
cde,power_mw,57.9569
cde,setup_slack_ns,0.004432
cde,synth_cells,47128
cde,timed_endpoints,20145
cde,wire_length_um,238671
