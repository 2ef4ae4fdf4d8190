# Timing repair after the tree, with port budgets taken from the built tree
# The SDC is read again so that at_mean_arrival measures the tree; scan_en stays free as before.
source $::env(FLOW_COMMON)/margins.tcl
set ::clock_tree_built 1
source $::env(LBANK_SDC)
unset_case_analysis [get_ports scan_en]
margin::apply cts
estimate_parasitics -placement

# Setup first, then hold. Every input and every SRAM input needs hold delay, so hold repair may add
# more buffers than the stock 20%, and they may have to move further than the stock legalizer allows
# (100 um across, 30 um up or down).
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement -max_displacement {100 30}
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
margin::record cts

# Supplies of the cells that repair added
global_connect
