# Clock tree margin, and the SRAMs off the tree until it is built
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_LBANK)/sram_clock.tcl
margin::apply cts
sram_clock::detach
