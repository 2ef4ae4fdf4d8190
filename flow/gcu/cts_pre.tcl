# Clock tree margin, and the partitions' clock pins off clk until the top's tree is built
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/clock_balance.tcl
margin::apply cts
clock_balance::detach
