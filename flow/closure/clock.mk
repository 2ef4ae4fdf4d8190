# gcu top level: clock slew repair on the ECO's routed layout, included from the project's Makefile
# after flow/gcu/gcu.mk. The stage's key is the ECO's and its own files', so a change here keeps the ECO.

# The database of record is this stage's variant. It replaces the default of flow/gcu/eco.mk, which stays
# as it is because any change to that file keys the ECO again. The ECO's own clock rule (75 ps at SS, on
# the layout before its route) is not a stand-in for the limit: it left three pins of the ninth release
# run's top at 60.567 ps at TT and 67.1 ps at SS.
GCU_FINAL_VARIANT = clock

GCU_ECO_RESULTS = $(GCU_WORK)/results/asap7/gcu/eco
GCU_CLOCK_RESULTS = $(GCU_WORK)/results/asap7/gcu/clock
GCU_CLOCK_PLAN = $(abspath $(GCU_CLOCK_RESULTS))/clock_plan.txt
GCU_CLOCK_FILES = flow/closure/clock.mk flow/closure/clock_resize.tcl scripts/checks/clock_slew.tcl scripts/checks/clock_slew.mk
GCU_CLOCK_KEY = $(GCU_ECO_KEY)-$(shell cat $(GCU_CLOCK_FILES) | sha256sum | cut -c1-16)

# Plan
# Drivers of clock nets with a register over 56 ps at TT in the ECO's final extraction are sized up until
# none is. The 4 ps under the limit cover the route of the resized net and its neighbours: the ECO's
# route moved the worst pin of the ninth release run's top from 56.9 to 60.6 ps.
GCU_CLOCK_TARGET_PS = 56
GCU_CLOCK_PLAN_RUN = CLOCK_ODB=$(GCU_ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(GCU_ECO_RESULTS)/6_final.spef \
	CLOCK_SDC=constraints/gcu_func.sdc CLOCK_EXTRA_LIBS="$(GCU_CLOCK_VIEWS)" $(CLOCK_SLEW_GATE) \
	CLOCK_TARGET_PS=$(GCU_CLOCK_TARGET_PS) CLOCK_PLAN=$(GCU_CLOCK_PLAN) $(CLOCK_SLEW_RUN) \
	> $(GCU_CLOCK_RESULTS)/clock_plan.log 2>&1 || { grep "^clock_slew\|^CHECK" $(GCU_CLOCK_RESULTS)/clock_plan.log; exit 1; }; \
	grep "^clock_slew\|^CHECK" $(GCU_CLOCK_RESULTS)/clock_plan.log

# Resize and route
# The ECO script in the variant 'clock', on the ECO's final layout, with the plan as its edit. The ECO's
# variant has no 6_final.sdc, so the base folder links its layout, its extraction and the constraints that
# it timed (6_1_fill.sdc). The repairs run at zero margin, so that they only mend what the resize may
# break. The incremental route takes the nets within 5 um of the resized drivers, as in the ECO.
GCU_CLOCK_BASE = $(GCU_WORK)/results/asap7/gcu/clock_base
GCU_CLOCK = $(GCU) NUM_CORES=$(GCU_ECO_CORES) FLOW_VARIANT=clock ECO_BASE=../clock_base ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 \
	ECO_SLEW_MARGIN=0 ECO_REACH_UM=5 ECO_EDIT_TCL=$(abspath flow/closure/clock_resize.tcl) CLOCK_PLAN=$(GCU_CLOCK_PLAN)
GCU_CLOCK_STEPS = mkdir -p $(GCU_CLOCK_RESULTS) $(GCU_CLOCK_BASE) $(CLOCK_SLEW_BUILD) && { $(GCU_CLOCK_PLAN_RUN); } \
	&& ln -sfn ../eco/6_final.odb $(GCU_CLOCK_BASE)/6_final.odb && ln -sfn ../eco/6_final.spef $(GCU_CLOCK_BASE)/6_final.spef \
	&& ln -sfn ../eco/6_1_fill.sdc $(GCU_CLOCK_BASE)/6_final.sdc \
	&& $(GCU_CLOCK) ECO_ROUTE=incremental run RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	&& $(GCU_CLOCK) do-6_report do-gds \
	&& failed="" && { $(call clock_slew_level,gcu,$(GCU_CLOCK_RESULTS)/6_final.odb,$(GCU_CLOCK_RESULTS)/6_final.spef,$(GCU_CLOCK_VIEWS)) } \
	&& [ -z "$$failed" ]

.PHONY: top-clock
top-clock: top-eco
	$(call stage,$(GCU_WORK),clock,clock,$(GCU_CLOCK_KEY),$(GCU_CLOCK_STEPS))
