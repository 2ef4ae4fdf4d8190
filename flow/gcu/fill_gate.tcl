# Fill clock gate: two of its branch's delay buffers moved ahead of it
# l2fill_valid reaches the enable of u_core/u_fill_gate/u_icg through one OR3 with the port's 560 ps
# budget counted from the registers' mean clock arrival. The tree builder balanced the gate's two
# branches below it: the 18 fill-control flops behind five delay buffers, and the fill data gate
# (u_core/u_fill/u_data_gate/u_icg, 512 flops) behind two tree buffers. So the gate's own clock pin is
# early, and its enable loses that time (top route 1: -56.3 ps after the tree at 33 ps uncertainty).
# Here the first two delay buffers go ahead of the gate and the data gate hangs on the gated clock
# directly in place of its two tree buffers, which are removed. Both branches keep the buffer count
# that they had to their flops; the gate's clock pin is two buffers later. The clock-tree names are
# those that the tree builder gave in this flow; the step stops if the branch looks different.
namespace eval fill_gate {}

proc fill_gate::iterm {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "fill_gate: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "fill_gate: no pin $pin on $inst_name" }
    return $iterm
}

proc fill_gate::net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "fill_gate: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open" }
    return $net
}

# The instances that a net drives, by name
proc fill_gate::loads {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend names [[$iterm getInst] getName]
    }
    return [lsort $names]
}

proc fill_gate::move_delay {} {
    set block [ord::get_db_block]
    set gate u_core/u_fill_gate/u_icg
    set data_gate u_core/u_fill/u_data_gate/u_icg
    set gate_clk [fill_gate::iterm $block $gate CLK]
    set gate_out [fill_gate::net_of [fill_gate::iterm $block $gate GCLK]]

    # Below the gate: one delay chain and one tree buffer toward the data gate
    set chain {}
    set tree {}
    foreach name [fill_gate::loads $gate_out] {
        set master [[[$block findInst $name] getMaster] getName]
        if {![string match BUF* $master]} { error "fill_gate: the gated clock drives $name ($master), not a buffer" }
        if {[string match delaybuf_* $name]} { lappend chain $name } else { lappend tree $name }
    }
    if {[llength $chain] != 1 || [llength $tree] != 1} {
        error "fill_gate: the gated clock drives [fill_gate::loads $gate_out], not one delay chain and one tree buffer"
    }
    set first [lindex $chain 0]
    set second_net [fill_gate::net_of [fill_gate::iterm $block $first Y]]
    set second [fill_gate::loads $second_net]
    if {[llength $second] != 1 || ![string match delaybuf_* [lindex $second 0]]} { error "fill_gate: $first drives $second" }
    set second [lindex $second 0]
    set third_net [fill_gate::net_of [fill_gate::iterm $block $second Y]]
    set third [fill_gate::loads $third_net]
    if {[llength $third] != 1} { error "fill_gate: $second drives $third" }
    set third [lindex $third 0]

    set top_buffer [lindex $tree 0]
    set top_net [fill_gate::net_of [fill_gate::iterm $block $top_buffer Y]]
    set leaf_buffer [fill_gate::loads $top_net]
    if {[llength $leaf_buffer] != 1} { error "fill_gate: $top_buffer drives $leaf_buffer" }
    set leaf_buffer [lindex $leaf_buffer 0]
    set leaf_net [fill_gate::net_of [fill_gate::iterm $block $leaf_buffer Y]]
    if {[fill_gate::loads $leaf_net] ne [list $data_gate]} {
        error "fill_gate: $leaf_buffer drives [fill_gate::loads $leaf_net], not the data gate alone"
    }

    # Ahead of the gate: clock leaf -> first -> second -> gate
    set leaf_clock [fill_gate::net_of $gate_clk]
    $gate_clk disconnect
    set first_in [fill_gate::iterm $block $first A]
    $first_in disconnect
    $first_in connect $leaf_clock
    set third_in [fill_gate::iterm $block $third A]
    $third_in disconnect
    $gate_clk connect $third_net
    $third_in connect $gate_out

    # The data gate straight on the gated clock; its two tree buffers go
    set data_in [fill_gate::iterm $block $data_gate CLK]
    $data_in disconnect
    $data_in connect $gate_out
    foreach name [list $top_buffer $leaf_buffer] {
        odb::dbInst_destroy [$block findInst $name]
    }
    foreach net [list $top_net $leaf_net] { odb::dbNet_destroy $net }
    puts "fill_gate: $first and $second now drive $gate's clock; $data_gate on the gated clock, $top_buffer and $leaf_buffer removed"
}

# One more delay buffer of the control flops' chain ahead of the gate
# Used by the ECO on the routed top once the first move (move_delay) has run. The control flops keep
# their buffer count, and the fill data gate, straight on the gated clock, comes one buffer later, so
# its enable gains that time as well. With the chain's last buffer moved, the control flops hang on
# the gated clock.
proc fill_gate::move_one {} {
    set block [ord::get_db_block]
    set gate u_core/u_fill_gate/u_icg
    set data_gate u_core/u_fill/u_data_gate/u_icg
    set gate_clk [fill_gate::iterm $block $gate CLK]
    set clock_in [fill_gate::net_of $gate_clk]
    set gate_out [fill_gate::net_of [fill_gate::iterm $block $gate GCLK]]

    set head {}
    foreach name [fill_gate::loads $gate_out] {
        if {$name eq $data_gate} continue
        if {![string match delaybuf_* $name]} continue
        lappend head $name
    }
    if {[llength $head] != 1} { error "fill_gate: the gated clock drives [fill_gate::loads $gate_out]" }
    set head [lindex $head 0]
    set head_net [fill_gate::net_of [fill_gate::iterm $block $head Y]]

    set moved {}
    foreach iterm [$head_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend moved $iterm
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $gate_out
    }
    set head_in [fill_gate::iterm $block $head A]
    $head_in disconnect
    $head_in connect $clock_in
    $gate_clk disconnect
    $gate_clk connect $head_net
    puts "fill_gate: $head now ahead of $gate; its [llength $moved] loads on the gated clock"
}
