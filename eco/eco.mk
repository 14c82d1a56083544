# Release 1.2 function change on a copy

ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_PATCH := eco/llr_saturation.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py)) tb/fde_tb.sv tests/gen_cases.py doc/spec.rst doc/interface.rst
ECO_RTL := $(ECO_SRC)/rtl/fde_pkg.sv $(addprefix $(ECO_SRC)/,$(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-src eco-model eco-count eco-count-selftest eco-synth eco-bench eco-force

# Stamp with the hash of the inputs, rewritten only when it changes
define eco_stamp
@mkdir -p $(dir $@)
@set -o pipefail; sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(notdir $(basename $@)) changed"; fi
endef

eco-src: $(ECO_SRC)/design.json
	@echo "eco: patched sources ready in $(ECO_SRC)"

$(ECO_SRC).stamp: eco-force
	$(call eco_stamp,$(ECO_SOURCES) design.json $(ECO_PATCH) eco/design_json.py)

# Copy release 1.1, patch it and write the vectors with the patched model
$(ECO_SRC)/design.json: $(ECO_SRC).stamp
	@echo "eco: copying release 1.1 sources to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	@echo "eco: applying $(ECO_PATCH)"
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@echo "eco: writing the vectors with the patched model"
	cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py
	$(PYTHON) eco/design_json.py design.json $(ECO_SRC)

eco-model: $(ECO_SRC)/design.json
	@echo "eco: model checks in $(ECO_SRC)"
	cd $(ECO_SRC) && $(PYTHON) -m model.check

# Count the LLR lanes of -32 before and after the change
eco-count: $(ECO_SRC)/design.json
	$(PYTHON) eco/llr_lanes.py --release tests/cases/link --patched $(ECO_SRC)/tests/cases/link

# Run the same count on release 1.1's vectors, where it must fail
eco-count-selftest:
	@mkdir -p build/eco
	@echo "eco: count on release 1.1's vectors as the patched set"
	@status=0; \
	$(PYTHON) eco/llr_lanes.py --release tests/cases/link --patched tests/cases/link > build/eco/count_selftest.log 2>&1 || status=$$?; \
	cat build/eco/count_selftest.log; \
	if [ $$status -eq 1 ] && grep -q "lanes of -32 remain" build/eco/count_selftest.log; then \
	  echo "eco: count selftest PASS (the count failed on release 1.1's vectors)"; \
	else \
	  echo "eco: count selftest FAIL (exit status $$status, expected the count to fail on lanes of -32)"; exit 1; \
	fi

# Resynthesize the patched RTL with the flow's own script
eco-synth: $(ECO_SYNTH)/1_synth.v
	@echo "eco: patched netlist in $(ECO_SYNTH)/1_synth.v"

$(ECO_SYNTH)/synth.stamp: $(ECO_SRC)/design.json eco-force
	$(call eco_stamp,$(ECO_RTL) flow/synth.tcl)

$(ECO_SYNTH)/1_synth.v: $(ECO_SYNTH)/synth.stamp
	@mkdir -p $(ECO_SYNTH)/logs $(ECO_SYNTH)/reports
	@echo "eco: synthesis of $(words $(ECO_RTL)) patched RTL files into $(ECO_SYNTH)"
	@set -o pipefail; start=$$(date +%s); \
	FLOW_BUILD=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" yosys -q -l $(ECO_SYNTH)/logs/synth_yosys.log -c flow/synth.tcl 2>&1 | tee $(ECO_SYNTH)/logs/synth.log; \
	status=$$?; \
	echo "eco: synthesis took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(ECO_SYNTH)/logs/synth.log; \
	exit $$status

# Bench on the patched RTL with the patched vectors
eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/fde_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco-bench
