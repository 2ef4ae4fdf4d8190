# Anglesite-GCU build: benches, protocol models, flow and sign-off
SHELL := /bin/bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

JOBS ?= 4

.PHONY: all ci bench model signoff signoff-lbank signoff-gcu early

all: ci

# Function checks of both levels, as CI runs them
bench:
	signoff run signoff/lbank.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci-lbank
	signoff run signoff/gcu.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci-gcu

# Protocol models, outside CI
model:
	$(MAKE) -C model

ci: bench ci-flow

include flow/flow.mk
