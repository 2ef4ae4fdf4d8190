# Setup repair at the end of placement, with the placement margin
# detail_place.tcl reads the kit's setRC.tcl, so the project's layer RC is loaded again first.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# Setup repair takes the buffers off long nets that repair_design had split, so slew is repaired again
# (top route 6: u_bank0/fill_valid unbuffered over about 270 um at a 460 ps edge after placement)
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
margin::record place
