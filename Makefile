# Anglesite-GCU build: benches, protocol models, flow, sign-off and hand-off views
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

JOBS ?= 4
SIGNOFF = signoff run -j $(JOBS)

include flow/flow.mk
include flow/gcu/gcu.mk
include scripts/checks/checks.mk
include scripts/checks/reports.mk
include scripts/checks/clock_slew.mk
include flow/closure/clock.mk
include scripts/sim/sim.mk
include scripts/handoff/handoff.mk


.PHONY: signoff signoff-build signoff-lbank signoff-gcu flat-timing flat-selftest
.PHONY: all test ci ci-function ci-lbank-function ci-gcu-function ci-physical ci-lbank-early \
	ci-gcu-early bench model

all: ci

# Function checks of both levels: lock, design, bench and mutants
ci-lbank-function:
	$(SIGNOFF) signoff/lbank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-lbank

ci-gcu-function:
	$(SIGNOFF) signoff/gcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-gcu

ci-function: ci-lbank-function ci-gcu-function

bench:
	$(SIGNOFF) signoff/lbank.toml --only lock,design,bench --out build/signoff/bench-lbank
	$(SIGNOFF) signoff/gcu.toml --only lock,design,bench --out build/signoff/bench-gcu

# Physical checks: the partition through placement with the flow's own gates, early sign-off of its
# placed database, then the top synthesized against the partition's placed views and its early run
CI_LBANK := $(FLOW_BUILD)/ci
CI_LBANK_ODB = $(CI_LBANK)/results/asap7/lbank/base/3_place.odb
CI_GCU := $(FLOW_BUILD)/ci-gcu

ci-lbank-early: ci-flow
	$(SIGNOFF) signoff/lbank.toml --early $(CI_LBANK_ODB) --out build/signoff/ci-lbank-early

ci-gcu-early: ci-flow
	$(MAKE) --no-print-directory lbank-views LBANK_WORK=$(CI_LBANK) LBANK_ABSTRACT_SOURCE=3_place LBANK_VIEW_VARIANT=base
	$(MAKE) --no-print-directory top-synth GCU_WORK=$(CI_GCU) GCU_LBANK_VIEWS=$(CI_LBANK)/views
	$(SIGNOFF) signoff/gcu.toml --early $(CI_GCU)/results/asap7/gcu/base/1_2_yosys.v --out build/signoff/ci-gcu-early

ci-physical: ci-lbank-early ci-gcu-early

# The test command: everything CI runs
ci test:
	$(MAKE) --no-print-directory -j 2 ci-function ci-physical
	$(MAKE) --no-print-directory checks-reports-selftest handoff-selftest flat-selftest floorplan-selftest clock-slew-selftest

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Sign-off from a clean checkout: both levels to GDS, the partition's views one corner to a session,
# the sign-off command at both levels, flat timing and the project's own checks. Every step runs and
# the target fails at the end if any of them failed.
SIGNOFF_STEPS = signoff-lbank signoff-gcu flat-timing checks-physical checks-reports scan-sim xprop-sim

signoff-build:
	$(MAKE) --no-print-directory lbank-final
	$(MAKE) --no-print-directory lbank-views
	$(MAKE) --no-print-directory top-final
	if [ "$(GCU_FINAL_VARIANT)" = eco ]; then $(MAKE) --no-print-directory top-eco; fi
	if [ "$(GCU_FINAL_VARIANT)" = clock ]; then $(MAKE) --no-print-directory top-clock; fi
	$(MAKE) --no-print-directory clock-slew

signoff-lbank: signoff-build
	$(SIGNOFF) signoff/lbank.toml --out build/signoff/lbank

signoff-gcu: signoff-build
	$(SIGNOFF) signoff/gcu.toml -D variant=$(GCU_FINAL_VARIANT) --out build/signoff/gcu

