# Small top with budgets from the mean clock arrival (ps, fF). The partitions' registers hang on the clock
# port with no buffer between, so the flat run can't keep them out of the mean.
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_load 10 [get_ports {out_valid[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 100 [get_ports in_valid]
set_output_delay {*}$outside 400 [get_ports {out_valid[*]}]
