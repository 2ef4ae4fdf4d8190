# gcu, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_ctl
# Divided by two from clk outside the block and brought in on its own port, with every rising edge on a
# clk rising edge, so it is a clock generated from clk. The crossings between the two are timed.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 [get_ports clk_ctl]
set_clock_uncertainty -setup 33 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# Pin skew between clk and clk_ctl
# The chip delivers the two clocks to their pins within 30 ps of each other, either way, so every
# crossing takes that skew on top of each clock's own uncertainty.
set_clock_uncertainty -setup 63 -from [get_clocks clk] -to [get_clocks clk_ctl]
set_clock_uncertainty -setup 63 -from [get_clocks clk_ctl] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks clk_ctl]
set_clock_uncertainty -hold 38 -from [get_clocks clk_ctl] -to [get_clocks clk]

# Mode
# Functional mode: scan_en is held low, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# fakeram7_64x256 has a typical view only, so its arcs carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
set port_clock(clk) clk
set port_clock(clk_ctl) clk_ctl
source constraints/gcu_budget.sdc
