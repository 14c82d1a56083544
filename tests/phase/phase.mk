# Phase assertion self-tests

PHASE_UNITS := engine framer demap-bank demap-llr weight

.PHONY: phase-selftest $(addprefix phase-selftest-,$(PHASE_UNITS)) phase-selftest-demap

# Plant one stage in each unit's memory access and require the bench to fail at its phase assertion
phase-selftest:
	@passed=0; failed=0; failures=""; \
	for unit in $(PHASE_UNITS); do \
	  if tests/phase/selftest.sh $$unit; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$unit"; fi; \
	done; \
	test -z "$$failures" || echo "phase-selftest: failed units:$$failures"; \
	echo "phase-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(addprefix phase-selftest-,$(PHASE_UNITS)): phase-selftest-%:
	tests/phase/selftest.sh $*

phase-selftest-demap: phase-selftest-demap-bank phase-selftest-demap-llr
