# Partition views for the top at one corner: Liberty timing model, and the abstract LEF with the slow one
# Run through ORFS's 'run' target, so that its environment names the corner's libraries.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$source.odb

# Functional SDC without its driving cell
# write_timing_model would count the clock port's driver into every arc and so hide hold at the top.
set stream [open $::env(LBANK_SDC)]
set text [read $stream]
close $stream
set sdc $views/lbank_views.sdc
set stream [open $sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $stream $line }
}
close $stream

set stage [scan [file tail $source] %d]
if {$stage >= 4} { set ::clock_tree_built 1 }
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} { set_propagated_clock [all_clocks] }

# write_timing_model adds source latency into the arcs; the top's own tree gives it.
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name lbank_$corner -cell_name lbank $views/lbank_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lbank.lef
}
puts "views: $corner from $source.odb[expr {[file exists $spef] ? " with $source.spef" : ""}] in $views"
