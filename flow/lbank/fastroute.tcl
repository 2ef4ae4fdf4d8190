# Global routing layers and capacity held back for detailed routing, by layer
# Over the SRAMs only M5 and M6 are open, with no cell pins below them, so they keep more of their
# tracks than the pin-dense layers that serve the standard cells and the SRAM pin windows. At 0.10 the
# stock 30 iterations left 203 of vertical overflow between the SRAM read windows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
