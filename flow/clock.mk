# Clock tree report

CLOCK_DB ?= $(firstword $(wildcard build/fde/6_final.odb) build/fde/5_cts.odb)
CLOCK_CORNERS ?= SS TT FF
CLOCK_LOGS ?= build/clock_report
NUM_THREADS ?= 4
CLOCK_OPENROAD = openroad -threads $(NUM_THREADS) -no_init -exit

.PHONY: clock-report clock-report-selftest interclock-report

# Report each corner in a session of its own
# With several corners loaded, one corner's latencies mix with another's.
clock-report:
	@mkdir -p $(CLOCK_LOGS); failed=""; set -o pipefail; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_LOGS=$(CLOCK_LOGS) $(CLOCK_OPENROAD) flow/clock_report.tcl 2>&1 \
	    | tee $(CLOCK_LOGS)/$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report: failed at$$failed"; echo FAIL; exit 1; fi; \
	echo "clock-report: passed at $(CLOCK_CORNERS)"; echo PASS

# Plant a fault for each limit of the report and require that limit to fail
# The faults go into the clock stage's database, whose parasitics the report
# estimates from placement, so that the cells they add get wires like the rest.
# A routed database would leave them unwired, and every report would extract it.
CLOCK_SELFTEST_DB ?= $(dir $(CLOCK_DB))5_cts.odb
clock-report-selftest:
	@flow/tests/clock_selftest.sh $(CLOCK_SELFTEST_DB) $(CLOCK_LOGS)/selftest

# Slack between clk and cfg_clk with the inter-clock uncertainty, SS and FF in sessions of their own
# It fails on a setup miss at SS or a hold slack under INTERCLOCK_HOLD_MIN ps at FF.
INTERCLOCK_DB ?= build/fde/6_final.odb
INTERCLOCK_SPEF ?= build/fde/6_final.spef
INTERCLOCK_HOLD_MIN ?= 5
interclock-report:
	@mkdir -p $(CLOCK_LOGS); rm -f $(CLOCK_LOGS)/interclock.*; failed=""; \
	for corner in slow fast; do \
	  TIME_DB=$(INTERCLOCK_DB) TIME_SPEF=$(INTERCLOCK_SPEF) TIME_SDC=constraints/fde_func.sdc TIME_CORNER=$$corner \
	    TIME_OUT=$(CLOCK_LOGS)/interclock.$$corner.txt FLOW_BUILD=$(FLOW_BUILD) INTERCLOCK_HOLD_MIN=$(INTERCLOCK_HOLD_MIN) \
	    $(CLOCK_OPENROAD) flow/interclock.tcl > $(CLOCK_LOGS)/interclock.$$corner.log 2>&1 || failed="$$failed $$corner"; \
	done; \
	cat $(CLOCK_LOGS)/interclock.slow.txt $(CLOCK_LOGS)/interclock.fast.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "interclock-report: failed at$$failed (see $(CLOCK_LOGS)/interclock.*.log)"; echo FAIL; exit 1; fi; \
	echo PASS
