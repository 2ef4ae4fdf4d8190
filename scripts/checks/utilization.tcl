# Partition utilization on the final database
# CHECK_ODB=build/flow/lbank/results/asap7/lbank/base/6_final.odb openroad -no_init -no_splash -exit scripts/checks/utilization.tcl

set name utilization
proc fail {message} {
    puts "CHECK FAIL $::name: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB is not set" }
if {![file readable $::env(CHECK_ODB)]} { fail "$::env(CHECK_ODB) is not readable" }
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "cannot read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no design" }
set dbu [$block getDbUnitsPerMicron]

# Cell and SRAM areas
# Taps and tie cells count as cells. Fill, decap and the other physical-only classes do not.
set cell_area 0.0
set cells 0
set sram_area 0.0
set srams 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        if {![string match fakeram* [$master getName]]} { fail "[$inst getName] is a [$master getName], not an SRAM, so this is no partition database" }
        incr srams
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} continue
    if {[$master isFiller] || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
}
if {$unplaced} { fail "$unplaced instances are not placed" }
if {!$cells} { fail "no standard cells in [file tail $::env(CHECK_ODB)]" }
if {!$srams} { fail "no SRAM macros in [file tail $::env(CHECK_ODB)]" }

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= $sram_area} { fail [format "core %.0f um2 is no larger than the SRAMs' %.0f um2" $core_area $sram_area] }
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]

# Target 53%, with 51 to 55% accepted in the final layout
set figure [format "%.1f%% (%d cells, %.0f um2, over core %.0f um2 less %d SRAMs %.0f um2) in %s (51%% to 55%%)" \
    $utilization $cells $cell_area $core_area $srams $sram_area [file tail $::env(CHECK_ODB)]]
if {$utilization < 51.0 || $utilization > 55.0} { fail $figure }
puts "CHECK PASS $name: $figure"
