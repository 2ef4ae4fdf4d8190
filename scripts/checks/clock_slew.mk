# Clock slew of the routed levels, included from the project's Makefile; runs from the project's root.

CLOCK_SLEW_BUILD := build/clock-slew
CLOCK_SLEW_RUN = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/checks/clock_slew.tcl
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The specification's limit on the slew at register clock pins, 60 ps at TT on this kit. The flow's
# extraction of the final layout gives the same slews as sign-off's own at TT (60.567 ps at the worst pin
# of the ninth release run's top, runs/release.rst).
CLOCK_SLEW_GATE = CLOCK_CORNER=TT CLOCK_LIMIT_PS=60

# Gate on a routed level, in both modes
# $(call clock_slew_level,level,odb,spef,macro views at TT)
clock_slew_level = for mode in func shift; do \
		CLOCK_ODB=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=constraints/$(1)_$$mode.sdc CLOCK_EXTRA_LIBS="$(4)" $(CLOCK_SLEW_GATE) \
			$(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_BUILD)/$(1)-$$mode.log 2>&1 && status=0 || status=$$?; \
		echo "$(1) $$mode: $$(grep '^CHECK' $(CLOCK_SLEW_BUILD)/$(1)-$$mode.log || echo 'no verdict')"; \
		if [ $$status -ne 0 ] || ! grep -q "^CHECK PASS clock_slew" $(CLOCK_SLEW_BUILD)/$(1)-$$mode.log; then \
			failed="$$failed $(1)-$$mode"; fi; \
	done;
LBANK_CLOCK_VIEWS = $(KIT_NLDM)/fakeram7_64x256.lib
GCU_CLOCK_VIEWS = $(KIT_NLDM)/fakeram7_64x256.lib $(GCU_LBANK_VIEWS)/lbank_typical.lib

# Both levels' databases of record; make signoff-build ends with it
.PHONY: clock-slew
clock-slew:
	@mkdir -p $(CLOCK_SLEW_BUILD)
	failed=""
	$(call clock_slew_level,lbank,$(LBANK_FINAL_RESULTS)/6_final.odb,$(LBANK_FINAL_RESULTS)/6_final.spef,$(LBANK_CLOCK_VIEWS))
	$(call clock_slew_level,gcu,$(GCU_FINAL_RESULTS)/6_final.odb,$(GCU_FINAL_RESULTS)/6_final.spef,$(GCU_CLOCK_VIEWS))
	if [ -n "$$failed" ]; then echo "clock-slew: failed:$$failed"; exit 1; fi
	echo "clock-slew: every register clock pin within the limit at TT in both modes at both levels"

# Bad inputs
# A leaf whose far flops are at 62.6 ps at TT and 71.9 ps at SS must fail the gate, and its plan must swap
# the buffer to SLVT, which brings the flops within 59 ps, and fail against 50 ps. The same leaf within the
# limit passes, and without the leaf's parasitics or without a layout it fails. The swap takes the plan
# and refuses a plan that resizes the buffer.
CLOCK_SLEW_CASES := tests/cases/clock_slew
CLOCK_SLEW_SELFTEST := $(CLOCK_SLEW_BUILD)/selftest
CLOCK_SLEW_CASE = CLOCK_ODB=$(CLOCK_SLEW_SELFTEST)/clock_leaf.odb CLOCK_SDC=$(CLOCK_SLEW_CASES)/clock_leaf.sdc CLOCK_EXTRA_LIBS=

# $(call clock_slew_case,name,environment,expected verdict as an extended regular expression)
clock_slew_case = $(CLOCK_SLEW_CASE) $(2) $(CLOCK_SLEW_RUN) > $(CLOCK_SLEW_SELFTEST)/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -q "^CHECK PASS" $(CLOCK_SLEW_SELFTEST)/$(1).log && passed=0 || passed=1; \
	if grep -qE "^$(3)" $(CLOCK_SLEW_SELFTEST)/$(1).log && [ $$((status == 0)) -ne $$passed ]; then \
		echo "clock slew on $(1): $$(grep '^CHECK' $(CLOCK_SLEW_SELFTEST)/$(1).log)"; \
	else \
		echo "SELFTEST FAIL clock slew on $(1): exit $$status, $$(grep '^CHECK' $(CLOCK_SLEW_SELFTEST)/$(1).log || echo 'no verdict')"; \
		failures=$$((failures + 1)); \
	fi;

.PHONY: clock-slew-selftest

