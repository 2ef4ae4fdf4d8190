# RTL of the lbank partition, read by its synthesis (flow/lbank/config.mk) and its stage keys (flow/flow.mk)
LBANK_SOURCES = gcu_pkg.sv gcu_clock_gate.sv gcu_secded.sv \
	lbank_fill.sv lbank_sram.sv lbank_payload.sv lbank_grant.sv lbank_select.sv lbank_output.sv lbank.sv
