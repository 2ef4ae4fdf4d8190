# SLVT share of one level's final database, by area and by count
# CHECK_ODB=... [CHECK_VT_GROUPS=build/setup/vt_groups.tcl] openroad -no_init -no_splash -exit scripts/checks/slvt_share.tcl

set name slvt_share
proc fail {message} {
    puts "CHECK FAIL $::name: $message"
    exit 1
}

set root [file normalize [file join [file dirname [info script]] ../..]]
set groups_file $root/build/setup/vt_groups.tcl
if {[info exists ::env(CHECK_VT_GROUPS)]} { set groups_file $::env(CHECK_VT_GROUPS) }
if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB is not set" }
if {![file readable $::env(CHECK_ODB)]} { fail "$::env(CHECK_ODB) is not readable" }
if {![file readable $groups_file]} { fail "Vt groups $groups_file are not readable (make setup)" }

# Vt groups of the technology set-up
if {[catch {source $groups_file} message]} { fail "cannot read $groups_file: $message" }
if {![info exists vt_cells(SLVT)] || ![llength $vt_cells(SLVT)]} { fail "$groups_file has no SLVT group" }
foreach group [array names vt_cells] {
    foreach cell $vt_cells($group) { set vt_of($cell) $group }
}

if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "cannot read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no design" }
set dbu [$block getDbUnitsPerMicron]

# Standard cells by group
# Physical-only cells (taps, fill, decap) carry no logic and are left out, as are macros and partitions.
foreach group [array names vt_cells] {
    set area($group) 0.0
    set count($group) 0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[$master isFiller] || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    set cell [$master getName]
    if {![info exists vt_of($cell)]} {
        if {$cell ni $unknown} { lappend unknown $cell }
        continue
    }
    set group $vt_of($cell)
    incr count($group)
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $unknown]} { fail "[llength $unknown] cells in no Vt group, such as [lrange $unknown 0 4]" }
set total_area 0.0
set total_count 0
foreach group [array names vt_cells] {
    set total_area [expr {$total_area + $area($group)}]
    incr total_count $count($group)
}
if {!$total_count} { fail "no standard cells in [file tail $::env(CHECK_ODB)]" }

# The requirement reads "32% of cells", so the count share is held to the limit as well as the area share.
set area_share [expr {100.0 * $area(SLVT) / $total_area}]
set count_share [expr {100.0 * $count(SLVT) / $total_count}]
set figure [format "%.1f%% of cell area, %.1f%% of cells (%d of %d) in %s (32%%)" \
    $area_share $count_share $count(SLVT) $total_count [file tail $::env(CHECK_ODB)]]
if {$area_share > 32.0 || $count_share > 32.0} { fail $figure }
puts "CHECK PASS $name: $figure"
