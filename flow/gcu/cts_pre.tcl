# Clock tree margin, the partitions' clock pins off clk until the top's tree is built, and clock gates
# placed at their registers
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/clock_balance.tcl
source $::env(FLOW_GCU)/clock_gates.tcl
margin::apply cts
clock_balance::detach
clock_gates::hoist $::env(GCU_CLOCK_GATE_HOIST)
clock_gates::split $::env(GCU_CLOCK_GATE_SPLIT) $::env(GCU_CLOCK_GATE_LOADS) $::env(GCU_CLOCK_GATE_SPAN_UM)
