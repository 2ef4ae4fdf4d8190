# SRAM clocks, taken off the tree before it is built and hung early on it afterwards
# The tree builder balances the SRAMs with the registers and then clocks them 40 to 70 ps late, which
# would need hold buffers on every SRAM input. Each SRAM gets its own clock buffer instead, fed from the
# clock net of the nearest leaf clock gate, so it is clocked well ahead of the registers. Its inputs
# from the fill register then meet the 50 ps hold without delay cells, and the grant inputs keep
# enough setup because the top's budget leaves the partition 40% of the cycle.

namespace eval sram_clock {}

proc sram_clock::srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc sram_clock::detach {} {
    set ::sram_clock::nets {}
    foreach sram [sram_clock::srams] {
        set pin [$sram findITerm clk]
        dict set ::sram_clock::nets [$sram getName] [[$pin getNet] getName]
        $pin disconnect
    }
    puts "sram_clock: [dict size $::sram_clock::nets] SRAM clock pins off the tree"
}

proc sram_clock::pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_clock::attach {buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} { error "sram_clock: no $buffer_master" }

    # Leaf gates: every clock gate except the one that drives the SRAMs' own clock net
    set roots [lsort -unique [dict values $::sram_clock::nets]]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[[$inst findITerm GCLK] getNet] getName] in $roots} continue
        lappend gates $inst
    }
    if {![llength $gates]} { error "sram_clock: no leaf clock gate" }

    foreach sram [sram_clock::srams] {
        set pin [$sram findITerm clk]
        lassign [sram_clock::pin_center $pin] x y
        set best ""
        foreach gate $gates {
            lassign [sram_clock::pin_center [$gate findITerm CLK]] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
        set tap [[$best findITerm CLK] getNet]

        set name "sram_clkbuf_[string map {. _} [$sram getName]]"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        foreach mterm [$master getMTerms] {
            switch [$mterm getIoType] {
                INPUT { [$buffer findITerm [$mterm getName]] connect $tap }
                OUTPUT { [$buffer findITerm [$mterm getName]] connect $net }
            }
        }
        $pin connect $net
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "sram_clock: %s from %s (%s), %.1f um away" [$sram getName] [$tap getName] [$best getName] \
            [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
}
