# SRAM clocks, then timing repair with port budgets taken from the built tree
# The SDC is read again so that at_mean_arrival measures the tree; scan_en stays free as before.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_LBANK)/sram_clock.tcl
sram_clock::attach $::env(LBANK_SRAM_CLOCK_BUFFER)
detailed_placement

set ::clock_tree_built 1
source $::env(LBANK_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
margin::apply cts
estimate_parasitics -placement

source $::env(FLOW_LBANK)/grant_clock.tcl
grant_clock::delay $::env(LBANK_PICK_GATES) $::env(LBANK_CLOCK_DELAY_BUFFER) $::env(LBANK_PICK_DELAY_BUFFERS)
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
margin::record cts

# Supplies of the cells that the tree and repair added
global_connect
