# Fill clock gate: the rest of the control chain's delay buffers ahead of it
# After route_pre's move the gate's enable missed by 82.5 ps and the fill data gate's by 74.4 ps in the
# flow's extraction of top route 3, and setup repair cannot shorten the path from l2fill_valid, whose
# long wire to the gate takes 136 ps. The three buffers left below the gate go ahead of it, so both
# gates' clock pins come about 66 ps later at SS. The control flops keep their depth; the fill data
# flops come three buffers later, where their setup slack both ways was over 400 ps at global route,
# and hold repair follows.
source $::env(FLOW_GCU)/fill_gate.tcl
fill_gate::move_one
fill_gate::move_one
fill_gate::move_one
report_checks -to [get_pins {u_core/u_fill_gate/u_icg/ENA u_core/u_fill/u_data_gate/u_icg/ENA}] -corner slow -format end
