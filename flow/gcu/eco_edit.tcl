# Sign-off's uncertainty on the clocks and the partitions' clock pins (port_hold.tcl): a database whose
# SDC still holds the global route margins would be repaired against them.
source $::env(FLOW_GCU)/port_hold.tcl
port_hold::signoff_uncertainty

# Clock gate enables ahead of the repair, at the slow corner
# The clock tree stage places the gates at their registers (clock_gates.tcl), so the ECO moves no clock
# buffers; this report shows where the enables stand before repair.
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend enables [get_pins "[$inst getName]/ENA"] }
}
report_checks -to $enables -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
