# Synthesis-stage endpoints, then scan flops in before the partitions and the grid go down
# The endpoints are taken before the swap, as in the partition.
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl
source $::env(FLOW_COMMON)/margins.tcl
margin::uncertainty_for synth
margin::record synth
scan::swap scan_en $::env(SCAN_EXCLUDE)
