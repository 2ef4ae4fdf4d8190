# Scan flops in before the partitions and the grid go down
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl
scan::swap scan_en
