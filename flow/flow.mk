# Physical flow: technology set-up, pins, the lbank partition and the top
# Included from the project's Makefile; runs from the project's root.

export FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
# Thread counts of the stages, pinned: placement and routing differ with the thread count, so a run repeats
# exactly only at the same counts. The partition runs on 6 threads (partition route 8); the top's
# synthesis, floorplan and placement on 4, and its later stages on 11 (top route 8, from top route 7's
# placement).
LBANK_CORES ?= 6
GCU_EARLY_CORES ?= 4
GCU_CORES ?= 11
SETUP_DIR := build/setup
FLOW_BUILD := build/flow

# ORFS runs one target at a time (-j1): its do-* targets list steps that must not run side by side under
# the caller's job server.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
	SETUP_DIR=$(abspath $(SETUP_DIR)) DONT_USE_CELLS="$$(cat $(SETUP_DIR)/dont_use.txt)"
LBANK_WORK ?= $(FLOW_BUILD)/lbank
LBANK = $(ORFS) DESIGN_CONFIG=$(abspath flow/lbank/config.mk) WORK_HOME=$(abspath $(LBANK_WORK)) NUM_CORES=$(LBANK_CORES)
LBANK_RESULTS = $(LBANK_WORK)/results/asap7/lbank/base
LBANK_REPORTS = $(LBANK_WORK)/reports/asap7/lbank/base
OPENROAD_CHECK = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

.PHONY: setup pins pins-check \
	lbank-synth lbank-floorplan lbank-place lbank-cts lbank-grt lbank-route lbank-final lbank-clean \
	lbank-check floorplan-selftest lbank-eco lbank-views gcu-synth gcu-floorplan gcu-place gcu-cts gcu-grt gcu-route gcu-final ci-flow

# Technology set-up
setup: $(SETUP_DIR)/setup.mk

