# Small top for the flat timing cases (ps, fF), with a hold uncertainty that leaves hold negative
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 150 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports in_valid]
set_output_delay -clock clk 400 [get_ports {out_valid[*]}]
set_load 10 [get_ports {out_valid[*]}]
