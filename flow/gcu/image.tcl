# Shapes for the layout picture: die, partitions and standard cells by unit
# One line a shape: group x0 y0 x1 y1 (um), read by image.py.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_SHAPES) w]

proc box_line {group box} {
    return [format "%s %.3f %.3f %.3f %.3f" $group \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $stream [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $stream "[box_line partition [$inst getBBox]] [$inst getName]"
        continue
    }
    if {![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set group other
    if {[regexp {^u_core/(?:g_bank\\?\[\d+\\?\]\.)?(u_[a-z0-9]+)/} [$inst getName] -> unit]
        || [regexp {^(u_[a-z0-9]+)/} [$inst getName] -> unit]} {
        set group $unit
    }
    puts $stream [box_line $group [$inst getBBox]]
}
close $stream
