# Chains stitched once the flops have places, and supplies of the buffers that placement added
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl
scan::stitch scan_in scan_out
global_connect
estimate_parasitics -placement
