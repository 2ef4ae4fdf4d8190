# Own physical checks: utilization, channels, SLVT share, clock gating and layer capacitance
# Included from the project's Makefile; runs from the project's root.

CHECKS_PARTITION_ODB ?= build/flow/lbank/results/asap7/lbank/base/6_final.odb
CHECKS_TOP_ODB ?= $(GCU_FINAL_RESULTS)/6_final.odb
CHECKS_SETUP ?= build/setup
CHECKS_BUILD := build/checks-physical
CHECKS_CASES := tests/cases/checks/physical
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
CHECKS_ENV := CHECK_VT_GROUPS=$(CHECKS_SETUP)/vt_groups.tcl
# Each level's layer capacitance is judged against that level's own layer model
CHECKS_RC_ENV = CHECK_LAYER_RC=$(CHECKS_SETUP)/layer_rc_$(1).tcl

.PHONY: checks-physical checks-selftest

# One script on one database: $(call physical_pass,script,log,odb,environment)
# A run passes only with exit status 0 and its own PASS line, so a crash or a silent exit fails.
physical_pass = echo "$(1) on $(3)"; \
	CHECK_ODB=$(3) $(4) $(CHECKS_OPENROAD) scripts/checks/$(1).tcl > $(CHECKS_BUILD)/$(2).log 2>&1 && status=0 || status=$$?; \
	grep -E "^(layer|M[0-9]) |^CHECK (PASS|FAIL) $(1):" $(CHECKS_BUILD)/$(2).log || echo "CHECK FAIL $(1): no verdict in $(CHECKS_BUILD)/$(2).log"; \
	if [ $$status -ne 0 ] || ! grep -q "^CHECK PASS $(1):" $(CHECKS_BUILD)/$(2).log; then failures=$$((failures + 1)); fi;

checks-physical:
	@mkdir -p $(CHECKS_BUILD); \
	failures=0; \
	$(call physical_pass,utilization,utilization-lbank,$(CHECKS_PARTITION_ODB)) \
	$(call physical_pass,channels,channels-gcu,$(CHECKS_TOP_ODB)) \
	$(call physical_pass,slvt_share,slvt_share-lbank,$(CHECKS_PARTITION_ODB),$(CHECKS_ENV)) \
	$(call physical_pass,slvt_share,slvt_share-gcu,$(CHECKS_TOP_ODB),$(CHECKS_ENV)) \
	$(call physical_pass,gated_share,gated_share-lbank,$(CHECKS_PARTITION_ODB)) \
	$(call physical_pass,gated_share,gated_share-gcu,$(CHECKS_TOP_ODB)) \
	$(call physical_pass,rc_correlation,rc_correlation-lbank,$(CHECKS_PARTITION_ODB),$(call CHECKS_RC_ENV,lbank)) \
	$(call physical_pass,rc_correlation,rc_correlation-gcu,$(CHECKS_TOP_ODB),$(call CHECKS_RC_ENV,gcu)) \
	if [ $$failures -ne 0 ]; then echo "checks-physical: $$failures of 8 runs failed"; exit 1; fi; \
	echo "checks-physical: 8 runs passed"

# Bad inputs
# Each script must fail on its bad layout with the expected figure, and on a missing and an unreadable
# database. The layouts are small DEFs on the kit's LEFs.
$(CHECKS_SELFTEST)/%.odb: $(CHECKS_CASES)/%.def $(CHECKS_CASES)/def_to_odb.tcl
	@mkdir -p $(@D)
	CASE_DEF=$< CASE_ODB=$@ $(CHECKS_OPENROAD) $(CHECKS_CASES)/def_to_odb.tcl > $(@:.odb=.log) 2>&1 \
		|| { tail -5 $(@:.odb=.log); exit 1; }

$(CHECKS_SELFTEST)/channels_wide.odb: $(CHECKS_CASES)/lbank_stub.lef
$(CHECKS_SELFTEST)/channels_wide.odb: export CASE_LEF = $(CHECKS_CASES)/lbank_stub.lef

# $(call physical_fail,script,log,odb,environment,expected FAIL text as an extended regular expression)
physical_fail = CHECK_ODB=$(3) $(4) $(CHECKS_OPENROAD) scripts/checks/$(1).tcl > $(CHECKS_SELFTEST)/$(2).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "^CHECK FAIL $(1): .*$(5)" $(CHECKS_SELFTEST)/$(2).log; then \
		echo "$(1) fails on $(2): $$(grep '^CHECK FAIL' $(CHECKS_SELFTEST)/$(2).log)"; \
	else \
		echo "SELFTEST FAIL $(1) on $(2): exit $$status, $$(grep '^CHECK' $(CHECKS_SELFTEST)/$(2).log || echo 'no verdict')"; \
		failures=$$((failures + 1)); \
	fi;

CHECKS_CASE_ODBS := $(addprefix $(CHECKS_SELFTEST)/,utilization_fill.odb channels_wide.odb slvt_heavy.odb \
	gated_low.odb rc_wires.odb)
CHECKS_CASE_ENV := CHECK_VT_GROUPS=$(CHECKS_CASES)/vt_groups.tcl CHECK_LAYER_RC=$(CHECKS_CASES)/rc_layer_rc.tcl

checks-selftest: $(CHECKS_CASE_ODBS)
	@failures=0; \
	$(call physical_fail,utilization,utilization_fill,$(CHECKS_SELFTEST)/utilization_fill.odb,,6\.2% .60 cells) \
	$(call physical_fail,channels,channels_wide,$(CHECKS_SELFTEST)/channels_wide.odb,,widest 15\.00 um .u_bank1 east to u_bank2) \
	$(call physical_fail,slvt_share,slvt_heavy,$(CHECKS_SELFTEST)/slvt_heavy.odb,$(CHECKS_CASE_ENV),40\.0% of cell area) \
	$(call physical_fail,gated_share,gated_low,$(CHECKS_SELFTEST)/gated_low.odb,,35\.7% .5 of 14 flops) \
	$(call physical_fail,rc_correlation,rc_wires,$(CHECKS_SELFTEST)/rc_wires.odb,$(CHECKS_CASE_ENV),worst M4 \+10\.0%) \
	for script in utilization channels slvt_share gated_share rc_correlation; do \
		$(call physical_fail,$$script,$$script-missing,$(CHECKS_SELFTEST)/missing.odb,$(CHECKS_CASE_ENV),missing.odb is not readable) \
		$(call physical_fail,$$script,$$script-unreadable,$(CHECKS_CASES)/gated_low.def,$(CHECKS_CASE_ENV),cannot read) \
	done; \
	if [ $$failures -ne 0 ]; then echo "checks-selftest: $$failures scripts did not fail as expected"; exit 1; fi; \
	echo "checks-selftest: every script failed on each bad input"
