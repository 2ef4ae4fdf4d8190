# The narrowest partition that the top's shape admits
# The top places two rows of four partitions about the spine: die height H = 2h + S + 2e, with the
# spine S and the edge band e snapped to the row grid, and die width W = 4w + 5c at the aspect ratio.
# The top's geometry clamps each channel c to its limit less one column grid step, so a partition
# narrower than (aspect x H - 5 (c_max - grid)) / 4 would leave wider channels, which the top clamps, and
# a die below the aspect ratio (specification, Main sizes and margins). The settings are the top's own,
# read from its flow settings, so that the partition's floorplan and its check use the spine as it is.

namespace eval top_shape {
    # The top's row and column grids (um), as flow/gcu/geometry.tcl snaps them
    variable row_grid 0.27
    variable column_grid 0.432
}

# The top's settings GCU_SPINE_UM, GCU_EDGE_UM, GCU_CHANNEL_MAX_UM and GCU_ASPECT from its config.mk
proc top_shape::settings {config} {
    set stream [open $config]
    set text [read $stream]
    close $stream
    set settings [dict create]
    foreach name {GCU_SPINE_UM GCU_EDGE_UM GCU_CHANNEL_MAX_UM GCU_ASPECT} {
        if {![regexp "\nexport\\s+$name\\s*\\??=\\s*(\[0-9.\]+)\\s*\n" "\n$text\n" -> value]} {
            error "top_shape: $config sets no numeric $name"
        }
        dict set settings $name $value
    }
    return $settings
}

# Minimum partition width (um) for a partition of height h (um)
proc top_shape::min_width {height settings} {
    variable row_grid
    variable column_grid
    set spine [dict get $settings GCU_SPINE_UM]
    set edge [dict get $settings GCU_EDGE_UM]
    set south [expr {ceil($edge / $row_grid - 1e-9) * $row_grid}]
    set north [expr {ceil(($south + $height + $spine) / $row_grid - 1e-9) * $row_grid}]
    set die_height [expr {$north + $height + $south}]
    set channel [expr {[dict get $settings GCU_CHANNEL_MAX_UM] - $column_grid}]
    return [expr {([dict get $settings GCU_ASPECT] * $die_height - 5 * $channel) / 4.0}]
}
