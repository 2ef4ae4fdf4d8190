name,figure,value
gcu,bench_daq_to_rf_cycles,8
gcu,bench_idle_end_ns,6218
gcu,bench_idle_start_ns,5107
gcu,bench_idx_to_rf_cycles,9
gcu,bench_load_cycles_per_gather,35
gcu,bench_load_end_ns,5026
gcu,bench_load_gathers,80
gcu,bench_load_start_ns,1834
gcu,bench_one_bank_write_cycles,511
gcu,bench_stride64_write_cycles,511
gcu,bench_ustride_0x308_write_cycles,33
gcu,bench_ustride_after_idle_write_cycles,32
gcu,bench_ustride_index6_write_cycles,32
gcu,bench_ustride_l2_60_write_cycles,32
gcu,bench_ustride_unaligned15_write_cycles,34
gcu,bench_ustride_unaligned8_write_cycles,33
gcu,bench_ustride_unaligned_write_cycles,33
gcu,bench_ustride_write_cycles,32
gcu,bench_ustride_write_cycles_line20,32
gcu,bench_ustride_write_cycles_line24,32
gcu,bench_ustride_write_cycles_line31,32
gcu,cell_area_um2,12740.3
gcu,core_area_um2,170412
gcu,die_area_um2,172238
gcu,excepted_endpoints,0
gcu,exceptions,2
gcu,hold_slack_ns,0.01023
gcu,period_ns,1.111
gcu,power_mw,237.015
gcu,setup_slack_ns,0.023534
gcu,synth_cells,70868
gcu,timed_endpoints,62866
gcu,wire_length_um,1.86051e+06
lbank,bench_idle_end_ns,7651
lbank,bench_idle_start_ns,7095
lbank,bench_load_end_ns,7095
lbank,bench_load_start_ns,6539
lbank,cell_area_um2,2245.35
lbank,core_area_um2,12913.5
lbank,die_area_um2,13409.1
lbank,excepted_endpoints,0
lbank,exceptions,2
lbank,hold_slack_ns,0.002789
lbank,period_ns,1.111
lbank,power_mw,25.968
lbank,setup_slack_ns,0.056805
lbank,synth_cells,12652
lbank,timed_endpoints,11744
lbank,wire_length_um,288082