# Flat timing: both levels' final netlists and sign-off's extracted parasitics, per corner and mode. Flat
# setup and hold must be at least zero. The top is also timed on the partition's views, and each partition
# pin's worst setup and hold slack must agree between the two within FLAT_TOLERANCE ps. Every mode and
# corner runs, and the target fails at the end if any of them failed.
FLAT_OUT := build/flat
FLAT_TOLERANCE := 10
FLAT_RUN = sta -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/flow/flat_timing.tcl
# It reads the sign-off runs' parasitics, so it runs after signoff-lbank and signoff-gcu; as a step of
# make signoff it must not name them as prerequisites, which would run both again.
flat-timing:
	for spef in build/signoff/lbank/parasitics/SS.spef build/signoff/lbank/parasitics/FF.spef \
		build/signoff/gcu/parasitics/SS.spef build/signoff/gcu/parasitics/FF.spef; do \
		test -f $$spef || { echo "flat-timing: $$spef missing, run signoff-lbank and signoff-gcu first"; exit 1; }; done
	failed=""
	for mode in func shift; do for pair in slow:SS fast:FF; do corner=$${pair%:*}; kit=$${pair#*:}; \
		out=$(FLAT_OUT)/$$mode-$$corner; \
		export FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$$out SETUP_DIR=$(SETUP_DIR) \
			FLAT_TOP_NETLIST=$(GCU_FINAL_RESULTS)/6_final.v FLAT_TOP_SPEF=build/signoff/gcu/parasitics/$$kit.spef; \
		FLAT_LEVEL=views FLAT_PART_VIEW=$(LBANK_VIEWS_DIR)/lbank_$$corner.lib $(FLAT_RUN) \
			> $(FLAT_OUT)-$$mode-$$corner-views.log 2>&1 || failed="$$failed $$mode-$$corner-views"; \
		grep "^FLAT" $(FLAT_OUT)-$$mode-$$corner-views.log || failed="$$failed $$mode-$$corner-views"; \
		FLAT_LEVEL=flat FLAT_PART_NETLIST=$(LBANK_FINAL_RESULTS)/6_final.v \
			FLAT_PART_SPEF=build/signoff/lbank/parasitics/$$kit.spef \
			FLAT_COMPARE=$$out/boundary_views.tsv FLAT_TOLERANCE=$(FLAT_TOLERANCE) $(FLAT_RUN) \
			> $(FLAT_OUT)-$$mode-$$corner.log 2>&1 || failed="$$failed $$mode-$$corner"; \
		grep "^FLAT" $(FLAT_OUT)-$$mode-$$corner.log || failed="$$failed $$mode-$$corner"; \
	done; done
	if [ -n "$$failed" ]; then echo "flat-timing: failed:$$failed"; exit 1; fi
	echo "flat-timing: flat setup and hold met and the views within $(FLAT_TOLERANCE) ps in every mode and corner"

# Bad inputs of flat timing: a partition SPEF without one net, view figures 50 ps off, a view pin over
# its slew limit, budgets that would count from a partition's register, and negative flat setup and
# hold. Each must fail with its message; the good case must pass.
FLAT_CASES := tests/cases/flat
FLAT_SELFTEST := $(FLAT_OUT)-selftest
FLAT_CASE = FLAT_CORNER=slow FLAT_MODE=func FLAT_SDC=$(FLAT_CASES)/case.sdc SETUP_DIR=$(SETUP_DIR) \
	FLAT_TOP_NETLIST=$(FLAT_CASES)/gcu.v FLAT_TOP_SPEF=$(FLAT_CASES)/gcu.spef FLAT_PART_NETLIST=$(FLAT_CASES)/lbank.v
# $(call flat_fail,case,environment,expected FAIL text as an extended regular expression)
flat_fail = if $(FLAT_CASE) FLAT_OUT=$(FLAT_SELFTEST)/$(1) $(2) $(FLAT_RUN) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
		echo "SELFTEST FAIL flat timing passed on $(1)"; failures=$$((failures + 1)); \
	elif grep -qE "^FLAT FAIL $(3)" $(FLAT_SELFTEST)/$(1).log; then \
		echo "flat timing fails on $(1): $$(grep '^FLAT FAIL' $(FLAT_SELFTEST)/$(1).log)"; \
	else \
		echo "SELFTEST FAIL flat timing on $(1): $$(grep '^FLAT FAIL' $(FLAT_SELFTEST)/$(1).log || echo 'no verdict')"; \
		failures=$$((failures + 1)); \
	fi;

flat-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	failures=0
	$(FLAT_CASE) FLAT_OUT=$(FLAT_SELFTEST)/good FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef $(FLAT_RUN) \
		> $(FLAT_SELFTEST)/good.log 2>&1 || { echo "SELFTEST FAIL flat timing failed on the good case"; failures=1; }
	$(call flat_fail,missing_net,FLAT_PART_SPEF=$(FLAT_CASES)/lbank_missing_net.spef,parasitics missing on 8 driven nets)
	$(call flat_fail,views_far,FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef FLAT_COMPARE=$(FLAT_CASES)/views_far.tsv,1 of 32 pin figures differ)
	$(call flat_fail,views_slew,FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef FLAT_COMPARE=$(FLAT_CASES)/views_slew.tsv,1 partition pins over)
	$(call flat_fail,budget_reference,FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef FLAT_SDC=$(FLAT_CASES)/case_budget.sdc,clk budgets count from u_bank7/held_reg/CLK)
	$(call flat_fail,setup_negative,FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef FLAT_SDC=$(FLAT_CASES)/case_setup_negative.sdc,flat setup slack -86\.8 ps is below zero)
	$(call flat_fail,hold_negative,FLAT_PART_SPEF=$(FLAT_CASES)/lbank.spef FLAT_SDC=$(FLAT_CASES)/case_hold_negative.sdc,flat hold slack -66\.0 ps is below zero)
	if [ $$failures -ne 0 ]; then echo "flat-selftest: $$failures cases did not behave"; exit 1; fi
	echo "flat-selftest: flat timing passed the good case and failed each bad one"

signoff:
	failed=""
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; done
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	echo "signoff: every step passed"

