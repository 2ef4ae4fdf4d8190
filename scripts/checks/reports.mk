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
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run $(CHECKS_REPORTS_CASES)/stage_margins/reports \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_good.txt
	grep -q '^CHECK PASS stage_margins:' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_good.txt
	! $(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run $(CHECKS_REPORTS_CASES)/stage_margins/reports_raised \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_raised.txt
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at cts;' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_raised.txt
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run_scan $(CHECKS_REPORTS_CASES)/stage_margins/reports_scan \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_scan.txt
	grep -q '^  synth: .*1 scan chain endpoint judged from placement on' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_scan.txt
	grep -q '^CHECK PASS stage_margins:' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_scan.txt
	! $(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run_scan $(CHECKS_REPORTS_CASES)/stage_margins/reports_scan_unrecorded \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_scan_unrecorded.txt
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at place;' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_scan_unrecorded.txt
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run_split $(CHECKS_REPORTS_CASES)/stage_margins/reports_split \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_split.txt
	grep -q '^  place: .*1 clock gate copy judged by the gate copied' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_split.txt
	grep -q '^CHECK PASS stage_margins:' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_split.txt
	! $(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run_split $(CHECKS_REPORTS_CASES)/stage_margins/reports_split_unrecorded \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_split_unrecorded.txt
	grep -q '^CHECK FAIL stage_margins: margin short of the loss at place;' $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_split_unrecorded.txt
	! $(CHECKS_PYTHON) scripts/checks/stage_margins.py $(CHECKS_REPORTS_CASES)/stage_margins/run $(CHECKS_REPORTS_CASES)/stage_margins/reports_garbled \
		> $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_garbled.txt
	grep -q "^CHECK FAIL stage_margins: .*endpoints_grt.txt:4: cannot read" $(CHECKS_REPORTS_BUILD)/selftest/stage_margins_garbled.txt
	! $(CHECKS_PYTHON) scripts/checks/idle_power.py $(CHECKS_REPORTS_CASES)/idle_power/run \
		> $(CHECKS_REPORTS_BUILD)/selftest/idle_power_no_idle.txt
	grep -q '^CHECK FAIL idle_power: .* has no figures bench_idle_start_ns and bench_idle_end_ns' $(CHECKS_REPORTS_BUILD)/selftest/idle_power_no_idle.txt
	@echo "checks-reports-selftest: every check failed on its bad cases and passed on its good ones"
