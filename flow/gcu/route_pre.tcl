# No margin from detailed routing on: the uncertainty is sign-off's
source $::env(FLOW_COMMON)/margins.tcl
margin::apply route

# Fill clock gate
# Two of its branch's delay buffers go ahead of it (fill_gate.tcl), and only the touched clock nets are
# routed again globally. Hold repair has run on the old order, so the worst slack is reported either way.
source $::env(FLOW_GCU)/fill_gate.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -global_routing
puts "fill_gate: before, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
global_route -start_incremental
fill_gate::move_delay
global_route -end_incremental
estimate_parasitics -global_routing
puts "fill_gate: after, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -to [get_pins u_core/u_fill_gate/u_icg/ENA] -format full_clock_expanded -corner slow
global_connect
