# Scan insertion on the database: DFFHQN to SDFH, then chains stitched by location
# SDFH has QN only, so every chain inverts at each flop. No lockup latch is needed: one clock, one edge.

namespace eval scan {}

# Swap every DFFHQN for the SDFH of the same drive and flavour. Until the chains are stitched, each
# flop's SI takes its own QN, so that no scan input floats. The registers named in exclude (RTL names)
# stay plain flops.
proc scan::swap {enable_port {exclude {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
        set name [$inst getName]
        if {[scan::register $name] in $exclude} {
            lappend kept $name
            continue
        }
        set twin [$db findMaster SDFHx${drive}_$flavour]
        if {$twin eq "NULL"} { error "scan: no SDFHx${drive}_$flavour" }
        foreach term {CLK D QN} {
            set net($term) [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach term {CLK D QN} {
            [$flop findITerm $term] connect $net($term)
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $net(QN)
        incr count
    }
    foreach register $exclude {
        if {![llength [lsearch -all -exact [lmap name $kept { scan::register $name }] $register]]} {
            error "scan: no flop of $register to keep out of the chains"
        }
    }
    puts "scan: swapped $count flops, kept [llength $kept] out of the chains ([join $kept {, }])"
    return $count
}

# The RTL register of a flop, without the suffix that synthesis appends
proc scan::register {name} {
    return [regsub {\$_.*$} $name {}]
}

# Remove a net that nothing reads any more, with the cells that only drove it, back to the tie cell
proc scan::prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$driver eq ""} { return }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        set net $next
    }
}

proc scan::flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Stitch placed flops into as many chains as the bus has bits. The die is cut into that many columns of
# equal flop count, west to east. In each column the flops of one clock net (one clock gate, before the
# tree is built) are walked together, in rows of row_um and alternating direction, because a hop between
# two gated branches carries their skew and would need a hold buffer at shift. bits names the bus bits
# to stitch (all of them by default), so that a level can pass other bits through to its blocks.
proc scan::stitch {in_port out_port {row_um 10.0} {bits {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![llength $bits]} {
        foreach bterm [$block getBTerms] {
            if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> name bit] && $name eq $in_port} { lappend bits $bit }
        }
        set bits [lsort -integer $bits]
    }
    set chains [llength $bits]
    if {$chains == 0} { error "scan: no $in_port bits" }
    foreach bit $bits {
        if {[$block findBTerm "$in_port\[$bit\]"] eq "NULL" || [$block findBTerm "$out_port\[$bit\]"] eq "NULL"} {
            error "scan: no $in_port\[$bit\] or $out_port\[$bit\]"
        }
    }

    set placed {}
    foreach flop [scan::flops] {
        if {![$flop isPlaced]} { error "scan: [$flop getName] is not placed" }
        set box [$flop getBBox]
        set clock [[[$flop findITerm CLK] getNet] getName]
        lappend placed [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set row [expr {round($row_um * $dbu)}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set column {}
        array unset centre
        foreach entry [lrange $placed $first $last] {
            lassign $entry flop x y clock
            set band [expr {$y / $row}]
            lappend column [list $flop [expr {$band % 2 ? -$x : $x}] $band $clock]
            lappend centre($clock) $y
        }

        # Clock groups south to north by their mean height; lsort is stable, so the walk stays inside each
        set rank {}
        foreach clock [array names centre] {
            lappend rank [list $clock [expr {[tcl::mathop::+ {*}$centre($clock)] / [llength $centre($clock)]}]]
        }
        set order {}
        foreach entry [lsort -real -index 1 $rank] { dict set order [lindex $entry 0] [dict size $order] }
        set column [lmap entry $column { linsert $entry end [dict get $order [lindex $entry 3]] }]
        set column [lsort -integer -index 1 $column]
        set column [lsort -integer -index 2 $column]
        set column [lsort -integer -index 4 $column]

        set bit [lindex $bits $chain]
        set scan_in [$block findBTerm "$in_port\[$bit\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$in_port\[$bit\]"]
            $scan_in connect $net
        }
        foreach entry $column {
            set flop [lindex $entry 0]
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
        }

        # scan_out was tied low in the RTL until now
        set scan_out [$block findBTerm "$out_port\[$bit\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        scan::prune $tie_net
        puts "scan: chain $bit has [llength $column] flops in [dict size $order] clock groups"
    }
}

# A buffer between each scan port bit and its chain, placed at the pin
# The ports are buffered in the floorplan, before the chains exist, so stitching leaves them bare.
proc scan::buffer_ports {port master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan: no $master_name" }
    set count 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> name bit] || $name ne $port} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set label "scan_port_${port}_$bit"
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
        incr count
    }
    puts "scan: $count $port bits buffered"
}
