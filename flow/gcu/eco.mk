# gcu top level: the ECO stage on the routed top and the layout picture, included from flow/gcu/gcu.mk.
# The ECO stage has a key of its own (flow/gcu/gcu.mk), so a change here keeps the stages before it.

# The database of record: eco, the ECO's variant (top-eco) on the routed layout, or base, the routed
# layout itself. The ECO mends the last hold misses and the fill data gate's port skew at SS.
GCU_FINAL_VARIANT ?= eco

# ECO on the routed top (flow/common/eco.tcl) in the variant 'eco', as for the partition: repair against
# the flow's extraction of 6_final at sign-off's uncertainty (flow/gcu/eco_edit.tcl), a route of the
# changed nets, then the final report and GDS; with nothing to repair the routing is kept as it was. The
# hold margin of 15 ps covers what routing gives back on the repaired paths (the eighth release run's ECO
# repaired to 10 ps, and its final report read +0.7 ps after the route) and the 2 to 3.4 ps by which flat
# timing read the scan inputs' hold worse than sign-off on the seventh release run, since flat timing
# must meet hold too. Before any repair, sign-off read hold 8.4 ps worse than the ECO's timing on top
# route 6, and within 1.1 ps of it at the eight worst endpoints of the ninth release run's routed top.
# Clock nets with a sink over 75 ps at the slow corner, about sign-off's 60 ps at the typical one, get a
# larger driver.
# Clock gates whose earliest port register is over 60 ps before the registers' mean at SS (the flow's
# extraction, which reads those registers about 1.1 times further out than sign-off) take delay buffers
# until it is within 30 ps, with none of their registers over 45 ps after the mean (eco_edit.tcl).
# The ECO runs on 14 threads, since nothing else can run beside its route (34.3 GB on 11 threads on the
# eighth release run).
GCU_ECO_CORES = 14
GCU_ECO = $(GCU) NUM_CORES=$(GCU_ECO_CORES) FLOW_VARIANT=eco ECO_BASE=../base ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_SLEW_MARGIN=10 \
	ECO_CLOCK_SLEW_PS=75 ECO_PORT_SKEW_EARLY_PS=60 ECO_PORT_SKEW_TARGET_PS=30 ECO_PORT_SKEW_LATE_PS=45 \
	ECO_PORT_SKEW_BUFFERS=3 ECO_REACH_UM=5 ECO_EDIT_TCL=$(abspath flow/gcu/eco_edit.tcl)
GCU_ECO_RUN = run RUN_SCRIPT=$(abspath flow/common/eco.tcl)

# The incremental route reroutes the nets of every cell within 5 um of a changed cell (ECO_REACH_UM). With
# the script's default of two sites and a row, every top ECO stopped on DRT-1231, a pin without an access
# point on a flop that it had not changed, 2 to 5 um from the nearest new cell (runs/gcu_trial.rst), and on
# a copy of the partition the same stop came at a neighbour of a changed cell, while a reach of 5 um routed
# clean (runs/release.rst, ninth release run). A route that stops so leaves the mark 6_0_eco_retry; it can
# run again in a fresh session (ECO_RESUME=1) with each stopped cell's neighbours' nets destroyed as well,
# GCU_ECO_RESUMES times, which at the top only moved the stop (top ECO 6), and then every signal wire of
# the repaired database is routed again, without repairing a second time. That takes longer than the
# flow's detailed route (3 h 31 min on 11 threads on the eighth release run).
GCU_ECO_RESUMES ?= 0
GCU_ECO_MARK = $(GCU_WORK)/results/asap7/gcu/eco/6_0_eco_retry
GCU_ECO_RESUME = resumed=1; for attempt in $$(seq 1 $(GCU_ECO_RESUMES)); do [ -f $(GCU_ECO_MARK) ] || break; \
		if $(GCU_ECO) ECO_ROUTE=incremental ECO_RESUME=1 $(GCU_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_resume$$attempt \
		> /dev/null; then resumed=0; break; fi; done; [ $$resumed = 0 ]
GCU_ECO_STEPS = { $(GCU_ECO) ECO_ROUTE=incremental $(GCU_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
		|| { $(GCU_ECO_RESUME); } \
		|| if [ -f $(GCU_ECO_MARK) ]; then \
			$(GCU_ECO) ECO_ROUTE=full ECO_RESUME=1 $(GCU_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_full > /dev/null; \
		else $(GCU_ECO) ECO_ROUTE=full $(GCU_ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco_full > /dev/null; fi; } \
	&& $(GCU_ECO) do-6_report do-gds

top-eco: top-final
	$(call stage,$(GCU_WORK),eco,$(GCU_STAGES),$(GCU_ECO_KEY),$(GCU_ECO_STEPS))

# Picture of the latest database: shapes from OpenROAD, drawn by KLayout
top-image:
	IMAGE_ODB=$$(ls -t $(GCU_RESULTS)/[2-6]_*.odb | head -1) IMAGE_SHAPES=$(GCU_REPORTS)/layout.shapes \
		openroad -no_init -no_splash -exit flow/gcu/image.tcl
	$(PYTHON_EXE) flow/gcu/image.py $(GCU_REPORTS)/layout.shapes $(GCU_REPORTS)/layout.png

