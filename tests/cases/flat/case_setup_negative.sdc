# Small top for the flat timing cases (ps, fF), with an output delay that leaves setup negative
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports in_valid]
set_output_delay -clock clk 900 [get_ports {out_valid[*]}]
set_load 10 [get_ports {out_valid[*]}]
