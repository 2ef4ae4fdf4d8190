# Floorplan set-up: scan enable, stage margin and the die from the partition outline
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/geometry.tcl

# The flow leaves scan_en free so that shift paths get hold repair; sign-off's modes hold it.
# Its setup paths are timed only by the 100 MHz shift clock in sign-off, so at the core clock they are false.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
margin::apply synth

# The floorplan's repair sizes cells for the placement margin. The synthesis margin covers the repeaters
# that only placement adds on long wires, and sizing for it upsized 500 cells without closing.
margin::uncertainty_for place

# Die and core
# Two rows of four partitions face the spine (GCU_SPINE_UM). The core keeps a margin of four rows inside the die.
set geometry [gcu::geometry]
set die_width [gcu::um [dict get $geometry die_width]]
set die_height [gcu::um [dict get $geometry die_height]]
set margin $::env(GCU_CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um (%.3f:1)" \
    [gcu::um [dict get $geometry width]] [gcu::um [dict get $geometry height]] \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: channels %.3f um between partitions, %.3f um at the east and west edges, %.3f um at the north and south edges" \
    [gcu::um [dict get $geometry channel]] [gcu::um [dict get $geometry edge_channel]] [gcu::um [dict get $geometry south_y]]]
puts [format "floorplan: spine from y = %.3f to %.3f um (%.3f um)" \
    [gcu::um [dict get $geometry spine_low]] [gcu::um [dict get $geometry spine_high]] \
    [gcu::um [expr {[dict get $geometry spine_high] - [dict get $geometry spine_low]}]]]
