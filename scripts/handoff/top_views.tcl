# Top views at one corner: Liberty timing model, and the abstract LEF with the slow one
# Run through ORFS's 'run' target with the top's configuration, so that its environment names the
# corner's libraries, the partition's among them.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEW_ODB)

# Functional SDC without its driving cell and port budgets
# write_timing_model would count the clock ports' driver into every arc and so hide hold at the chip.
# The budgets' reference search is a timing query, after which the model's clock-to-output arcs came out
# 22 to 36 ps longer in the partition's views.
set stream [open $::env(GCU_SDC)]
set text [read $stream]
close $stream
set sdc $views/gcu_views_$corner.sdc
set stream [open $sdc w]
foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match set_driving_cell* $line] || [regexp {^source .*_budget\.sdc$} $line]} continue
    puts $stream $line
}
close $stream

set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# write_timing_model adds source latency into the arcs; the chip's own tree gives it.
# It is the session's first timing query, as in the partition's views.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gcu_$corner -cell_name gcu $views/gcu_$corner.lib
report_clock_min_period
report_clock_latency -include_internal_latency
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gcu.lef
}
puts "views: $corner from [file tail $::env(VIEW_ODB)] with [file tail $::env(VIEW_SPEF)] in $views"
