# Timing repair after the tree, with port budgets taken from the built tree
# The SDC is read again so that at_mean_arrival measures the tree; scan_en stays free as before.
source $::env(FLOW_COMMON)/margins.tcl
set ::clock_tree_built 1
source $::env(GCU_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
margin::apply cts
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
margin::record cts
