# Gate-level scan shift and four-state reset simulations
# From the project's root: make -f scripts/sim/sim.mk scan-sim xprop-sim sim-selftest, or included by the Makefile

SIM_MK := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= build/sim
SIM_LIBERTY = $(filter-out %_FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*))
SIM_MODELS = tb/gate/asap7_icg.v models/fakeram7_64x256.sv
SIM_CELLS = $(SIM_BUILD)/cells.v
IVERILOG = iverilog -g2012
SIM_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3

# Netlists: the stitched final netlist for the shift, the synthesized one for the reset
SIM_LBANK_RESULTS ?= build/flow/lbank/results/asap7/lbank/base
SIM_GCU_RESULTS ?= build/flow/gcu/results/asap7/gcu/base
SCAN_LBANK_NETLIST ?= $(SIM_LBANK_RESULTS)/6_final.v
# The top's database of record may be the ECO's variant (GCU_FINAL_RESULTS, from flow/gcu/gcu.mk)
SIM_GCU_FINAL_RESULTS ?= $(if $(GCU_FINAL_RESULTS),$(GCU_FINAL_RESULTS),$(SIM_GCU_RESULTS))
SCAN_GCU_NETLIST ?= $(SIM_GCU_FINAL_RESULTS)/6_final.v
XPROP_LBANK_NETLIST ?= $(SIM_LBANK_RESULTS)/1_2_yosys.v
XPROP_GCU_NETLIST ?= $(SIM_GCU_RESULTS)/1_2_yosys.v

# Top chains to shift, as a list such as 0-31. Anything but all is reported as a partial run.
SCAN_GCU_BITS ?= all

SCAN_LBANK_DIR ?= $(SIM_BUILD)/scan/lbank
SCAN_GCU_DIR ?= $(SIM_BUILD)/scan/gcu
XPROP_LBANK_DIR ?= $(SIM_BUILD)/xprop/lbank
XPROP_GCU_DIR ?= $(SIM_BUILD)/xprop/gcu

# A chain table from elsewhere, in place of the one traced from the netlist (sim-selftest only)
SCAN_LBANK_TABLE ?=

.PHONY: scan-sim scan-sim-lbank scan-sim-gcu xprop-sim xprop-sim-lbank xprop-sim-gcu sim-selftest

# Cell models from the kit's Liberty; Yosys leaves out the clock gates, which cell_models.py adds
$(SIM_CELLS):
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Scan shift of one level: $(1) top, $(2) netlist, $(3) folder, $(4) tracer options, $(5) block netlist,
# $(6) testbench defines, $(7) chain table
define scan_sim
	@test -f $(2) || { echo "scan-sim: no netlist $(2)"; exit 1; }
	@mkdir -p $(3)
	@echo "scan-sim: $(1) chains of $(2)"
	@$(if $(7),cp $(7) $(3)/chains.txt,$(SIM_PYTHON) scripts/sim/scan_chains.py --liberty $(SIM_LIBERTY) --top $(1) \
		--netlist $(2) $(4) --table $(3)/chains.txt --order $(3)/chains.order > $(3)/chains.log; \
		status=$$?; cat $(3)/chains.log; test $$status -eq 0 || exit $$status)
	@$(SIM_PYTHON) scripts/sim/cell_models.py --liberty $(SIM_LIBERTY) --models $(SIM_CELLS) --netlist $(2) $(5) \
		--output $(3)/cells_extra.v > /dev/null
	@echo "scan-sim: shift simulation in $(3)"
	@$(IVERILOG) $(6) -s scan_shift_tb -o $(3)/scan.vvp $(SIM_CELLS) $(3)/cells_extra.v $(SIM_MODELS) $(5) $(2) \
		tb/gate/scan_shift_tb.sv
	@vvp -n $(3)/scan.vvp +table=$(3)/chains.txt > $(3)/scan.log; status=$$?; \
		grep -v "^scan: chain [0-9]* ok" $(3)/scan.log; grep -q "^SCAN SHIFT PASS" $(3)/scan.log && exit $$status
endef

scan-sim: scan-sim-lbank scan-sim-gcu

scan-sim-lbank: $(SIM_CELLS)
	$(call scan_sim,lbank,$(SCAN_LBANK_NETLIST),$(SCAN_LBANK_DIR),,,,$(SCAN_LBANK_TABLE))

