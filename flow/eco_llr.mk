# Release 1.2 metal-only ECO on the routed database
ECO_BUILD := build/eco/fde
ECO_VIEWS := $(ECO_BUILD)/views
ECO_HANDOFF := build/eco/handoff
ECO_FINGERPRINT := runs/r9_fingerprint.txt
ECO_PIN_ACCESS := eco/pin_access_nets.txt
ECO_FINAL := $(ECO_BUILD)/6_final.odb

.PHONY: eco-layout eco-gds eco-views eco-handoff eco-handoff-check eco-handoff-check-selftest \
        eco-fingerprint eco-fingerprint-selftest eco-own-checks eco-picture

eco-layout: $(ECO_FINAL)
eco-gds: $(ECO_BUILD)/6_final.gds

# Run an ECO step with its log
define eco_run
@echo "eco: $(1) started"
@set -o pipefail; start=$$(date +%s); $(2) 2>&1 | tee $(ECO_BUILD)/logs/$(1).log; status=$$?; \
  echo "eco: $(1) took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(ECO_BUILD)/logs/$(1).log; \
  exit $$status
endef

# Edit release 1.1's database, route the changed nets, then extract, compare and time it
# The router sees every other net as special wiring in a scratch session, and
# only the changed nets' wires are spliced back. Extraction drops the router's
# patches, so it runs in a session of its own after the database is written.

$(ECO_BUILD)/eco_llr.stamp: $(FLOW_BUILD)/6_final.odb flow-force
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(call flow_stamp,$< $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.spef $(ECO_FINGERPRINT) $(ECO_PIN_ACCESS) \
	  constraints/fde_func.sdc constraints/fde_shift.sdc flow/setup.tcl flow/extract.tcl flow/time.tcl flow/time.sh \
	  flow/eco_llr.tcl flow/eco_llr_common.tcl flow/eco_llr_route.tcl flow/eco_llr_route.sh flow/eco_llr_finish.tcl flow/eco_llr_hold.py \
	  flow/eco_llr_nets.py flow/eco_llr_lanes.tcl)

$(ECO_FINAL): $(ECO_BUILD)/eco_llr.stamp
	$(call eco_run,eco_llr_edit,FLOW_BUILD=$(ECO_BUILD) ECO_START=$(FLOW_BUILD)/6_final.odb \
	  ECO_SPEF=$(FLOW_BUILD)/6_final.spef ECO_FINGERPRINT=$(ECO_FINGERPRINT) ECO_PIN_ACCESS=$(ECO_PIN_ACCESS) \
	  ECO_OUT=$(ECO_BUILD) $(OPENROAD) flow/eco_llr.tcl)
	$(call eco_run,eco_llr_route,FLOW_BUILD=$(ECO_BUILD) ECO_OUT=$(ECO_BUILD) ECO_FINGERPRINT=$(ECO_FINGERPRINT) \
	  flow/eco_llr_route.sh)
	$(call eco_run,eco_llr_extract,FLOW_BUILD=$(ECO_BUILD) EXTRACT_DB=$@ EXTRACT_SPEF=$(ECO_BUILD)/6_final.spef \
	  $(OPENROAD) flow/extract.tcl)
	$(call eco_run,eco_llr_nets,$(PYTHON) flow/eco_llr_nets.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
	  --report $(ECO_BUILD)/reports/eco_llr.changes.txt)
	$(call eco_run,eco_llr_timing,FLOW_BUILD=$(ECO_BUILD) flow/time.sh $@ $(ECO_BUILD)/6_final.spef \
	  $(ECO_BUILD)/reports/6_final.time)
	$(call eco_run,eco_llr_lanes,for corner in slow fast; do \
	  for release in 1.1 1.2; do \
	    if [ $$release = 1.1 ]; then database=$(FLOW_BUILD)/6_final.odb; spef=$(FLOW_BUILD)/6_final.spef; \
	    else database=$@; spef=$(ECO_BUILD)/6_final.spef; fi; \
	    FLOW_BUILD=$(ECO_BUILD) LANES_CORNER=$$corner LANES_DB=$$database LANES_SPEF=$$spef \
	      LANES_OUT=$(ECO_BUILD)/reports/lanes.$$release.$$corner.txt \
	      $(OPENROAD) flow/eco_llr_lanes.tcl > $(ECO_BUILD)/logs/eco_llr_lanes.$$release.$$corner.log 2>&1 \
	      || { echo "eco: lane timing of release $$release at $$corner failed"; exit 1; }; \
	  done; \
	done; paste $(ECO_BUILD)/reports/lanes.1.1.slow.txt $(ECO_BUILD)/reports/lanes.1.2.slow.txt \
	  $(ECO_BUILD)/reports/lanes.1.1.fast.txt $(ECO_BUILD)/reports/lanes.1.2.fast.txt)
	cp $(FLOW_BUILD)/scan_chains_cts.txt $(ECO_BUILD)/scan_chains_cts.txt

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/scan_chains_cts.txt: $(ECO_FINAL)

