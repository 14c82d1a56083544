# Scan shift and four-state checks

SCAN_SIM_THREADS ?= 4
export SCAN_SIM_THREADS

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest

# Shift through every chain of the latest netlist with scan
scan-sim:
	tests/scan_sim/scan_sim.sh

scan-sim-selftest:
	tests/scan_sim/selftest.sh

# Check the control outputs after reset in four-state RTL simulation
xcheck:
	tests/xcheck/xcheck.sh

xcheck-selftest:
	tests/xcheck/selftest.sh
