# Grassland-FDE build
SHELL := /bin/bash
PYTHON ?= python3
# Release 1.1 was built at 12 threads, and placement follows the thread count
NUM_THREADS ?= 12
SIGNOFF_JOBS ?= 8
export NUM_THREADS

.PHONY: all model cases cases-unchanged bench mutants coverage function ci signoff handoff clean

all: flow-place

# Reference model checks
model:
	$(PYTHON) -m model.check

# Bench vectors, generated from the model
cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_threshold_case.py

# Bench on the RTL
bench:
	signoff run signoff/fde.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/fde.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run signoff/fde.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/clock.mk
include flow/size.mk
include tests/checks.mk
include tests/cmul/cmul.mk
include tests/phase/phase.mk

clean:
	rm -rf build/fde build/signoff

# Continuous integration: function, flow through placement, and the flow's checks
CI_STEPS := model cases-unchanged xcheck xcheck-selftest function flow-place ci-flow-checks \
            check-floorplan check-floorplan-selftest slvt slvt-selftest scan-sim early \
            cmul-test cmul-test-selftest phase-selftest timing-targets-selftest eco-guard-test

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

# Hand-off views for chip integration
include flow/handoff.mk

# Sign-off: rebuild to GDS, and run the sign-off command and the project's own checks
SIGNOFF_OWN := timing-targets timing-targets-selftest scan-sim scan-sim-selftest xcheck xcheck-selftest \
               clock-report clock-report-selftest interclock-report handoff-check handoff-check-selftest
FINAL_DB := build/fde/6_final.odb
FINAL_CHECK := CHECK_DB=$(FINAL_DB) CHECK_CHAINS=build/fde/scan_chains_cts.txt CHECK_STAGE=final

signoff: handoff
	@status=0; \
	signoff run signoff/fde.toml -j $(SIGNOFF_JOBS) --out build/signoff/fde || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "signoff: $$check FAILED"; }; \
	done; \
	echo "signoff: check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest $(FINAL_CHECK) || { status=1; echo "signoff: check-floorplan FAILED"; }; \
	echo "signoff: eco-guard-test"; \
	$(MAKE) --no-print-directory eco-guard-test CHECK_DB=$(FINAL_DB) ECO_GUARD_SPEF=build/fde/6_final.spef || { status=1; echo "signoff: eco-guard-test FAILED"; }; \
	echo "signoff: slvt"; \
	$(MAKE) --no-print-directory slvt slvt-selftest CHECK_DB=$(FINAL_DB) || { status=1; echo "signoff: slvt FAILED"; }; \
	echo "signoff: make signoff exit $$status"; \
	exit $$status
