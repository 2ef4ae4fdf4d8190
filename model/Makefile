# Murphi models of the line-buffer slot protocol and the coalescer and arbiter pipeline

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(abspath $(MODEL_DIR)/../build/model)

RUMUR   ?= rumur
MODELCC ?= gcc
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --set-capacity 536870912
CFLAGS      := -O2 -mcx16

MODELS := slots pipeline

.PHONY: model faults clean
.SECONDARY:

model: $(addprefix run-,$(MODELS))

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/%.c: $(MODEL_DIR)/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(MODELCC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and reports no error.
run-%: $(BUILD)/%
	@echo "model $*: running (limit $(LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1; \
	echo "model $*: exit $$status, $$((end - start)) s wall, log $(BUILD)/$*.log"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  echo "model $*: FAILED"; exit 1; \
	fi

# Fault runs: each undoes one rule and must end in the named error.
FAULTS := slots-pin slots-leave slots-ratio \
          pipeline-bypass pipeline-invalidate pipeline-hit-fill pipeline-pin \
          pipeline-exclusion pipeline-start pipeline-credits

fault-slots-pin:            SOURCE := slots
fault-slots-pin:            EDIT   := s/^  PIN_WINDOW: true;/  PIN_WINDOW: false;/
fault-slots-pin:            EXPECT := slot released while referenced
fault-slots-leave:          SOURCE := slots
fault-slots-leave:          EDIT   := s/^  LEAVE_ON_EMPTY: true;/  LEAVE_ON_EMPTY: false;/
fault-slots-leave:          EXPECT := table entries name a slot allocated to their line in a live gather
fault-slots-ratio:          SOURCE := slots
fault-slots-ratio:          EDIT   := s/^  SLOTS: 3;/  SLOTS: 2;/
fault-slots-ratio:          EXPECT := deadlock
fault-pipeline-bypass:      SOURCE := pipeline
fault-pipeline-bypass:      EDIT   := s/^  BYPASS_GID: true;/  BYPASS_GID: false;/
fault-pipeline-bypass:      EXPECT := window hits name a slot allocated to their line and gather
fault-pipeline-invalidate:  SOURCE := pipeline
fault-pipeline-invalidate:  EDIT   := s/^  INVALIDATE_WRITTEN: true;/  INVALIDATE_WRITTEN: false;/
fault-pipeline-invalidate:  EXPECT := table entries name a slot allocated to their line in a live gather
fault-pipeline-hit-fill:    SOURCE := pipeline
fault-pipeline-hit-fill:    EDIT   := s/^  HIT_SEES_FILL: true;/  HIT_SEES_FILL: false;/
fault-pipeline-hit-fill:    EXPECT := filled as the slot
fault-pipeline-pin:         SOURCE := pipeline
fault-pipeline-pin:         EDIT   := s/^  PIN_STAGE3: true;/  PIN_STAGE3: false;/
fault-pipeline-pin:         EXPECT := slot released while referenced
fault-pipeline-exclusion:   SOURCE := pipeline
fault-pipeline-exclusion:   EDIT   := s/^  FILL_EXCLUSION: true;/  FILL_EXCLUSION: false;/
fault-pipeline-exclusion:   EXPECT := fill write and read hit one SRAM pair in the same cycle
fault-pipeline-start:       SOURCE := pipeline
fault-pipeline-start:       EDIT   := s/^  START_GATE: true;/  START_GATE: false;/
fault-pipeline-start:       EXPECT := gather completes before all its elements arrived
fault-pipeline-credits:     SOURCE := pipeline
fault-pipeline-credits:     EDIT   := s/^  CREDITS: 2; /  CREDITS: 3; /
fault-pipeline-credits:     EXPECT := return buffer overflows

faults: $(addprefix fault-,$(FAULTS))

fault-%: | $(BUILD)/faults
	@sed -e '$(EDIT)' $(MODEL_DIR)/$(SOURCE).m > $(BUILD)/faults/$*.m
	@if cmp -s $(MODEL_DIR)/$(SOURCE).m $(BUILD)/faults/$*.m; then \
	  echo "fault $*: the edit changed nothing"; exit 1; \
	fi
	@$(RUMUR) $(RUMUR_FLAGS) --quiet --output $(BUILD)/faults/$*.c $(BUILD)/faults/$*.m
	@$(MODELCC) $(CFLAGS) -o $(BUILD)/faults/$* $(BUILD)/faults/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/faults/$* > $(BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(EXPECT)' $(BUILD)/faults/$*.log; then \
	  echo "fault $*: found ($(EXPECT))"; \
	else \
	  echo "fault $*: NOT FOUND (exit $$status), log $(BUILD)/faults/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
