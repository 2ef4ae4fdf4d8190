# Global route margin
source $::env(FLOW_COMMON)/margins.tcl
margin::apply grt
