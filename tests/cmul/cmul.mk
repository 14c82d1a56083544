# Complex multiplier unit test

.PHONY: cmul-test cmul-test-selftest

# Compare fde_cmul with the plain product over every factor value
cmul-test:
	tests/cmul/cmul_test.sh

# Plant a recoding fault in a copy and require the test to catch it
cmul-test-selftest:
	tests/cmul/selftest.sh