$(SETUP_DIR)/setup.mk: flow/setup/techsetup.tcl flow/setup/calibration.tcl $(wildcard signoff/*.limits.toml)
	mkdir -p $(SETUP_DIR)
	SETUP_DIR=$(SETUP_DIR) openroad -no_init -no_splash -exit flow/setup/techsetup.tcl > $(SETUP_DIR)/techsetup.log 2>&1 \
		|| { tail -20 $(SETUP_DIR)/techsetup.log; exit 1; }
	@echo "setup: $(SETUP_DIR) written, record in $(SETUP_DIR)/setup.rpt"

# Pins and partition budgets, from the pin tables
pins: constraints/lbank_budget.sdc constraints/gcu_budget.sdc

constraints/%_budget.sdc: pins/%.pins scripts/flow/pins.tcl
	tclsh scripts/flow/pins.tcl budget $< $@

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PORTLIST = yosys -q -p "read_liberty -lib $(KIT_LIB)/fakeram7_64x256.lib; \
	read_liberty -lib $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	read_slang -D SYNTHESIS --ignore-assertions --top $(1) $(2); tee -q -o $(3) portlist $(1)"

# Port check of each table against its RTL, elaborated by Yosys, and of each committed budget
# file against its table
pins-check:
	mkdir -p $(FLOW_BUILD)/pins
	for level in lbank gcu; do \
		tclsh scripts/flow/pins.tcl budget pins/$$level.pins $(FLOW_BUILD)/pins/$${level}_budget.sdc; \
		cmp $(FLOW_BUILD)/pins/$${level}_budget.sdc constraints/$${level}_budget.sdc \
			|| { echo "constraints/$${level}_budget.sdc is older than pins/$$level.pins: make pins" >&2; exit 1; }; \
	done
	$(call PORTLIST,lbank,rtl/gcu_pkg.sv rtl/gcu_clock_gate.sv rtl/gcu_secded.sv rtl/lbank*.sv,$(FLOW_BUILD)/pins/lbank.ports)
	tclsh scripts/flow/pins.tcl check pins/lbank.pins $(FLOW_BUILD)/pins/lbank.ports lbank
	$(call PORTLIST,gcu,rtl/gcu_pkg.sv $(filter-out rtl/gcu_pkg.sv,$(wildcard rtl/*.sv)),$(FLOW_BUILD)/pins/gcu.ports)
	tclsh scripts/flow/pins.tcl check pins/gcu.pins $(FLOW_BUILD)/pins/gcu.ports gcu

# Stages kept by content
# A checkout gives every file a new date, so the stages are not judged by dates. Each level has a key: a
# hash of every file that its stages read (RTL, constraints, pin tables, the flow's scripts and settings,
# the technology set-up's sources and the locked limits; at the top also the partition's views and GDS)
# and of the thread counts. A stage that ends writes the key into WORK/stamps/STAGE; a stage whose stamp
# holds the present key is kept, and one that runs takes the stamps of the later stages away. ORFS's do-*
# targets run a stage without looking at dates.
# The ECO script (flow/common/eco.tcl) and flat timing (scripts/flow/flat_timing.tcl) are read by no stage
# up to the final one: the top's ECO stage has its own key (flow/gcu/gcu.mk).
# Each level's key holds its own RTL, constraints and pin table: the partition's sources
# (flow/lbank/sources.mk), constraints/lbank_*.sdc and pins/lbank.pins; at the top every RTL file,
# constraints/gcu_*.sdc and pins/gcu.pins. A change to the top's RTL or constraints keeps the partition.
# The partition's views script keys only the views stage (and, through the views, the top).
include flow/lbank/sources.mk
FLOW_KEY_FILES = $(sort $(filter-out flow/common/eco.tcl scripts/flow/flat_timing.tcl,$(wildcard \
	flow/common/* flow/setup/* scripts/flow/*.tcl signoff/*.limits.toml))) flow/flow.mk
flow_key = $(shell cat $(FLOW_KEY_FILES) $(1) | sha256sum | cut -c1-16)
level_files = $(sort $(wildcard constraints/$(1)_*.sdc pins/$(1).pins))
LBANK_VIEW_FILES = flow/lbank/views.tcl
LBANK_KEY = $(call flow_key,$(call level_files,lbank) $(addprefix rtl/,$(LBANK_SOURCES)) \
	$(filter-out $(LBANK_VIEW_FILES),$(sort $(wildcard flow/lbank/*))))-$(LBANK_CORES)
LBANK_VIEW_KEY = $(LBANK_KEY)-$(shell cat $(LBANK_VIEW_FILES) | sha256sum | cut -c1-16)
LBANK_STAGES := synth floorplan place cts grt route final views
# $(call stage,work folder,stage,the level's stages in order,key,command)
stage = stamp=$(1)/stamps/$(2); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$(4)" ]; then \
		echo "$(2): kept, done before with the same inputs (key $(4))"; \
	else \
		for later in $$(echo " $(3) " | sed 's/.* $(2) //'); do rm -f $(1)/stamps/$$later; done; \
		rm -f $$stamp; \
		{ $(5); } && mkdir -p $(1)/stamps && echo "$(4)" > $$stamp || exit 1; \
	fi
lbank_stage = $(call stage,$(LBANK_WORK),$(1),$(LBANK_STAGES),$(LBANK_KEY),$(2))

# lbank partition
# Each stage keeps its database (ORFS's numbered .odb files), so a stage can be run again alone.
lbank-synth: setup constraints/lbank_budget.sdc
	$(call lbank_stage,synth,$(LBANK) do-yosys-canonicalize do-yosys do-1_synth)

lbank-floorplan: lbank-synth
	$(call lbank_stage,floorplan,$(LBANK) do-floorplan)

lbank-place: lbank-floorplan
	$(call lbank_stage,place,$(LBANK) do-place)

lbank-cts: lbank-place
	$(call lbank_stage,cts,$(LBANK) do-cts)

lbank-grt: lbank-cts
	$(call lbank_stage,grt,$(LBANK) do-5_1_grt)

lbank-route: lbank-grt
	$(call lbank_stage,route,$(LBANK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

lbank-final: lbank-route
	$(call lbank_stage,final,$(LBANK) do-finish do-gds)

# ECO on the routed partition (flow/common/eco.tcl) in the variant 'eco': slew, capacitance, setup and hold
# repair against the flow's extraction of 6_final, an incremental route, then the final report and GDS.
# If the incremental route fails, the same repair is routed again with every signal wire destroyed.
# The margins are the specification's sign-off margin of zero plus what the detailed route of the
# changed nets can cost: 10 ps of setup, 5 ps of hold, 10% of slew and capacitance.
# The ECO is not yet part of the sign-off build: on partition route 2 it routed clean but left setup at
# -485.6 ps against -251.8 ps before it (runs/lbank_trial.rst, partition ECO 1), so the final
# results stay those of the base variant until LBANK_FINAL_VARIANT=eco is chosen.
LBANK_FINAL_VARIANT ?= base
LBANK_FINAL_RESULTS = $(LBANK_WORK)/results/asap7/lbank/$(LBANK_FINAL_VARIANT)
LBANK_ECO = $(LBANK) FLOW_VARIANT=eco ECO_BASE=../base ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10
LBANK_ECO_RUN = run RUN_SCRIPT=$(abspath flow/common/eco.tcl)

lbank-eco: lbank-final
	$(LBANK_ECO) ECO_ROUTE=incremental $(LBANK_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
		|| $(LBANK_ECO) ECO_ROUTE=full $(LBANK_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_full > /dev/null
	$(LBANK_ECO) do-6_report do-gds

lbank-clean:
	rm -rf $(LBANK_WORK)

# Floorplan and scan targets on the latest lbank database
LBANK_LATEST = $$(ls -t $(LBANK_RESULTS)/[2-6]_*.odb | head -1)
CHECK_FLOORPLAN = CHECK_CONFIG=flow/lbank/config.mk CHECK_TOP_CONFIG=flow/gcu/config.mk CHECK_PINS=pins/lbank.pins CHECK_LIMITS=signoff/lbank.limits.toml \
	$(OPENROAD_CHECK) scripts/flow/check_floorplan.tcl

lbank-check:
	CHECK_ODB=$(LBANK_LATEST) $(CHECK_FLOORPLAN)

# Bad input of the floorplan check: a partition between the 80 um spine's width bound and the top's
# shape's must fail on its width (the case's other faults, an empty outline's, are not what it tests).
FLOORPLAN_CASES := tests/cases/floorplan
FLOORPLAN_SELFTEST := $(FLOW_BUILD)/floorplan-selftest

floorplan-selftest:
	@mkdir -p $(FLOORPLAN_SELFTEST)
	CASE_DEF=$(FLOORPLAN_CASES)/3_narrow.def CASE_ODB=$(FLOORPLAN_SELFTEST)/3_narrow.odb \
		$(OPENROAD_CHECK) tests/cases/checks/physical/def_to_odb.tcl > $(FLOORPLAN_SELFTEST)/3_narrow_odb.log 2>&1 \
		|| { tail -5 $(FLOORPLAN_SELFTEST)/3_narrow_odb.log; exit 1; }
	if CHECK_ODB=$(FLOORPLAN_SELFTEST)/3_narrow.odb $(CHECK_FLOORPLAN) > $(FLOORPLAN_SELFTEST)/3_narrow.log 2>&1; then \
		echo "SELFTEST FAIL the floorplan check passed 3_narrow"; exit 1; fi
	grep -E "^FLOORPLAN FAIL die 108\.00 x 116\.91 um is narrower than the 112\.41 um" $(FLOORPLAN_SELFTEST)/3_narrow.log \
		|| { echo "SELFTEST FAIL the floorplan check did not fail 3_narrow on its width"; exit 1; }
	echo "floorplan-selftest: the check failed the narrow partition on its width"

# Partition views for the top: one LEF, and one Liberty per corner, each corner in a session of its own
# so that the fast view does not take the slow clock-to-output. LBANK_ABSTRACT_SOURCE=3_place or 4_cts
# gives early views.
LBANK_ABSTRACT_SOURCE ?= 6_final
LBANK_VIEW_VARIANT ?= $(LBANK_FINAL_VARIANT)
LBANK_VIEWS_DIR = $(LBANK_WORK)/views

LBANK_VIEWS_RUN = for corner in slow typical fast; do \
		$(LBANK) FLOW_VARIANT=$(LBANK_VIEW_VARIANT) run RUN_SCRIPT=$(abspath flow/lbank/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_SOURCE=$(LBANK_ABSTRACT_SOURCE) VIEW_DIR=$(abspath $(LBANK_VIEWS_DIR)) \
			> /dev/null || exit 1; \
		grep "^views:" $(LBANK_WORK)/logs/asap7/lbank/$(LBANK_VIEW_VARIANT)/views_$$corner.log; \
	done

lbank-views:
	$(call stage,$(LBANK_WORK),views,$(LBANK_STAGES),$(LBANK_VIEW_KEY)-$(LBANK_ABSTRACT_SOURCE)-$(LBANK_VIEW_VARIANT),{ $(LBANK_VIEWS_RUN) })

# Top level
# flow/gcu/gcu.mk holds the top's flow under top-*; these names lead there.
gcu-synth: top-synth
gcu-floorplan: top-floorplan
gcu-place: top-place
gcu-cts: top-cts
gcu-grt: top-grt
gcu-route: top-route
gcu-final: top-final

# CI: the partition through global and detailed placement, then the flow's own gates in both modes
# The grid check needs legal rows, so the gates read the detailed placement.
CHECK_FLOW = SETUP_DIR=$(SETUP_DIR) $(OPENROAD_CHECK) scripts/flow/check_flow.tcl

# CI builds in a folder of its own, so that it never meets a working run.
ci-flow: LBANK_WORK = $(FLOW_BUILD)/ci
ci-flow: setup constraints/lbank_budget.sdc
	$(LBANK) do-yosys-canonicalize do-yosys do-1_synth
	$(LBANK) do-floorplan
	$(LBANK) do-place
	for mode in func shift; do \
		CHECK_ODB=$(LBANK_RESULTS)/3_place.odb CHECK_SDC=constraints/lbank_$$mode.sdc $(CHECK_FLOW) \
			> $(LBANK_REPORTS)/check_flow_$$mode.log 2>&1 || { grep CHECK $(LBANK_REPORTS)/check_flow_$$mode.log; exit 1; }; \
		grep CHECK $(LBANK_REPORTS)/check_flow_$$mode.log; \
	done
	CHECK_ODB=$(LBANK_RESULTS)/3_place.odb $(CHECK_FLOORPLAN) > $(LBANK_REPORTS)/check_floorplan.log 2>&1 \
		|| { grep FLOORPLAN $(LBANK_REPORTS)/check_floorplan.log; exit 1; }
	grep FLOORPLAN $(LBANK_REPORTS)/check_floorplan.log
