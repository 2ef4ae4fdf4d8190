# Delay chains of the clock tree shortened to the slow corner's arrivals
# The tree builder balances the clock gates' branches with chains of delay buffers. On top route 5's
# placement it put 26, 14 and 13 buffers ahead of the core's gates, whose registers then took the clock
# about 170 ps after the return buffer's (825 against 655 ps at the slow corner), and every path from
# the core into the partitions and the return buffer's gate enables lost that much. Each chain is cut
# back, nearest the root first, until the earliest tenth of its registers meets the mean of the
# registers that no chain delays. Chains are only shortened, never lengthened.

namespace eval clock_trim {}

proc clock_trim::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_trim::is_delay {inst} {
    return [expr {$inst ne "" && [string match *delaybuf_* [$inst getName]]}]
}

proc clock_trim::output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [[$inst findITerm GCLK] getNet] }
    if {[string match BUF* $master] || [string match *INV* $master]} { return [[$inst findITerm Y] getNet] }
    return "NULL"
}

# Register clock pins and tree cells below a net, through buffers, inverters and clock gates
proc clock_trim::cone {net} {
    set pins {}
    set cells {}
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set output [clock_trim::output $inst]
            if {$output ne "NULL"} {
                lappend cells $inst
                lappend stack $output
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return [list $pins $cells]
}

proc clock_trim::chain {head} {
    set chain [list $head]
    while 1 {
        set loads {}
        foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![clock_trim::is_delay [lindex $loads 0]]} break
        lappend chain [lindex $loads 0]
    }
    return $chain
}

proc clock_trim::arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc clock_trim::mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [clock_trim::arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

proc clock_trim::earliest {pins fraction} {
    set values [lsort -real [lmap pin $pins {clock_trim::arrival $pin}]]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# A delay buffer taken out: its loads move to its input net
proc clock_trim::remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc clock_trim::trim {port_name fraction} {
    set block [ord::get_db_block]
    lassign [clock_trim::cone [[$block findBTerm $port_name] getNet]] pins cells

    # Registers that no chain delays set the target
    set heads {}
    set delayed {}
    foreach inst $cells {
        if {![clock_trim::is_delay $inst] || [clock_trim::is_delay [clock_trim::driver [[$inst findITerm A] getNet]]]} continue
        lappend heads [list [$inst getName] [clock_trim::arrival "[$inst getName]/A"]]
        foreach pin [lindex [clock_trim::cone [[[lindex [clock_trim::chain $inst] end] findITerm Y] getNet]] 0] {
            dict set delayed $pin 1
        }
    }
    set free [lmap pin $pins {expr {[dict exists $delayed $pin] ? [continue] : $pin}}]
    if {![llength $free]} { error "clock_trim: every register on $port_name is behind a delay chain" }
    set target [clock_trim::mean $free]
    puts [format "clock_trim: %d of %d registers on %s behind no delay chain, mean %.1f ps" \
        [llength $free] [llength $pins] $port_name $target]

    set removed 0
    foreach entry [lsort -real -index 1 $heads] {
        set chain [clock_trim::chain [$block findInst [lindex $entry 0]]]
        set last [lindex $chain end]
        set below [lindex [clock_trim::cone [[$last findITerm Y] getNet]] 0]
        if {![llength $below]} continue
        set early [clock_trim::earliest $below $fraction]
        set step [expr {([clock_trim::arrival "[$last getName]/Y"] - [clock_trim::arrival "[lindex $entry 0]/A"]) / [llength $chain]}]
        set count [expr {min([llength $chain], int(floor(($early - $target) / $step + 0.5)))}]
        if {$count <= 0} continue
        foreach inst [lrange $chain 0 [expr {$count - 1}]] { clock_trim::remove $inst }
        incr removed $count
        puts [format "clock_trim: %s, %d of %d buffers out (%.1f ps each), %d registers from %.1f ps" \
            [lindex $entry 0] $count [llength $chain] $step [llength $below] $early]
        estimate_parasitics -placement
    }
    puts "clock_trim: $removed delay buffers removed on $port_name"
}

# The reset register's clock taken from an earlier point of the tree
# The reset register drives the outputs' valid and ready gating, the clock gates' enables and every
# synchronous reset through a buffer tree of about 400 ps at SS. On top route 7's tree it took the clock
# at 664 ps, 44 ps after the registers' mean, behind the same delay chain as the free-running registers,
# and its paths to l2fill_ready, l2req_valid and the coalescer's gate enable were the worst of the
# design. Its clock pin moves to the net of a buffer of the ungated tree (no clock gate or inverter on
# the way from the port) whose arrival lies up to 40 ps before the registers' mean less the lead, the
# one nearest the register. Sign-off keeps registers on port paths within 5% of the period of the mean
# (55.6 ps at 900 MHz), and this register is on port paths, so the lead stays under that.
proc clock_trim::early_register {port_name inst_name lead} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "clock_trim: no register $inst_name" }
    set port_net [[$block findBTerm $port_name] getNet]
    set mean [clock_trim::mean [lindex [clock_trim::cone $port_net] 0]]
    set target [expr {$mean - $lead}]
    set pin "$inst_name/CLK"
    set now [clock_trim::arrival $pin]
    if {$now <= $target} {
        puts [format "clock_trim: %s at %.1f ps, already %.1f ps before the mean" $inst_name $now [expr {$mean - $now}]]
        return
    }
    lassign [$inst getLocation] x y
    set best ""
    set stack [list $port_net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} continue
            set output [[$cell findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend stack $output
            set arrival [clock_trim::arrival "[$cell getName]/Y"]
            if {$arrival > $target || $arrival < $target - 40.0} continue
            lassign [$cell getLocation] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $output $cell $arrival] }
        }
    }
    if {$best eq ""} { error "clock_trim: no buffer of the ungated tree on $port_name arrives within 40 ps before [format %.1f $target] ps" }
    lassign $best distance net cell arrival
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    puts [format "clock_trim: %s from %.1f to %.1f ps (registers' mean %.1f ps), from %s to %s of %s (%s, %.1f um away)" \
        $inst_name $now [clock_trim::arrival $pin] $mean [$old getName] [$net getName] [$cell getName] \
        [[$cell getMaster] getName] [$block dbuToMicrons $distance]]
}
