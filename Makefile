# Anglesite-GCU build: benches, protocol models, flow, sign-off and hand-off views
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

JOBS ?= 4
SIGNOFF = signoff run -j $(JOBS)

include flow/flow.mk
include flow/gcu/gcu.mk

.PHONY: all test ci ci-function ci-lbank-function ci-gcu-function ci-physical ci-lbank-early \
	ci-gcu-early bench model

all: ci

# Function checks of both levels: lock, design, bench and mutants
ci-lbank-function:
	$(SIGNOFF) signoff/lbank.toml --only lock,design,bench,mutants --out build/signoff/ci-lbank

ci-gcu-function:
	$(SIGNOFF) signoff/gcu.toml --only lock,design,bench,mutants --out build/signoff/ci-gcu

ci-function: ci-lbank-function ci-gcu-function

bench:
	$(SIGNOFF) signoff/lbank.toml --only lock,design,bench --out build/signoff/bench-lbank
	$(SIGNOFF) signoff/gcu.toml --only lock,design,bench --out build/signoff/bench-gcu

# Physical checks: the partition through placement with the flow's own gates, early sign-off of its
# placed database, then the top synthesized against the partition's placed views and its early run
CI_LBANK := $(FLOW_BUILD)/ci
CI_LBANK_ODB = $(CI_LBANK)/results/asap7/lbank/base/3_place.odb
CI_GCU := $(FLOW_BUILD)/ci-gcu

ci-lbank-early: ci-flow
	$(SIGNOFF) signoff/lbank.toml --early $(CI_LBANK_ODB) --out build/signoff/ci-lbank-early

ci-gcu-early: ci-flow
	$(MAKE) --no-print-directory lbank-views LBANK_WORK=$(CI_LBANK) LBANK_ABSTRACT_SOURCE=3_place
	$(MAKE) --no-print-directory top-synth GCU_WORK=$(CI_GCU) GCU_LBANK_VIEWS=$(CI_LBANK)/views
	$(SIGNOFF) signoff/gcu.toml --early $(CI_GCU)/results/asap7/gcu/base/1_2_yosys.v --out build/signoff/ci-gcu-early

ci-physical: ci-lbank-early ci-gcu-early

# The test command: everything CI runs
ci test:
	$(MAKE) --no-print-directory -j 2 ci-function ci-physical

# Protocol models, outside CI
model:
	$(MAKE) -C model

