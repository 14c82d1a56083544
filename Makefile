# Grassland-FDE build
SHELL := /bin/bash
PYTHON ?= python3
NUM_THREADS ?= 4
SIGNOFF_JOBS ?= 8
export NUM_THREADS

.PHONY: all model cases cases-unchanged bench mutants coverage function ci signoff clean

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
	signoff run signoff/fde.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run signoff/fde.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

include flow/flow.mk
include flow/checks.mk
include tests/checks.mk

clean:
	rm -rf build/fde build/signoff

# Continuous integration: function, flow through placement, and the flow's checks
CI_STEPS := model cases-unchanged xcheck xcheck-selftest function flow-place ci-flow-checks \
            check-floorplan check-floorplan-selftest slvt slvt-selftest scan-sim early

cases-unchanged: cases
	git diff --exit-code --stat tests/cases

function:
	signoff run signoff/fde.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "ci: failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
