# Synthesis-stage endpoints, then scan flops in before the SRAMs and the grid go down
# The endpoints are taken before the swap: its scan_en net is not buffered until placement.
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl
source $::env(FLOW_COMMON)/margins.tcl
margin::uncertainty_for synth
margin::record synth
scan::swap scan_en $::env(SCAN_EXCLUDE)
