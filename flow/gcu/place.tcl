# Placement margin
source $::env(FLOW_COMMON)/margins.tcl
margin::apply place
