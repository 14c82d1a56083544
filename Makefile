# Grassland-FDE build
SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
SIGNOFF_JOBS ?= 8
export NUM_THREADS

.PHONY: all model cases bench mutants coverage ci signoff clean

all: flow-place

# Reference model checks
model:
	$(PYTHON) -m model.check

# Bench vectors, generated from the model
cases:
	$(PYTHON) tests/gen_cases.py

# Bench on the RTL
bench:
	signoff run signoff/fde.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/fde.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run signoff/fde.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

include flow/flow.mk
-include flow/checks.mk

clean:
	rm -rf build/fde build/signoff
