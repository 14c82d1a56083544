# Hand-off to chip integration

HANDOFF ?= $(patsubst %/,%,$(dir $(FLOW_BUILD)))/handoff
HANDOFF_CHECK_LOGS ?= $(HANDOFF)_check
PYTHON ?= python3

.PHONY: handoff handoff-check handoff-check-selftest

# Extract the hand-off parasitics as sign-off extracts them
# The kit's rules hold one extraction corner, so one SPEF serves every corner.
# The folder is made first, because write_spef into a missing one fails
# silently.
$(FLOW_BUILD)/handoff_extract.stamp: $(FLOW_BUILD)/6_final.odb flow-force
	$(call flow_stamp,$< flow/setup.tcl flow/extract.tcl)

$(VIEWS)/fde.spef: $(FLOW_BUILD)/handoff_extract.stamp
	@mkdir -p $(VIEWS)
	$(call flow_run,handoff_extract,EXTRACT_DB=$(FLOW_BUILD)/6_final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

# Write the timing views and the constraints on those parasitics
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fde_$(corner).lib) $(VIEWS)/fde_func.sdc $(VIEWS)/fde_shift.sdc: $(VIEWS)/fde.spef

# Collect the hand-off and its manifest
# The folder is emptied first, so that it holds this build's files only.
handoff: flow-final views $(VIEWS)/fde.spef $(FLOW_BUILD)/scan_chains_cts.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(HANDOFF)/
	cp $(VIEWS)/fde.lef $(VIEWS)/fde.spef $(VIEWS)/fde_*.lib $(HANDOFF)/
	cp $(VIEWS)/fde_func.sdc $(VIEWS)/fde_shift.sdc $(HANDOFF)/
	cp $(FLOW_BUILD)/scan_chains_cts.txt $(HANDOFF)/fde_scan_chains.txt
	cp -r model $(HANDOFF)/model
	rm -rf $(HANDOFF)/model/__pycache__
	$(PYTHON) flow/handoff_manifest.py $(HANDOFF)
	@echo "handoff: views in $(HANDOFF)"

# Read the hand-off back as an integrator does
handoff-check: handoff
	$(PYTHON) flow/handoff_check.py --handoff $(HANDOFF) --out $(HANDOFF_CHECK_LOGS) --threads $(NUM_THREADS)

# Damage copies of the views and require the check to fail on each
handoff-check-selftest: handoff
	$(PYTHON) flow/tests/handoff_selftest.py --handoff $(HANDOFF) --out $(HANDOFF_CHECK_LOGS)/selftest --threads $(NUM_THREADS)
