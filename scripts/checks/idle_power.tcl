# Standard-cell power of one activity window, called by idle_power.py
if {[catch {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_db $::env(CHECK_ODB)
    read_spef $::env(CHECK_SPEF)

    # Loads and drivers are the mode's SDC, which names its parts from the repository root
    set here [pwd]
    cd $::env(CHECK_ROOT)
    foreach sdc $::env(CHECK_SDC) { source $sdc }
    cd $here

    read_vcd -scope $::env(CHECK_SCOPE) $::env(CHECK_VCD)

    # Macros and hardened partitions are left out, and so are cells with no Liberty (taps, fill)
    set cells {}
    foreach inst [sta::network_leaf_instances] {
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if {[$master isBlock] || [$inst liberty_cell] eq "NULL"} continue
        lappend cells $inst
    }

    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach inst $cells {
        lassign [sta::instance_power $inst [sta::cmd_scene]] cell_internal cell_switching cell_leakage
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set leakage [expr {$leakage + $cell_leakage}]
    }

    # OpenSTA reports a pin's activity origin only once power has been computed
    set pins 0
    set annotated 0
    foreach inst $cells {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
        }
    }
} message]} {
    puts "Error: $message"
    exit 1
}
puts [format "POWER %.9g %.9g %.9g %.9g %d %d %d" [expr {$internal + $switching + $leakage}] $internal $switching $leakage [llength $cells] $annotated $pins]
