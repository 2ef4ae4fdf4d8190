# Endpoints at global route, and supplies of the cells that repair added
source $::env(FLOW_COMMON)/margins.tcl
margin::record grt
report_worst_slack -max
report_worst_slack -min
global_connect
