# Global route margin with the partitions' and the data inputs' hold margins, layers and capacity held back for detailed routing
# The standard-cell pin layers keep the most in reserve. M5 to M7 carry the long spine and channel
# wires, with no cell pins under them outside the rails' vias. Every east-west wire of the spine
# crosses the west edge of the arbiter box, and with 0.20 on M4 and 0.15 on M6 global routing kept
# about 3,700 of horizontal overflow there after 10 iterations, so the horizontal layers above M2
# hold back less. Detailed routing of top route 1 on those settings stalled at about 16,700 violations,
# mostly M2 to M4 end-of-line and shorts; M3, which crosses the spine, now keeps 0.30 back. M2 stays at
# 0.25, since the spine is short of horizontal tracks.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/port_hold.tcl
margin::apply grt
port_hold::partition_margin $::env(GCU_PARTITION_HOLD_MARGIN_PS)
port_hold::input_margin $::env(RESULTS_DIR)/4_cts.sdc $::env(GCU_INPUT_HOLD_MARGIN_PS) $::env(GCU_INPUT_HOLD_PORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
