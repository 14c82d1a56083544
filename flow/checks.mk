# Floorplan, scan and flow checks

CHECK_DB ?= build/fde/4_place.odb
CHECK_CHAINS ?= build/fde/scan_chains.txt
CHECK_STAGE ?= placed
NUM_THREADS ?= 4
CHECK_OPENROAD = openroad -threads $(NUM_THREADS) -no_init -exit
CHECK_ENV = CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_STAGE=$(CHECK_STAGE) NUM_THREADS=$(NUM_THREADS)

.PHONY: check-floorplan check-floorplan-selftest slvt slvt-selftest early ci-flow-checks \
        timing-targets timing-targets-selftest eco-guard-test

# Floorplan and scan targets on the placed design
check-floorplan:
	$(CHECK_ENV) $(CHECK_OPENROAD) flow/check_floorplan.tcl

check-floorplan-selftest:
	$(CHECK_ENV) flow/tests/selftest.sh floorplan

# SLVT share
slvt:
	SLVT_INPUT=$(CHECK_DB) $(CHECK_OPENROAD) flow/slvt_share.tcl

slvt-selftest:
	$(CHECK_ENV) flow/tests/selftest.sh slvt

# ECO stage targets on the finished database's timing
# The ECO stage passes its last round on when a target is still missed, and
# sign-off's own timing check fails on negative slack alone.
timing-targets:
	@flow/targets.sh $(FLOW_BUILD)/reports/6_final.time && echo PASS || { echo FAIL; exit 1; }

timing-targets-selftest:
	flow/tests/targets_selftest.sh

# Slow-corner setup slack that the ECO stage's hold round guards, with a planted fault
# On a placed database the wires are estimated.
ECO_GUARD_SPEF ?= estimate
eco-guard-test:
	$(CHECK_ENV) ECO_GUARD_SPEF=$(ECO_GUARD_SPEF) flow/tests/eco_guard.sh

# Constraints and taps by signoff
early:
	@test -f signoff/fde.toml || { echo "early: signoff/fde.toml is missing"; exit 1; }
	signoff run signoff/fde.toml --early $(CHECK_DB) -j $(NUM_THREADS)

# Flow checks in both modes
# Both modes run, so that one report shows every failure.
ci-flow-checks:
	$(CHECK_ENV) CHECK_MODE=func $(CHECK_OPENROAD) flow/check_flow.tcl; func=$$?; \
	$(CHECK_ENV) CHECK_MODE=shift $(CHECK_OPENROAD) flow/check_flow.tcl; shift=$$?; \
	test $$func -eq 0 -a $$shift -eq 0
