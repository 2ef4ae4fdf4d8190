# Band density blockage off after global placement
# Detailed placement treats a partial blockage as a full one, so it would leave the band empty.
source $::env(FLOW_LBANK)/place.tcl
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        puts "place: band density blockage removed"
    }
}
