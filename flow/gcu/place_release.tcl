# Guides released once global placement has used them
# Repair, clock and hold buffers join no group, and the legalizer cannot move one out of a box that is
# 2,000 sites wide (DPL-0036), so from here on every cell is free and only moves locally.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] {
    puts "guide: [$region getName] released"
    odb::dbRegion_destroy $region
}

# Top scan chains, now that the flops have places
source $::env(FLOW_GCU)/scan_stitch.tcl
