# Floorplan set-up: scan enable, stage margin and the core size from the synthesized netlist
source $::env(FLOW_COMMON)/margins.tcl

# The flow leaves scan_en free so that shift paths get hold repair; sign-off's modes hold it. It is
# constant in both modes and never switches within a functional cycle, so its setup is not timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
margin::apply synth

# The floorplan's repair sizes cells for the placement margin. The synthesis margin covers the repeaters
# that only placement adds on long wires, and sizing for it upsized 500 cells without closing.
margin::uncertainty_for place

# Core size
# core = cell area after scan and repair / utilization + SRAM area; the SRAMs stand in two stacks of two
# on the side edges and a band along the spine edge takes the fill, payload and output registers.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_width 0.0
set macro_height 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
        set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_$flavour]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
if {$macros != 4} { error "floorplan: expected four SRAMs, found $macros" }
set sram_area [expr {$macros * $macro_width * $macro_height}]

set utilization $::env(LBANK_UTILIZATION)
set growth $::env(LBANK_AREA_GROWTH)
set halo $::env(LBANK_MACRO_HALO_UM)
set halo_x $::env(LBANK_MACRO_HALO_X_UM)
set margin $::env(LBANK_CORE_MARGIN_UM)
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set final_area [expr {($cell_area + $scan_area) * $growth}]
set core_area [expr {$final_area / $utilization + $sram_area}]
set core_height [expr {ceil((2 * $macro_height + $halo + $::env(LBANK_BAND_UM)) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
# The top's shape, with its channel limit, spine and edge band, bounds the partition's width from below
# (scripts/flow/top_shape.tcl). LBANK_TOP_SHAPE = 0 drops that bound, for outlines that give up the shape.
set min_core_width [expr {2 * ($macro_width + $halo_x) + 14}]
if {$::env(LBANK_TOP_SHAPE)} {
    source $::env(PROJECT_ROOT)/scripts/flow/top_shape.tcl
    set top_width [top_shape::min_width $die_height [top_shape::settings $::env(PROJECT_ROOT)/flow/gcu/config.mk]]
    set min_core_width [expr {max($top_width - 2 * $margin, $min_core_width)}]
}

# The column between the SRAM pin edges carries every vertical wire between the spine band and the
# lower SRAMs on M3, so its width, not the cell area, can set the core width.
set column_width [expr {2 * $macro_width + $::env(LBANK_COLUMN_UM)}]
if {$column_width > max($core_area / $core_height, $min_core_width)} {
    puts [format "floorplan: the %.0f um column sets the width, not the %.0f%% utilization" $::env(LBANK_COLUMN_UM) [expr {100 * $utilization}]]
}
set core_width [expr {max($core_area / $core_height, $min_core_width, $column_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: cells %.0f um2, scan +%.0f um2, x%.2f growth, SRAM %.0f um2" $cell_area $scan_area $growth $sram_area]
puts [format "floorplan: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um, expected utilization %.1f%% at the end" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
    [expr {100.0 * $final_area / ($core_width * $core_height - $sram_area)}]]