# Stream the GDS from the DEF
$(ECO_BUILD)/gds.stamp: $(ECO_FINAL) flow-force
	$(call flow_stamp,$(ECO_BUILD)/6_final.def flow/gds.py)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/gds.stamp
	$(call eco_run,eco_llr_gds,$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/6_final.def $@)

# Write the hand-off views, one corner a session
$(ECO_BUILD)/views.stamp: $(ECO_FINAL) flow-force
	$(call flow_stamp,$< $(SDC) constraints/fde_shift.sdc flow/setup.tcl flow/extract.tcl flow/views.tcl flow/handoff_sdc.tcl)

$(ECO_VIEWS)/fde.spef: $(ECO_BUILD)/views.stamp
	@mkdir -p $(ECO_VIEWS)
	$(call eco_run,eco_views_extract,FLOW_BUILD=$(ECO_BUILD) EXTRACT_DB=$(ECO_FINAL) EXTRACT_SPEF=$@ \
	  $(OPENROAD) flow/extract.tcl)
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

$(ECO_VIEWS)/fde_%.lib: $(ECO_VIEWS)/fde.spef
	$(call eco_run,eco_views_$*,FLOW_BUILD=$(ECO_BUILD) VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(ECO_VIEWS)/fde.lef: $(ECO_VIEWS)/fde_TT.lib

$(ECO_VIEWS)/fde_%.sdc: $(ECO_VIEWS)/fde.spef
	$(call eco_run,eco_handoff_sdc_$*,FLOW_BUILD=$(ECO_BUILD) HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl)

eco-views: $(ECO_VIEWS)/fde.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/fde_$(corner).lib) \
           $(ECO_VIEWS)/fde_func.sdc $(ECO_VIEWS)/fde_shift.sdc

# Collect release 1.2's hand-off with the patched model
eco-handoff: eco-gds eco-views eco-src
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_HANDOFF)/
	cp $(ECO_VIEWS)/fde.lef $(ECO_VIEWS)/fde.spef $(ECO_VIEWS)/fde_*.lib $(ECO_HANDOFF)/
	cp $(ECO_VIEWS)/fde_func.sdc $(ECO_VIEWS)/fde_shift.sdc $(ECO_HANDOFF)/
	cp $(ECO_BUILD)/scan_chains_cts.txt $(ECO_HANDOFF)/fde_scan_chains.txt
	cp -r $(ECO_SRC)/model $(ECO_HANDOFF)/model
	rm -rf $(ECO_HANDOFF)/model/__pycache__
	$(PYTHON) flow/handoff_manifest.py $(ECO_HANDOFF) --eco
	@echo "eco: hand-off views in $(ECO_HANDOFF)"

eco-handoff-check: eco-handoff
	$(PYTHON) flow/handoff_check.py --handoff $(ECO_HANDOFF) --out $(ECO_HANDOFF)_check --threads $(NUM_THREADS)

