# No margin from detailed routing on: the uncertainty is sign-off's, with the partitions' hold margin
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/port_hold.tcl
margin::apply route
port_hold::partition_margin $::env(GCU_PARTITION_HOLD_MARGIN_PS)
