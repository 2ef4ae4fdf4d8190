# Clock leaves split, partitions' clock tree, clk and clk_ctl balanced, then timing repair with port
# budgets from the tree
# The SDC is read again so that at_mean_arrival measures the tree; scan_en stays free as before.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/clock_balance.tcl
source $::env(FLOW_GCU)/clock_gates.tcl
source $::env(FLOW_GCU)/clock_trim.tcl
source $::env(FLOW_GCU)/port_hold.tcl

set ::clock_tree_built 1
source $::env(GCU_SDC)

# Clock leaves that the tree builder spread
clock_gates::split_leaves $::env(GCU_CLOCK_LEAF_SPAN_UM)
estimate_parasitics -placement
repair_clock_nets

# Delay chains cut back to the slow corner's arrivals, and the reset register's clock taken earlier
estimate_parasitics -placement
clock_trim::trim clk $::env(GCU_CLOCK_TRIM_FRACTION)
clock_trim::early_register clk $::env(GCU_RESET_REGISTER) $::env(GCU_RESET_CLOCK_LEAD_PS)

# Partitions' tree and the balance
clock_balance::attach clk [lindex $::env(CTS_BUF_LIST) end]
estimate_parasitics -placement
clock_balance::report
clock_balance::balance $::env(GCU_CLOCK_DELAY_BUFFER)
detailed_placement

# Port budgets again, from the balanced tree
source $::env(GCU_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
margin::apply cts

# Hold margin at the partitions' inputs
port_hold::partition_margin $::env(GCU_PARTITION_HOLD_MARGIN_PS)
estimate_parasitics -placement
clock_balance::report

# Gate enables with a slow edge, then repair
clock_gates::buffer_enables $::env(GCU_CLOCK_GATE_ENABLE_SLEW_PS) $::env(GCU_CLOCK_GATE_ENABLE_BUFFER)
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
port_hold::delay_inputs $::env(HOLD_SLACK_MARGIN) $::env(GCU_PORT_HOLD_CELLS) {clk clk_ctl scan_en}
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
margin::record cts

# Supplies of the cells that the tree and repair added
global_connect
