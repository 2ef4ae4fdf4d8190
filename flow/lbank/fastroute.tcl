# Global routing layers and capacity held back for detailed routing, by layer
# Over the SRAMs only M5 and M6 are open, with no cell pins below them, so they keep more of their
# tracks than the pin layers M2 to M4. With only 5% held back on M5 and M6 and 20 to 25% below, global
# routing passed layouts that detailed routing could not finish (partition route 1). With 10% on M5 and
# M6 and 30 to 35% below, global routing ended with no overflow and detailed routing converged to no
# violations (partition route 2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
