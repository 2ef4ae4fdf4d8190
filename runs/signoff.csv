name,figure,value
lbank,bench_idle_end_ns,7651
lbank,bench_idle_start_ns,7095
lbank,bench_load_end_ns,7095
lbank,bench_load_start_ns,6539
lbank,cell_area_um2,2207.37
lbank,core_area_um2,12913.5
lbank,die_area_um2,13409.1
lbank,excepted_endpoints,0
lbank,exceptions,2
lbank,hold_slack_ns,0.006717
lbank,period_ns,1.111
lbank,power_mw,26.685
lbank,setup_slack_ns,-0.251792
lbank,synth_cells,14199
lbank,timed_endpoints,10846
lbank,wire_length_um,330485
