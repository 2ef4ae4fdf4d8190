# Clock gates and clock leaves placed at their registers, and clock gate enables with a sharp edge
# The tree builder balances each gate's branch as a whole, so a gate's clock pin comes as early as the
# branch below it is deep. A gate that drives hundreds of registers over a long box therefore sees its
# clock 250 to 340 ps before the registers' mean arrival, and its enable, timed against that pin, loses
# the same time. Split into one copy per group of nearby registers, each gate drives a short branch and
# its clock pin comes late.

namespace eval clock_gates {}

proc clock_gates::is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_gates::gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[clock_gates::is_gate $inst]} { lappend found $inst }
    }
    return $found
}

proc clock_gates::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# A buffer whose output drives nothing: the tree builder's dummy load
proc clock_gates::dummy {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { return 0 }
    }
    return 1
}

proc clock_gates::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Half perimeter of the pins' box in database units
proc clock_gates::span {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clock_gates::points {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "clock_gates: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location" }
        lappend points [list $iterm $x $y]
    }
    return $points
}

# Pins in groups of at most limit that span at most span um, cut at the median across the longer side
proc clock_gates::bisect {iterms limit span} {
    set points [clock_gates::points $iterms]
    set block [ord::get_db_block]
    if {[llength $iterms] < 2 || ([llength $iterms] <= $limit
        && [$block dbuToMicrons [clock_gates::span $points]] <= $span)} {
        return [list $iterms]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 0 }]
    set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
    return [concat [clock_gates::bisect $first $limit $span] [clock_gates::bisect $second $limit $span]]
}

proc clock_gates::place {inst iterms} {
    set points [clock_gates::points $iterms]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A copy of inst beside it, on the same input nets, driving iterms from a net of its own
proc clock_gates::copy {inst output_pin iterms index} {
    set block [ord::get_db_block]
    set name "[$inst getName]_split$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    if {$copy eq "NULL"} { error "clock_gates: cannot create $name" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm $output_pin] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    clock_gates::place $copy $iterms
    return $copy
}

# Gates hung on their parent gate's clock, beside it instead of below it
# Only for a gate whose enable implies its parent's: the parent then never stops a clock that the gate
# would pass, and the gate's registers see the same edges. Each name must sit behind a gate.
proc clock_gates::hoist {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![clock_gates::is_gate $inst]} { error "clock_gates: no clock gate $name" }
        set clock [$inst findITerm CLK]
        set driver [clock_gates::driver [$clock getNet]]
        if {$driver eq "" || ![clock_gates::is_gate [$driver getInst]]} {
            error "clock_gates: $name is not behind a clock gate"
        }
        set parent [$driver getInst]
        set root [[$parent findITerm CLK] getNet]
        $clock disconnect
        $clock connect $root
        puts "clock_gates: $name moved beside [$parent getName], on [$root getName]"
    }
}

# Each gate named by patterns with more than limit loads, or loads over more than span um, split into
# one copy per group
# The tree builder balances each copy's branch against the rest in steps of a delay buffer, so the
# registers' arrivals move against each other: with every gate of top route 3 over 64 registers split,
# hold repair at the tree doubled. Only the gates whose enables need the time are named.
proc clock_gates::split {patterns limit span} {
    set gates 0
    set copies 0
    foreach gate [clock_gates::gates] {
        set named 0
        foreach pattern $patterns {
            if {[string match $pattern [$gate getName]]} { set named 1 }
        }
        if {!$named} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set groups [clock_gates::bisect [clock_gates::loads $output] $limit $span]
        if {[llength $groups] < 2} continue
        incr gates
        clock_gates::place $gate [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            clock_gates::copy $gate GCLK $group [incr index]
            incr copies
        }
    }
    puts "clock_gates: $gates gates split, $copies copies added (at most $limit loads over $span um each)"
}

# Clock leaves whose registers span more than span um: one copy of the leaf buffer per group
# Registers and clock gates of the kit take the clock on pin CLK. The tree builder clusters only the
# large nets: a leaf of the top's free-running registers held ten of them over 77 by 89 um on one BUFx8
# (248 ps at the typical corner against 60).
proc clock_gates::split_leaves {span} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [$net getName] $net }
        }
    }
    set leaves 0
    set copies 0
    dict for {name net} $nets {
        set driver [clock_gates::driver $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        # A leaf drives only registers and gates. The tree builder's dummy loads (a buffer whose output
        # drives nothing) do not make a net a branch: on top route 9 one hung on the free-running
        # registers' leaf, so that leaf, spread over 81 um, was never split and its registers missed the
        # clock slew and port skew limits. A leaf that is split loses its dummy loads, which balanced
        # it as it was and would keep a wire across its old span.
        set loads {}
        set dummies {}
        set sinks 1
        foreach iterm [clock_gates::loads $net] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set sinks 0
            } elseif {[string match BUF* [[$load getMaster] getName]]} {
                if {[clock_gates::dummy $load]} { lappend dummies $load } else { set sinks 0 }
                continue
            }
            lappend loads $iterm
        }
        if {!$sinks} continue
        set groups [clock_gates::bisect $loads 1000000 $span]
        if {[llength $groups] < 2} continue
        foreach dummy $dummies { odb::dbInst_destroy $dummy }
        incr leaves
        clock_gates::place $buffer [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            clock_gates::copy $buffer Y $group [incr index]
            incr copies
        }
    }
    puts "clock_gates: $leaves clock leaves split, $copies buffers added (at most $span um each)"
}

# A buffer beside the driver of each clock gate enable whose edge at the gate is slower than limit ps
# Setup repair left such a net alone on top route 3: an OAI21x1, the largest OAI21 and already SLVT,
# drove one enable over 20 fF with a 217 ps edge, and the gate's setup time follows the edge (91.7 ps
# there, about 50 ps at a sharp one).
proc clock_gates::buffer_enables {limit cell} {
    set done {}
    set count 0
    foreach gate [clock_gates::gates] {
        set enable [$gate findITerm ENA]
        set net [$enable getNet]
        if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver [clock_gates::driver $net]
        if {$driver eq "" || [clock_gates::is_gate [$driver getInst]]} continue
        set worst 0.0
        foreach iterm [clock_gates::loads $net] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} { error "clock_gates: no timing pin for [[$iterm getInst] getName]" }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit} continue
        lassign [$driver getAvgXY] found x y
        set block [ord::get_db_block]
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
            -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
            -buffer_name enable_buffer -net_name enable_net
        incr count
    }
    puts "clock_gates: $count gate enables buffered at their driver (edge over $limit ps)"
}
