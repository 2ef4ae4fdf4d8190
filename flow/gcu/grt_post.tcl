# Slew and capacitance again, endpoints at global route, and supplies of the cells that repair added
# Setup and hold repair at global route come after repair_design and can load nets that it had passed,
# so slew is repaired once more at SLEW_MARGIN. On top route 3, 228 pins at SS went over the limit at
# sign-off on nets whose extracted slew was 1.12 to 1.55 times the global-route estimate. The routing
# guides are written again for the changed nets.
# The data inputs' hold margin of this stage (grt_pre.tcl) is taken off again first.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/port_hold.tcl
port_hold::input_margin $::env(RESULTS_DIR)/4_cts.sdc 0 $::env(GCU_INPUT_HOLD_PORTS)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
margin::record grt
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance
global_connect
# The stage's margins off again before ORFS writes the stage's SDC, which the later stages and
# 6_final.sdc copy
port_hold::signoff_uncertainty
