# Endpoints at sign-off's uncertainty, with extracted parasitics
source $::env(FLOW_COMMON)/margins.tcl
margin::record final