eco-handoff-check-selftest: eco-handoff
	$(PYTHON) flow/tests/handoff_selftest.py --handoff $(ECO_HANDOFF) --out $(ECO_HANDOFF)_check/selftest \
	  --threads $(NUM_THREADS)

# Fingerprint release 1.1's database for the record
eco-fingerprint: $(FLOW_BUILD)/6_final.odb
	FINGERPRINT_DB=$< FINGERPRINT_OUT=$(ECO_FINGERPRINT) FINGERPRINT_NAME="release 1.1 (run R9)" \
	  $(OPENROAD) flow/eco_llr_fingerprint.tcl

# Move one cell of a copy and require the ECO to stop on it
eco-fingerprint-selftest: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/selftest/logs
	FINGERPRINT_DB=$< FINGERPRINT_FAULT=$(ECO_BUILD)/selftest/moved_cell.odb $(OPENROAD) flow/tests/eco_moved_cell.tcl \
	  > $(ECO_BUILD)/selftest/moved_cell.log 2>&1 || { cat $(ECO_BUILD)/selftest/moved_cell.log; echo FAIL; exit 1; }
	@grep "^selftest:" $(ECO_BUILD)/selftest/moved_cell.log
	@if FLOW_BUILD=$(ECO_BUILD)/selftest ECO_START=$(ECO_BUILD)/selftest/moved_cell.odb \
	    ECO_SPEF=$(FLOW_BUILD)/6_final.spef ECO_FINGERPRINT=$(ECO_FINGERPRINT) ECO_PIN_ACCESS=$(ECO_PIN_ACCESS) \
	    ECO_OUT=$(ECO_BUILD)/selftest $(OPENROAD) flow/eco_llr.tcl > $(ECO_BUILD)/selftest/eco_llr.log 2>&1; then \
	  echo "selftest: the ECO ran on the moved cell"; echo FAIL; exit 1; fi
	@grep "the start is not release 1.1" $(ECO_BUILD)/selftest/eco_llr.log \
	  || { echo "selftest: the ECO failed for another reason, see $(ECO_BUILD)/selftest/eco_llr.log"; echo FAIL; exit 1; }
	@echo "selftest: the ECO stopped on the moved cell"; echo PASS

# Own checks on release 1.2's final layout
ECO_CHECK := CHECK_DB=$(ECO_FINAL) CHECK_CHAINS=$(ECO_BUILD)/scan_chains_cts.txt CHECK_STAGE=final
eco-own-checks: eco-layout eco-src
	@status=0; \
	echo "eco: scan-sim"; \
	FLOW_BUILD=$(ECO_BUILD) SCAN_SIM_DIR=build/eco/scan_sim $(MAKE) --no-print-directory scan-sim \
	  || { status=1; echo "eco: scan-sim FAILED"; }; \
	echo "eco: xcheck"; \
	XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_DESIGN=$(ECO_SRC)/design.json XCHECK_DIR=build/eco/xcheck $(MAKE) --no-print-directory xcheck \
	  || { status=1; echo "eco: xcheck FAILED"; }; \
	echo "eco: clock-report"; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_FINAL) CLOCK_LOGS=build/eco/clock_report \
	  || { status=1; echo "eco: clock-report FAILED"; }; \
	echo "eco: check-floorplan"; \
	$(MAKE) --no-print-directory check-floorplan $(ECO_CHECK) || { status=1; echo "eco: check-floorplan FAILED"; }; \
	echo "eco: slvt"; \
	$(MAKE) --no-print-directory slvt CHECK_DB=$(ECO_FINAL) || { status=1; echo "eco: slvt FAILED"; }; \
	echo "eco: handoff-check"; \
	$(MAKE) --no-print-directory eco-handoff-check || { status=1; echo "eco: handoff-check FAILED"; }; \
	exit $$status

# Draw the ECO's wires over the cells they join
ECO_PICTURE ?= build/eco/eco_wires.png
eco-picture: $(ECO_FINAL)
	$(PYTHON_EXE) flow/picture_eco.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/eco_llr.nets.txt \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_PICTURE)
