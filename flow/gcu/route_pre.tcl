# No margin from detailed routing on: the uncertainty is sign-off's
source $::env(FLOW_COMMON)/margins.tcl
margin::apply route
global_connect
