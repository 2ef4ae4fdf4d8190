# Endpoints at global route
source $::env(FLOW_COMMON)/margins.tcl
margin::record grt
