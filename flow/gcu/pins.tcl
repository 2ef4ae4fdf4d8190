# Top ports from the pin table, after a check of the netlist's ports against it
source $::env(PINS_TCL)
pins::check_block $::env(PIN_TABLE)
pins::place $::env(PIN_TABLE)

