# Endpoints at sign-off's uncertainty, with extracted parasitics
source $::env(FLOW_COMMON)/margins.tcl
margin::record final
report_worst_slack -max
report_worst_slack -min
