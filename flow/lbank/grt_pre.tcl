# Global route margin and layer capacities
source $::env(FLOW_COMMON)/margins.tcl
margin::apply grt
source $::env(FLOW_LBANK)/fastroute.tcl
