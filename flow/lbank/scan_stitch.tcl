# Chains stitched once the flops have places, and supplies of the buffers that placement added
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl
scan::stitch scan_in scan_out
scan::buffer_ports scan_in BUFx2_ASAP7_75t_R
scan::buffer_ports scan_out BUFx2_ASAP7_75t_R
global_connect
estimate_parasitics -placement
