# Clock arrivals of the top's registers and the partitions, balanced by delay chains at the clock ports
# The partitions' clock pins are taken off clk before the tree is built, and get a short tree of their
# own from the port afterwards. Whichever side is early, the top's registers or the partitions'
# internal registers (clock pin plus the view's insertion delay), is then delayed at its root, above
# every clock gate, so that no gate's enable pays for the balance. clk_ctl is delayed at its port to
# clk's mean, since the crossings between the two are timed in one period.

namespace eval clock_balance {}

proc clock_balance::corners {} {
    return [sta::scenes]
}

proc clock_balance::partitions {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "lbank"} { lappend found $inst }
    }
    if {![llength $found]} { error "clock_balance: no lbank instance" }
    return $found
}

# The partitions' internal insertion delay at each corner, the mean of the view's early and late rise
proc clock_balance::insertion {} {
    set found {}
    foreach {corner variable} {slow LBANK_SLOW_LIB fast LBANK_FAST_LIB} {
        set stream [open $::env($variable)]
        set text [read $stream]
        close $stream
        set values [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
        if {[llength $values] != 4} { error "clock_balance: no clock insertion delay in $::env($variable)" }
        dict set found $corner [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
    }
    return $found
}

proc clock_balance::detach {} {
    foreach inst [clock_balance::partitions] { [$inst findITerm clk] disconnect }
    puts "clock: [llength [clock_balance::partitions]] partition clock pins off the tree"
}

# The partitions' own tree: a buffer at the port drives, through two repeaters, a hub at the middle of
# the spine, which drives through one repeater each a west and an east buffer halfway to the partition
# columns, each of which drives the buffers of its two columns, and each column buffer the two
# partitions that face each other across the spine. The branches are mirror images, so the eight pins
# are clocked alike. Places come from the pins.
proc clock_balance::attach {port_name master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_balance: no $master_name" }
    set port [$block findBTerm $port_name]

    set columns {}
    set heights {}
    foreach inst [clock_balance::partitions] {
        set box [[$inst findITerm clk] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend columns $x [$inst findITerm clk]
        lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer [dict keys $columns]]
    if {[llength $xs] != 4} { error "clock_balance: partition clock pins in [llength $xs] columns" }
    set spine [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    set west [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set east [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

    lassign [clock_balance::port_site $port $master] port_x port_y
    set source [clock_balance::tree_buffer $master "${port_name}_partitions" [$port getNet] $port_x $port_y]
    set hub_x [expr {($west + $east) / 2}]
    set hub [clock_balance::tree_run $master "${port_name}_partitions_trunk" $source $port_x $port_y $hub_x $spine 2]
    set hub [clock_balance::tree_buffer $master "${port_name}_partitions_hub" $hub $hub_x $spine]
    set sides {}
    foreach side {west east} x [list $west $east] {
        set run [clock_balance::tree_run $master "${port_name}_partitions_${side}_run" $hub $hub_x $spine $x $spine 1]
        lappend sides [clock_balance::tree_buffer $master "${port_name}_partitions_$side" $run $x $spine]
    }
    foreach x $xs index {0 1 2 3} {
        set column [clock_balance::tree_buffer $master "${port_name}_partitions_column$index" \
            [lindex $sides [expr {$index / 2}]] $x $spine]
        foreach pin [dict get $columns $x] { $pin connect $column }
    }
    set ::clock_balance::trunk "${port_name}_partitions"
}

# Repeaters evenly along a straight run of the trunk, short of its end
# Unrepeated, the 170 um from the port to the hub and the 125 um runs to each side took 40 ps more after
# routing than the placement estimate gave at FF, so the partitions were clocked late and their inputs
# missed hold at sign-off.
proc clock_balance::tree_run {master name net x0 y0 x1 y1 count} {
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
        set net [clock_balance::tree_buffer $master "${name}_$index" $net $x $y]
    }
    return $net
}

# A clock buffer centred on x y, fed from net, driving a new net that it returns
proc clock_balance::tree_buffer {master name net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc clock_balance::port_site {port master} {
    set block [ord::get_db_block]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    return [list $x $y]
}

# Mean arrival of the partitions' internal registers: clock pin plus the view's insertion delay
proc clock_balance::partition_arrival {corner} {
    sta::worst_slack_cmd max
    set times {}
    foreach inst [clock_balance::partitions] {
        set pin [get_pins [$inst getName]/clk]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend times [sta::time_sta_ui [dict get $arrivals clk $corner]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + [dict get $::clock_balance::insertion $corner]}]
}

proc clock_balance::report {} {
    set ::clock_balance::insertion [clock_balance::insertion]
    foreach corner [clock_balance::corners] {
        set pins {}
        foreach inst [clock_balance::partitions] {
            set pin [get_pins [$inst getName]/clk]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $arrivals clk $corner]} { lappend pins [sta::time_sta_ui [dict get $arrivals clk $corner]] }
        }
        set line [format "clock: %s clk %.1f ps, clk_ctl %.1f ps" $corner \
            [mean_clock_arrival clk $corner] [mean_clock_arrival clk_ctl $corner]]
        if {[llength $pins]} {
            append line [format ", partition clock pins %.1f to %.1f ps, their registers %.1f ps" \
                [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
                [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $::clock_balance::insertion $corner]}]]
        }
        puts $line
    }
}

# count buffers between a port's net and the loads on it that are not in keep
proc clock_balance::insert {port_name master count keep} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    lassign [clock_balance::port_site $port $master] x y
    for {set added 0} {$added < $count} {incr added} {
        set index [incr ::clock_balance::count]
        set name "${port_name}_delay_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set root [$port getNet]
        foreach iterm [$root getITerms] {
            if {[[$iterm getInst] getName] in $keep} continue
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [expr {$y - ($index % 8) * [$master getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement
}

# The last buffer that insert added, taken out again
proc clock_balance::remove {port_name} {
    set block [ord::get_db_block]
    set name "${port_name}_delay_$::clock_balance::count"
    set buffer [$block findInst $name]
    set net [$block findNet "${name}_net"]
    set root [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $root
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr ::clock_balance::count -1
    estimate_parasitics -placement
}

# Delay the early side at the slow corner until it is within half a buffer of the late one. Each
# measurement times the whole design, so the chain grows by the count that the delay of one added
# buffer predicts, and then by single buffers. early and late are commands that return an arrival.
# A gap smaller than the first buffer's overshoot is left as it is.
proc clock_balance::chain {port_name master_name keep early late} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_balance: no $master_name" }
    set corner [lindex [clock_balance::corners] 0]
    set ::clock_balance::count 0
    set target [{*}$late $corner]
    set arrival [{*}$early $corner]
    if {$target - $arrival <= 0} { return [list 0 0.0 [expr {$arrival - $target}]] }

    set before $arrival
    clock_balance::insert $port_name $master 1 $keep
    set arrival [{*}$early $corner]
    set first [expr {$arrival - $before}]
    if {$first <= 0} { error "clock_balance: a $master_name adds no delay at $port_name" }
    if {$arrival - $target > $target - $before} {
        clock_balance::remove $port_name
        return [list 0 $first [expr {$before - $target}]]
    }
    if {$target - $arrival <= $first / 2} { return [list 1 $first [expr {$arrival - $target}]] }

    # The first buffer's delay is not the step (14.4 ps against 24.4 on clk_ctl), so the step is the second's
    set before $arrival
    clock_balance::insert $port_name $master 1 $keep
    set arrival [{*}$early $corner]
    set step [expr {$arrival - $before}]
    if {$step <= 0} { error "clock_balance: a $master_name adds no delay at $port_name" }

    set count [expr {int(round(($target - $arrival) / $step))}]
    if {$count > 0} {
        clock_balance::insert $port_name $master $count $keep
        set arrival [{*}$early $corner]
    }
    while {$target - $arrival > $step / 2 && $::clock_balance::count < 60} {
        clock_balance::insert $port_name $master 1 $keep
        set arrival [{*}$early $corner]
    }
    return [list $::clock_balance::count $step [expr {$arrival - $target}]]
}

proc clock_balance::balance {master_name} {
    set ::clock_balance::insertion [clock_balance::insertion]
    set registers {mean_clock_arrival clk}
    set partitions clock_balance::partition_arrival

    # The top's tree sits behind every load of the clk port except the partitions' tree, and the other way round
    set others {}
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[[$iterm getInst] getName] ne $::clock_balance::trunk} { lappend others [[$iterm getInst] getName] }
    }
    lassign [clock_balance::chain clk $master_name [list $::clock_balance::trunk] $registers $partitions] count step offset
    if {$count} {
        puts [format "clock: %d buffers of %.1f ps ahead of the top's clk tree, %.1f ps from the partitions' registers" $count $step $offset]
    } else {
        lassign [clock_balance::chain clk $master_name $others $partitions $registers] count step offset
        puts [format "clock: %d buffers of %.1f ps ahead of the partitions' clk tree, %.1f ps from the top's registers" $count $step $offset]
    }

    lassign [clock_balance::chain clk_ctl $master_name {} {mean_clock_arrival clk_ctl} {mean_clock_arrival clk}] count step offset
    puts [format "clock: %d buffers of %.1f ps on clk_ctl, %.1f ps from clk's mean" $count $step $offset]
}
