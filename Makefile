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
include scripts/sim/sim.mk
include scripts/handoff/handoff.mk


.PHONY: signoff signoff-build signoff-lbank signoff-gcu flat-timing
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
	$(MAKE) --no-print-directory checks-reports-selftest handoff-selftest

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

signoff-lbank: signoff-build
	$(SIGNOFF) signoff/lbank.toml --out build/signoff/lbank

signoff-gcu: signoff-build
	$(SIGNOFF) signoff/gcu.toml --out build/signoff/gcu

# Flat timing: both levels' final netlists and sign-off's extracted parasitics, per corner and mode
FLAT_OUT := build/flat
flat-timing: signoff-lbank signoff-gcu
	for mode in func shift; do for pair in slow:SS fast:FF; do corner=$${pair%:*}; kit=$${pair#*:}; \
		FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT)/$$mode-$$corner SETUP_DIR=$(SETUP_DIR) \
		FLAT_TOP_NETLIST=$(GCU_RESULTS)/6_final.v FLAT_TOP_SPEF=build/signoff/gcu/parasitics/$$kit.spef \
		FLAT_PART_NETLIST=$(LBANK_FINAL_RESULTS)/6_final.v FLAT_PART_SPEF=build/signoff/lbank/parasitics/$$kit.spef \
		sta -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/flow/flat_timing.tcl | tee $(FLAT_OUT)-$$mode-$$corner.log | grep "^FLAT"; \
	done; done

signoff:
	failed=""
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; done
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
	echo "signoff: every step passed"

