# Sign-off view of a stage's database: slow corner, the mode's SDC as committed, no stage margin
# REPORT_ODB=... REPORT_SDC=constraints/lbank_func.sdc SETUP_DIR=build/setup \
#   openroad -no_init -exit scripts/flow/report_stage.tcl
# Prints setup WNS and TNS, the worst paths, cell counts and the SLVT share (at most 32% of cells).

foreach name {REPORT_ODB REPORT_SDC SETUP_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "REPORT FAIL $name is not set or does not exist"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

# After the tree, port budgets count from the measured mean arrival
set stage [lindex [split [file tail $::env(REPORT_ODB)] _] 0]
if {$stage >= 4} { set ::clock_tree_built 1 }
read_sdc $::env(REPORT_SDC)
# Each level has its own layer model, named by the design
set layer_rc $::env(SETUP_DIR)/layer_rc_[$block getName].tcl
if {![file readable $layer_rc]} {
    puts "REPORT FAIL $layer_rc is not readable"
    exit 1
}
source $layer_rc
if {$stage >= 5 && [info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

puts "REPORT [file tail $::env(REPORT_ODB)] with [file tail $::env(REPORT_SDC)], slow corner, sign-off uncertainty"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Cells by threshold flavour
source $::env(SETUP_DIR)/vt_groups.tcl
foreach vt {LVT RVT SLVT} {
    foreach cell $vt_cells($vt) { set flavour_of($cell) $vt }
}
array set count {LVT 0 RVT 0 SLVT 0 other 0}
set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr total
    incr count([expr {[info exists flavour_of($master)] ? $flavour_of($master) : "other"}])
}
puts [format "REPORT cells %d (LVT %d, RVT %d, SLVT %d, other %d), SLVT share %.1f%%" \
    $total $count(LVT) $count(RVT) $count(SLVT) $count(other) [expr {100.0 * $count(SLVT) / $total}]]
if {$count(SLVT) > 0.32 * $total} { puts "REPORT FAIL SLVT share over 32%" }
