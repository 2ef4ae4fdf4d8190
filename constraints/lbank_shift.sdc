# lbank, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
# The tester drives the shift clock on the clk port.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Shift mode: scan_en is held high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# Every port keeps the functional budgets as shares of the shift clock.
set port_clock(clk) scan_clk
source constraints/lbank_budget.sdc