clock-slew-selftest:
	@mkdir -p $(CLOCK_SLEW_SELFTEST)
	CASE_DEF=$(CLOCK_SLEW_CASES)/clock_leaf.def CASE_ODB=$(CLOCK_SLEW_SELFTEST)/clock_leaf.odb \
		$(OPENROAD_CHECK) tests/cases/checks/physical/def_to_odb.tcl > $(CLOCK_SLEW_SELFTEST)/clock_leaf_odb.log 2>&1 \
		|| { tail -5 $(CLOCK_SLEW_SELFTEST)/clock_leaf_odb.log; exit 1; }
	failures=0
	$(call clock_slew_case,over_limit,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/over_limit.spef,CHECK FAIL clock_slew: 5 of 8 register clock pins over 60 ps at TT)
	$(call clock_slew_case,within_limit,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/within_limit.spef,CHECK PASS clock_slew)
	$(call clock_slew_case,no_leaf,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/no_leaf.spef,CHECK FAIL clock_slew: 1 clock nets to register pins have no parasitics)
	$(call clock_slew_case,no_layout,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/over_limit.spef CLOCK_ODB=$(CLOCK_SLEW_SELFTEST)/missing.odb,CHECK FAIL clock_slew: cannot read)
	$(call clock_slew_case,over_limit_plan,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/over_limit.spef \
		CLOCK_TARGET_PS=59 CLOCK_PLAN=$(CLOCK_SLEW_SELFTEST)/over_limit_plan.txt,CHECK PASS clock_slew)
	$(call clock_slew_case,over_limit_plan_short,$(CLOCK_SLEW_GATE) CLOCK_SPEF=$(CLOCK_SLEW_CASES)/over_limit.spef \
		CLOCK_TARGET_PS=50 CLOCK_PLAN=$(CLOCK_SLEW_SELFTEST)/over_limit_plan_short.txt,CHECK FAIL clock_slew: plan leaves u_flop7/CLK at 57\.73 ps)
	grep -qx "u_clkbuf BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL" $(CLOCK_SLEW_SELFTEST)/over_limit_plan.txt \
		|| { echo "SELFTEST FAIL clock slew plan of over_limit: $$(cat $(CLOCK_SLEW_SELFTEST)/over_limit_plan.txt)"; failures=$$((failures + 1)); }
	CLOCK_BASE_ODB=$(CLOCK_SLEW_SELFTEST)/clock_leaf.odb CLOCK_OUT_ODB=$(CLOCK_SLEW_SELFTEST)/swapped.odb \
		CLOCK_PLAN=$(CLOCK_SLEW_SELFTEST)/over_limit_plan.txt $(OPENROAD_CHECK) flow/closure/clock_swap.tcl \
		> $(CLOCK_SLEW_SELFTEST)/swap.log 2>&1 && grep -q "^clock_swap: 1 clock drivers swapped" $(CLOCK_SLEW_SELFTEST)/swap.log \
		&& echo "clock swap on over_limit's plan: $$(grep '^clock_swap: u_clkbuf' $(CLOCK_SLEW_SELFTEST)/swap.log)" \
		|| { echo "SELFTEST FAIL clock swap on over_limit's plan: $$(tail -1 $(CLOCK_SLEW_SELFTEST)/swap.log)"; failures=$$((failures + 1)); }
	if CLOCK_BASE_ODB=$(CLOCK_SLEW_SELFTEST)/clock_leaf.odb CLOCK_OUT_ODB=$(CLOCK_SLEW_SELFTEST)/resized.odb \
		CLOCK_PLAN=$(CLOCK_SLEW_CASES)/plan_resize.txt $(OPENROAD_CHECK) flow/closure/clock_swap.tcl \
		> $(CLOCK_SLEW_SELFTEST)/swap_resize.log 2>&1 || ! grep -q "BUFx8_ASAP7_75t_R is not drawn as BUFx4_ASAP7_75t_R" $(CLOCK_SLEW_SELFTEST)/swap_resize.log; then \
		echo "SELFTEST FAIL clock swap took a resize: $$(tail -1 $(CLOCK_SLEW_SELFTEST)/swap_resize.log)"; failures=$$((failures + 1)); \
	else echo "clock swap refuses a resize: $$(grep -o 'clock_swap: .*not drawn as [^ ]*' $(CLOCK_SLEW_SELFTEST)/swap_resize.log)"; fi
	if [ $$failures -ne 0 ]; then echo "clock-slew-selftest: $$failures cases did not behave"; exit 1; fi
	echo "clock-slew-selftest: the gate failed the leaf over the limit and each bad input, and the plan mended it"