scan-sim-gcu: $(SIM_CELLS)
	$(call scan_sim,gcu,$(SCAN_GCU_NETLIST),$(SCAN_GCU_DIR),--bits $(SCAN_GCU_BITS) --block lbank=$(SCAN_LBANK_NETLIST),$(SCAN_LBANK_NETLIST),-DSCAN_TOP)
	@test "$(SCAN_GCU_BITS)" = all || echo "scan-sim: PARTIAL, gcu chains $(SCAN_GCU_BITS) only"

# Four-state run of one level: $(1) netlist, $(2) folder, $(3) block netlist, $(4) testbench defines
define xprop_sim
	@test -f $(1) || { echo "xprop-sim: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@echo "xprop-sim: four-state simulation of $(1) in $(2)"
	@$(SIM_PYTHON) scripts/sim/cell_models.py --liberty $(SIM_LIBERTY) --models $(SIM_CELLS) --netlist $(1) $(3) \
		--output $(2)/cells_extra.v > /dev/null
	@$(IVERILOG) $(4) -DXPROP_GATES -s xprop_tb -o $(2)/xprop.vvp $(SIM_CELLS) $(2)/cells_extra.v $(SIM_MODELS) $(3) $(1) \
		tb/gate/xprop_tb.sv
	@vvp -n $(2)/xprop.vvp > $(2)/xprop.log; status=$$?; cat $(2)/xprop.log; \
		grep -q "^XPROP PASS" $(2)/xprop.log && exit $$status
endef

xprop-sim: xprop-sim-lbank xprop-sim-gcu

xprop-sim-lbank: $(SIM_CELLS)
	$(call xprop_sim,$(XPROP_LBANK_NETLIST),$(XPROP_LBANK_DIR))

xprop-sim-gcu: $(SIM_CELLS)
	$(call xprop_sim,$(XPROP_GCU_NETLIST),$(XPROP_GCU_DIR),$(XPROP_LBANK_NETLIST),-DXPROP_TOP)

# Each check must fail on a bad netlist made from the good one, for the reason named. A spliced
# inverter is a legal chain: it must pass with its own table, one inversion more than the good one,
# and fail with the good netlist's table.
SELFTEST_DIR = $(SIM_BUILD)/selftest
SELFTEST_BAD = $(SIM_PYTHON) tests/cases/sim/bad_netlist.py
SELFTEST_RUN = $(MAKE) --no-print-directory -f $(SIM_MK)
SELFTEST_GATE ?= u_output.u_gate.u_icg
SELFTEST_TOP_REGISTER ?= rf_valid_q$$_SDFFE_PP0P_
SELFTEST_TOP_OUTPUT ?= rf_valid
SELFTEST_LOCKUP_CHAIN ?= 34
SELFTEST_LOCKUP ?= scan_lockup_$(SELFTEST_LOCKUP_CHAIN)

define expect_failure
	@$(2) > $(SELFTEST_DIR)/$(1).log 2>&1 \
		&& { echo "sim-selftest: $(1) was not caught"; exit 1; } \
		|| grep -q "$(3)" $(SELFTEST_DIR)/$(1).log \
		|| { echo "sim-selftest: $(1) failed, but not with '$(3)'"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "sim-selftest: $(1) caught: $$(grep -m1 "$(4)" $(SELFTEST_DIR)/$(1).log)"
endef

sim-selftest: scan-sim-lbank xprop-sim-lbank xprop-sim-gcu
	@mkdir -p $(SELFTEST_DIR)
	@for case in falling_edge test_enable bypass inversion; do \
		$(SELFTEST_BAD) $$case $(SCAN_LBANK_NETLIST) $(SELFTEST_DIR)/$$case.v --order $(SCAN_LBANK_DIR)/chains.order \
			--chain 1 --position 100 || exit 1; \
	done
	@$(SELFTEST_BAD) reset_removed $(XPROP_LBANK_NETLIST) $(SELFTEST_DIR)/reset_removed.v --instance $(SELFTEST_GATE) \
		--liberty $(SIM_LIBERTY)
	@$(SELFTEST_BAD) reset_removed $(XPROP_GCU_NETLIST) $(SELFTEST_DIR)/top_reset_removed.v \
		--instance '$(SELFTEST_TOP_REGISTER)' --pin D --reset rst --liberty $(SIM_LIBERTY)
	@$(SELFTEST_BAD) hold_removed $(SCAN_GCU_NETLIST) $(SELFTEST_DIR)/hold_removed.v --port $(SELFTEST_TOP_OUTPUT) \
		--liberty $(SIM_LIBERTY)
	@$(SIM_PYTHON) tests/cases/sim/bad_lane.py $(XPROP_GCU_NETLIST) $(SELFTEST_DIR)/lane_unknown.v
	@for case in removed open_high; do \
		$(SIM_PYTHON) tests/cases/sim/bad_lockup.py $$case $(SCAN_GCU_NETLIST) $(SELFTEST_DIR)/lockup_$$case.v \
			--instance $(SELFTEST_LOCKUP) || exit 1; \
	done
	$(call expect_failure,falling_edge,$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/falling_edge.v \
		SCAN_LBANK_DIR=$(SELFTEST_DIR)/falling_edge,SCAN SHIFT FAIL,FAIL length)
	$(call expect_failure,test_enable,$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/test_enable.v \
		SCAN_LBANK_DIR=$(SELFTEST_DIR)/test_enable,SCAN SHIFT FAIL,FAIL length)
	$(call expect_failure,bypass,$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/bypass.v \
		SCAN_LBANK_DIR=$(SELFTEST_DIR)/bypass,scan flops on no chain,FAIL)
	$(call expect_failure,bypass_table,$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/bypass.v \
		SCAN_LBANK_DIR=$(SELFTEST_DIR)/bypass_table SCAN_LBANK_TABLE=$(SCAN_LBANK_DIR)/chains.txt,SCAN SHIFT FAIL,FAIL length)
	$(call expect_failure,inversion_table,$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/inversion.v \
		SCAN_LBANK_DIR=$(SELFTEST_DIR)/inversion_table SCAN_LBANK_TABLE=$(SCAN_LBANK_DIR)/chains.txt,SCAN SHIFT FAIL,FAIL length)
	@$(SELFTEST_RUN) scan-sim-lbank SCAN_LBANK_NETLIST=$(SELFTEST_DIR)/inversion.v SCAN_LBANK_DIR=$(SELFTEST_DIR)/inversion \
		> $(SELFTEST_DIR)/inversion.log 2>&1 || { echo "sim-selftest: a spliced inverter was not followed"; exit 1; }
	@test $$(awk '$$1 == 1 {print $$3 - 1}' $(SELFTEST_DIR)/inversion/chains.txt) = \
		$$(awk '$$1 == 1 {print $$3}' $(SCAN_LBANK_DIR)/chains.txt) \
		|| { echo "sim-selftest: the spliced inverter was not counted"; exit 1; }
	@echo "sim-selftest: inversion followed: $$(grep -m1 "chain 1:" $(SELFTEST_DIR)/inversion.log)"
	$(call expect_failure,reset_removed,$(SELFTEST_RUN) xprop-sim-lbank XPROP_LBANK_NETLIST=$(SELFTEST_DIR)/reset_removed.v \
		XPROP_LBANK_DIR=$(SELFTEST_DIR)/reset_removed,XPROP FAIL,XPROP FAIL)
	$(call expect_failure,top_reset_removed,$(SELFTEST_RUN) xprop-sim-gcu XPROP_GCU_NETLIST=$(SELFTEST_DIR)/top_reset_removed.v \
		XPROP_GCU_DIR=$(SELFTEST_DIR)/top_reset_removed,XPROP FAIL,XPROP FAIL)
	$(call expect_failure,lane_unknown,$(SELFTEST_RUN) xprop-sim-gcu XPROP_GCU_NETLIST=$(SELFTEST_DIR)/lane_unknown.v \
		XPROP_GCU_DIR=$(SELFTEST_DIR)/lane_unknown,rf lane 0 data,rf lane 0 data)
	$(call expect_failure,hold_removed,$(SELFTEST_RUN) scan-sim-gcu SCAN_GCU_NETLIST=$(SELFTEST_DIR)/hold_removed.v \
		SCAN_GCU_BITS=0 SCAN_GCU_DIR=$(SELFTEST_DIR)/hold_removed,output was not low,output was not low)
	$(call expect_failure,lockup_open_high,$(SELFTEST_RUN) scan-sim-gcu SCAN_GCU_NETLIST=$(SELFTEST_DIR)/lockup_open_high.v \
		SCAN_GCU_BITS=$(SELFTEST_LOCKUP_CHAIN) SCAN_GCU_DIR=$(SELFTEST_DIR)/lockup_open_high,not a lockup latch,not a lockup latch)
	$(call expect_failure,lockup_removed,$(SELFTEST_RUN) scan-sim-gcu SCAN_GCU_NETLIST=$(SELFTEST_DIR)/lockup_removed.v \
		SCAN_GCU_BITS=$(SELFTEST_LOCKUP_CHAIN) SCAN_GCU_DIR=$(SELFTEST_DIR)/lockup_removed,SCAN SHIFT FAIL,FAIL length)
	@echo "sim-selftest: 11 bad inputs caught, 1 legal inverter followed"
