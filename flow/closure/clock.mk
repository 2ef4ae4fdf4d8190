# gcu top level: clock slew repair on the ECO's routed layout, included from the project's Makefile
# after flow/gcu/gcu.mk. The stage's key is the ECO's and its own files', so a change here keeps the ECO.

# The database of record is this stage's variant. It replaces the default of flow/gcu/eco.mk, which stays
# as it is because any change to that file keys the ECO again. The ECO's own clock rule (75 ps at SS, on
# the layout before its route) is not a stand-in for the limit: it left three pins of the ninth release
# run's top at 60.567 ps at TT and 67.1 ps at SS.
GCU_FINAL_VARIANT = clock

GCU_ECO_RESULTS = $(GCU_WORK)/results/asap7/gcu/eco
GCU_CLOCK_RESULTS = $(GCU_WORK)/results/asap7/gcu/clock
GCU_CLOCK_PLAN = $(GCU_CLOCK_RESULTS)/clock_plan.txt
GCU_CLOCK_FILES = flow/closure/clock.mk flow/closure/clock_swap.tcl scripts/checks/clock_slew.tcl scripts/checks/clock_slew.mk
GCU_CLOCK_KEY = $(GCU_ECO_KEY)-$(shell cat $(GCU_CLOCK_FILES) | sha256sum | cut -c1-16)

# Plan
# Drivers of clock nets with a register over 59 ps at TT in the ECO's final extraction take a faster
# threshold voltage until none is. No wire changes, so the extraction stays the one that sign-off reads;
# the flow's and sign-off's extractions gave the same slews at the three pins over the limit on the
# ninth release run, and the 1 ps under the limit is kept for any difference between them.
GCU_CLOCK_TARGET_PS = 59
GCU_CLOCK_PLAN_RUN = CLOCK_ODB=$(GCU_ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(GCU_ECO_RESULTS)/6_final.spef \
	CLOCK_SDC=constraints/gcu_func.sdc CLOCK_EXTRA_LIBS="$(GCU_CLOCK_VIEWS)" $(CLOCK_SLEW_GATE) \
	CLOCK_TARGET_PS=$(GCU_CLOCK_TARGET_PS) CLOCK_PLAN=$(GCU_CLOCK_PLAN) $(CLOCK_SLEW_RUN) \
	> $(GCU_CLOCK_RESULTS)/clock_plan.log 2>&1 || { grep "^clock_slew\|^CHECK" $(GCU_CLOCK_RESULTS)/clock_plan.log; exit 1; }; \
	grep "^clock_slew\|^CHECK" $(GCU_CLOCK_RESULTS)/clock_plan.log

# Swap
# A resized driver would need a route of its nets, and on this layout the router reroutes the whole top
# from the ECO's guides: the first attempt in the clock variant, for one BUFx8 to BUFx16f, stopped on
# DRT-1231 at an unchanged flop about 90 um away, and again at another after the nets around it were
# destroyed. A swap keeps the cell's footprint and pins, so the ECO's wires, fill and constraints
# (6_1_fill.sdc) are kept, and the final report and GDS follow.
GCU_CLOCK = $(GCU) NUM_CORES=$(GCU_ECO_CORES) FLOW_VARIANT=clock
GCU_CLOCK_SWAP = CLOCK_BASE_ODB=$(GCU_ECO_RESULTS)/6_final.odb CLOCK_PLAN=$(GCU_CLOCK_PLAN) \
	CLOCK_OUT_ODB=$(GCU_CLOCK_RESULTS)/6_1_fill.odb $(OPENROAD_CHECK) flow/closure/clock_swap.tcl \
	> $(GCU_CLOCK_RESULTS)/clock_swap.log 2>&1 || { tail -5 $(GCU_CLOCK_RESULTS)/clock_swap.log; exit 1; }; \
	grep "^clock_swap" $(GCU_CLOCK_RESULTS)/clock_swap.log
GCU_CLOCK_STEPS = rm -rf $(GCU_CLOCK_RESULTS) && mkdir -p $(GCU_CLOCK_RESULTS) $(CLOCK_SLEW_BUILD) && { $(GCU_CLOCK_PLAN_RUN); } \
	&& { $(GCU_CLOCK_SWAP); } && cp $(GCU_ECO_RESULTS)/6_1_fill.sdc $(GCU_CLOCK_RESULTS)/6_1_fill.sdc \
	&& $(GCU_CLOCK) do-6_report do-gds \
	&& failed="" && { $(call clock_slew_level,gcu,$(GCU_CLOCK_RESULTS)/6_final.odb,$(GCU_CLOCK_RESULTS)/6_final.spef,$(GCU_CLOCK_VIEWS)) } \
	&& [ -z "$$failed" ]

.PHONY: top-clock
top-clock: top-eco
	$(call stage,$(GCU_WORK),clock,clock,$(GCU_CLOCK_KEY),$(GCU_CLOCK_STEPS))
