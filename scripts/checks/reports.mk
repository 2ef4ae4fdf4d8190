# Own checks that read the sign-off and flow reports: idle power, summed IR drop, stage margins

CHECKS_PYTHON ?= python3
SIGNOFF_TOP_RUN ?= build/signoff/gcu
SIGNOFF_PARTITION_RUN ?= build/signoff/lbank
FLOW_TOP_REPORTS ?= build/flow/gcu/reports/asap7/gcu/base
FLOW_PARTITION_REPORTS ?= build/flow/lbank/reports/asap7/lbank/base

CHECKS_REPORTS_BUILD := build/checks-reports
CHECKS_REPORTS_CASES := tests/cases/checks/reports

.PHONY: checks-reports checks-reports-selftest

# Every check runs, and the target fails if any one fails
checks-reports:
	@status=0; \
	$(CHECKS_PYTHON) scripts/checks/idle_power.py $(SIGNOFF_PARTITION_RUN) || status=1; \
	$(CHECKS_PYTHON) scripts/checks/idle_power.py $(SIGNOFF_TOP_RUN) || status=1; \
	$(CHECKS_PYTHON) scripts/checks/ir_sum.py $(SIGNOFF_TOP_RUN) $(SIGNOFF_PARTITION_RUN) || status=1; \
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py $(SIGNOFF_PARTITION_RUN) $(FLOW_PARTITION_REPORTS) || status=1; \
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py $(SIGNOFF_TOP_RUN) $(FLOW_TOP_REPORTS) || status=1; \
	exit $$status

# $(call margins_case,sign-off run case,flow reports case,name): the stage margin check on one case
margins_out = $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_$(1).txt
margins_case = $(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/$(1) \
	$(CHECKS_REPORTS_CASES)/stage_margins/$(2) > $(call margins_out,$(3))

# Each check passes on its good case and fails, for the stated reason, on each bad one
checks-reports-selftest:
	@mkdir -p $(CHECKS_REPORTS_BUILD)/selftest
	$(CHECKS_PYTHON) scripts/checks/ir_sum.py $(CHECKS_REPORTS_CASES)/ir_sum/top $(CHECKS_REPORTS_CASES)/ir_sum/partition \
		> $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_good.txt
	grep -q '^CHECK PASS ir_sum: 2.151%' $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_good.txt
	! $(CHECKS_PYTHON) scripts/checks/ir_sum.py $(CHECKS_REPORTS_CASES)/ir_sum/top_raised $(CHECKS_REPORTS_CASES)/ir_sum/partition \
		> $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_raised.txt
	grep -q '^CHECK FAIL ir_sum: 3.094% .* at u_bank3' $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_raised.txt
	! $(CHECKS_PYTHON) scripts/checks/ir_sum.py $(CHECKS_REPORTS_CASES)/ir_sum/top $(CHECKS_REPORTS_CASES)/ir_sum/partition_no_ir \
		> $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_no_ir.txt
	grep -q '^CHECK FAIL ir_sum: .* has no ir check' $(CHECKS_REPORTS_BUILD)/selftest/ir_sum_no_ir.txt
	$(call margins_case,run,reports,good)
	grep -q '^CHECK PASS stage_margins:' $(call margins_out,good)
	! $(call margins_case,run,reports_raised,raised)
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at cts;' $(call margins_out,raised)
	$(call margins_case,run_scan,reports_scan,scan)
	grep -q '^  synth: .*1 scan chain endpoint judged from placement on' $(call margins_out,scan)
	grep -q '^CHECK PASS stage_margins:' $(call margins_out,scan)
	! $(call margins_case,run_scan,reports_scan_unrecorded,scan_unrecorded)
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at place;' $(call margins_out,scan_unrecorded)
	$(call margins_case,run_split,reports_split,split)
	grep -q '^  place: .*1 clock gate copy judged by the gate copied' $(call margins_out,split)
	grep -q '^CHECK PASS stage_margins:' $(call margins_out,split)
	! $(call margins_case,run_split,reports_split_unrecorded,split_unrecorded)
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at place;' $(call margins_out,split_unrecorded)
	! $(call margins_case,run,reports_garbled,garbled)
	grep -q "^CHECK FAIL stage_margins: .*endpoints_grt.txt:4: cannot read" $(call margins_out,garbled)
	! $(CHECKS_PYTHON) scripts/checks/idle_power.py $(CHECKS_REPORTS_CASES)/idle_power/run \
		> $(CHECKS_REPORTS_BUILD)/selftest/idle_power_no_idle.txt
	grep -q '^CHECK FAIL idle_power: .* has no figures bench_idle_start_ns and bench_idle_end_ns' $(CHECKS_REPORTS_BUILD)/selftest/idle_power_no_idle.txt
	@echo "checks-reports-selftest: every check failed on its bad cases and passed on its good ones"
