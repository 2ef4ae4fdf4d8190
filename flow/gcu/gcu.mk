# gcu top level, included next to flow/flow.mk; runs from the project's root
# The targets are named top-* because flow/flow.mk keeps gcu-* for its own entry points.

GCU_WORK ?= $(FLOW_BUILD)/gcu
GCU_SDC ?= constraints/gcu_func.sdc
GCU_LBANK_VIEWS ?= $(LBANK_WORK)/views
GCU_LBANK_GDS ?= $(LBANK_FINAL_RESULTS)/6_final.gds
GCU = $(ORFS) DESIGN_CONFIG=$(abspath flow/gcu/config.mk) WORK_HOME=$(abspath $(GCU_WORK)) \
	LBANK_VIEWS=$(abspath $(GCU_LBANK_VIEWS)) LBANK_GDS=$(abspath $(GCU_LBANK_GDS)) SDC_FILE=$(abspath $(GCU_SDC))
GCU_RESULTS = $(GCU_WORK)/results/asap7/gcu/base
# The database of record, GCU_FINAL_VARIANT, is set in flow/gcu/eco.mk, which keys only the ECO stage.
GCU_FINAL_RESULTS = $(GCU_WORK)/results/asap7/gcu/$(GCU_FINAL_VARIANT)
GCU_REPORTS = $(GCU_WORK)/reports/asap7/gcu/base
GCU_VIEWS = $(addprefix $(GCU_LBANK_VIEWS)/,lbank.lef lbank_slow.lib lbank_fast.lib)

.PHONY: top-bumps top-abstract-deps top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco \
	top-image top-clean

# Partition views
# The partition flow writes them, one corner to a session, from LBANK_ABSTRACT_SOURCE (6_final unless set).
top-abstract-deps: $(GCU_VIEWS)

$(GCU_VIEWS):
	$(MAKE) --no-print-directory lbank-views

# Stages, kept by content as the partition's (flow/flow.mk); the key holds the partition's views and GDS
# Each stage keeps its database (ORFS's numbered .odb files), so a stage can be run again alone.
# The ECO's files (flow/gcu/eco.mk, flow/gcu/eco_edit.tcl, flow/common/eco.tcl) key only the ECO stage, and the
# picture's scripts no stage, so that a change to them keeps the routed database.
GCU_ECO_FILES = flow/gcu/eco.mk flow/gcu/eco_edit.tcl flow/common/eco.tcl
GCU_UNREAD_FILES = flow/gcu/image.tcl flow/gcu/image.py
GCU_KEY = $(call flow_key,$(call level_files,gcu) $(sort $(wildcard rtl/*.sv)) $(filter-out $(GCU_ECO_FILES) $(GCU_UNREAD_FILES),$(sort $(wildcard flow/gcu/*))) \
	$(wildcard $(GCU_VIEWS) $(GCU_LBANK_GDS)))-$(GCU_EARLY_CORES)-$(GCU_CORES)
GCU_ECO_KEY = $(GCU_KEY)-$(shell cat $(GCU_ECO_FILES) | sha256sum | cut -c1-16)
GCU_STAGES := synth floorplan place cts grt route final eco
gcu_stage = $(call stage,$(GCU_WORK),$(1),$(GCU_STAGES),$(GCU_KEY),$(2))
GCU_EARLY = $(GCU) NUM_CORES=$(GCU_EARLY_CORES)
GCU_LATE = $(GCU) NUM_CORES=$(GCU_CORES)

top-synth: setup constraints/gcu_budget.sdc top-abstract-deps
	$(call gcu_stage,synth,$(GCU_EARLY) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call gcu_stage,floorplan,$(GCU_EARLY) do-floorplan)

top-place: top-floorplan
	$(call gcu_stage,place,$(GCU_EARLY) do-place)

top-cts: top-place
	$(call gcu_stage,cts,$(GCU_LATE) do-cts)

top-grt: top-cts
	$(call gcu_stage,grt,$(GCU_LATE) do-5_1_grt)

top-route: top-grt
	$(call gcu_stage,route,$(GCU_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

top-final: top-route
	$(call gcu_stage,final,$(GCU_LATE) do-finish do-gds)

top-clean:
	rm -rf $(GCU_WORK)

include flow/gcu/eco.mk

# Bump feed points for the IR-drop sources of sign-off, from the floorplan's M9 straps. signoff/gcu.toml
# ends with these lines; the target fails if they differ from the committed ones.
top-bumps: top-floorplan
	BUMPS_ODB=$(GCU_RESULTS)/2_floorplan.odb BUMPS_OUT=$(GCU_WORK)/bumps.txt \
		openroad -no_init -no_splash -exit flow/gcu/bumps.tcl
	n=$$(wc -l < $(GCU_WORK)/bumps.txt); tail -n $$n signoff/gcu.toml | cmp - $(GCU_WORK)/bumps.txt \
		|| { echo "signoff/gcu.toml: bump sources differ from $(GCU_WORK)/bumps.txt" >&2; exit 1; }
