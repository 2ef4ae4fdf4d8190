# Top scan chains, stitched by location once global placement has placed the flops
# Bits 0 to 31 of the scan ports already run through the partitions in the RTL. The top's own flops go
# into the remaining bits, one chain to a column of equal flop count, west to east.
source $::env(PROJECT_ROOT)/scripts/flow/scan.tcl

namespace eval gcu_scan {}

# Clock port behind a clock pin, through clock gates and any buffer or inverter
proc gcu_scan::domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set net [$pin getNet] }
        }
    }
    error "scan: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc gcu_scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer between a scan port bit and its chain, at the pin
proc gcu_scan::buffer_port {bterm master} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set label "scan_port_[string map {[ _ ] {}} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $master $label]
    set inner [odb::dbNet_create $block "${label}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set db [ord::get_db]
set row [expr {10 * [$block getDbUnitsPerMicron]}]
set first_bit 32
set chains 12
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Flops with place, clock net and clock domain, west to east
set placed {}
foreach flop [scan::flops] {
    if {![$flop isPlaced]} { error "scan: [$flop getName] is not placed" }
    set clock [$flop findITerm CLK]
    lappend placed [list $flop {*}[gcu_scan::center $flop] [[$clock getNet] getName] [gcu_scan::domain $clock]]
}
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
set domains [lsort -unique [lmap entry $placed { lindex $entry 4 }]]
if {[llength [lsearch -all -inline -not $domains clk*]]} { error "scan: flops on clocks $domains" }

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set members [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

    # Order of the clock groups: every clk group before every clk_ctl group, each domain south to north
    # by the group's mean height, so that a chain changes clock at most once
    array unset heights
    array unset group_domain
    foreach entry $members {
        lassign $entry flop x y clock domain
        lappend heights($clock) $y
        set group_domain($clock) $domain
    }
    set rank {}
    foreach clock [array names heights] {
        set mean [expr {[tcl::mathop::+ {*}$heights($clock)] / double([llength $heights($clock)])}]
        lappend rank [list $clock [expr {$group_domain($clock) eq "clk" ? 0 : 1}] $mean]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $rank]] {
        dict set order [lindex $entry 0] [dict size $order]
    }

    # Serpentine rows of 10 um inside each group; lsort is stable
    set walk {}
    foreach entry $members {
        lassign $entry flop x y clock domain
        set band [expr {$y / $row}]
        lappend walk [list $flop [expr {$band % 2 ? -$x : $x}] $band [dict get $order $clock] $domain]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 3 $walk]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no scan port bit $bit" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $scan_in connect $net
    }
    set previous ""
    foreach entry $walk {
        lassign $entry flop x band group domain

        # Lockup latch where the chain leaves clk for clk_ctl. It is open while the launching clock is
        # low, so the clk_ctl flop still takes the old bit however its clock is skewed against clk.
        if {$previous ne "" && [lindex $previous 1] ne $domain} {
            set launch [lindex $previous 0]
            regexp {_(ASAP7_75t_\w+)$} [[$launch getMaster] getName] -> flavour
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_$flavour] "scan_lockup_$bit"]
            set latched [odb::dbNet_create $block "scan_lockup_${bit}_q"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            $latch setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
            $latch setPlacementStatus PLACED
            set net $latched
            incr lockups
            puts "scan: chain $bit goes from [lindex $previous 1] to $domain through [$latch getName]"
        }

        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
        set previous [list $flop $domain]
    }

    # scan_out was tied low in the RTL until now
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL"} { scan::prune $tie_net }

    gcu_scan::buffer_port $scan_in $port_buffer
    gcu_scan::buffer_port $scan_out $port_buffer
    puts "scan: chain $bit has [llength $walk] flops in [dict size $order] clock groups"
}
puts "scan: $total flops in $chains chains from bit $first_bit, $lockups lockup latches"

global_connect
estimate_parasitics -placement
