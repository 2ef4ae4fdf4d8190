# Flat timing across the hierarchy: the top's and the partition's final netlists and extracted
# parasitics in one session, for one corner and one mode
# FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST
# FLAT_PART_SPEF FLAT_OUT=dir sta -no_init -exit scripts/flow/flat_timing.tcl

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_OUT} {
    if {![info exists ::env($name)]} {
        puts "FLAT FAIL $name is not set"
        exit 1
    }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FLAT FAIL $::env($name) is not readable"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# Libraries of one corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set suffix {slow SS fast FF typical TT}
if {![info exists suffix($corner)]} {
    puts "FLAT FAIL unknown corner $corner"
    exit 1
}
# Run in sta: OpenROAD's link wants a technology LEF, and its message filter is not in sta.
if {[info commands suppress_message] ne ""} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
}
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_*_${vt}_$suffix($corner)_nldm_*.lib*] {
        if {[string match *FAKE* $lib]} continue
        if {[string match *_SEQ_* $lib]} { set lib $::env(SETUP_DIR)/liberty/[file tail $lib] }
        read_liberty $lib
    }
}
read_liberty $kit/fakeram7_64x256.lib

# Both netlists, linked flat
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gcu
# Port budgets count from the propagated tree's mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc constraints/gcu_$mode.sdc

# Parasitics of the top and of each partition copy
read_spef $::env(FLAT_TOP_SPEF)
set copies [get_cells -filter "ref_name == lbank" *]
if {[llength $copies] != 8} {
    puts "FLAT FAIL expected 8 lbank copies, found [llength $copies]"
    exit 1
}
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_PART_SPEF)
}
set_propagated_clock [all_clocks]

# Whole design
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -max >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt

# Paths across the partition boundary, both ways
set boundary [get_pins -of_objects $copies]
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_max.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_min.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_max.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_min.rpt

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $corner $mode [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
