# Hand-off views of both levels, from the run of record
# Included from the project's Makefile after flow/flow.mk and flow/gcu/gcu.mk; runs from the project's root.

HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= $(FLOW_BUILD)/handoff
HANDOFF_TOP_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_LBANK_SIGNOFF ?= build/signoff/lbank
HANDOFF_GCU_SIGNOFF ?= build/signoff/gcu

# Names of the runs of record, as the run records give them
HANDOFF_LBANK_RUN ?= release run 1.0
HANDOFF_GCU_RUN ?= release run 1.0

HANDOFF_CORNERS = slow typical fast
HANDOFF_COLLECT = python3 scripts/handoff/handoff.py --out $(HANDOFF_OUT) \
	--partition-results $(LBANK_FINAL_RESULTS) --partition-views $(LBANK_VIEWS_DIR) \
	--partition-signoff $(HANDOFF_LBANK_SIGNOFF) --partition-run "$(HANDOFF_LBANK_RUN)" \
	--top-results $(GCU_FINAL_RESULTS) --top-views $(HANDOFF_TOP_VIEWS) \
	--top-signoff $(HANDOFF_GCU_SIGNOFF) --top-run "$(HANDOFF_GCU_RUN)"

.PHONY: handoff handoff-selftest

# Top views: the abstract LEF, and one Liberty per corner, each corner in a session of its own with
# sign-off's parasitics of that corner. The top's configuration runs in a work folder of its own, so that
# the run of record is only read.
HANDOFF_GCU = $(ORFS) DESIGN_CONFIG=$(abspath flow/gcu/config.mk) WORK_HOME=$(abspath $(HANDOFF_WORK)) \
	FLOW_VARIANT=handoff LBANK_VIEWS=$(abspath $(GCU_LBANK_VIEWS)) SDC_FILE=$(abspath $(GCU_SDC)) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(GCU_LBANK_VIEWS))/lbank_typical.lib'

# Every input is checked before the top's views are written, so that a missing one stops the target at once.
# The top's views are written anew each time, so that a session that fails leaves no older view behind.
handoff:
	$(HANDOFF_COLLECT) check
	rm -rf $(HANDOFF_TOP_VIEWS)
	for corner in $(HANDOFF_CORNERS); do
		case $$corner in slow) extraction=SS;; typical) extraction=TT;; fast) extraction=FF;; esac
		$(HANDOFF_GCU) run RUN_SCRIPT=$(abspath scripts/handoff/top_views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_ODB=$(abspath $(GCU_FINAL_RESULTS))/6_final.odb \
			VIEW_SPEF=$(abspath $(HANDOFF_GCU_SIGNOFF))/parasitics/$$extraction.spef \
			VIEW_DIR=$(abspath $(HANDOFF_TOP_VIEWS)) > /dev/null
		grep "^views:" $(HANDOFF_WORK)/logs/asap7/gcu/handoff/views_$$corner.log
	done
	$(HANDOFF_COLLECT) collect

# Bad inputs: a stub run of record with one file missing, empty or changed since sign-off
HANDOFF_SELFTEST ?= $(FLOW_BUILD)/handoff-selftest
handoff-selftest:
	python3 tests/cases/handoff/cases.py $(HANDOFF_SELFTEST)
