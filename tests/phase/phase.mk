# Engine phase assertion self-test

.PHONY: phase-selftest

# Add one engine write stage in a copy and require the bench to fail at the phase assertion
phase-selftest:
	tests/phase/selftest.sh
