# Size by unit and kind, and the floorplan picture
SIZE_BUILD ?= build/size
SIZE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SIZE_DB ?= $(FLOW_BUILD)/6_final.odb
PICTURE_DB ?= $(SIZE_DB)
PICTURE ?= $(SIZE_BUILD)/floorplan.png
PICTURE_SOURCE ?= $(PICTURE_DB)
SIZE_OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)

.PHONY: size-report size-weight size-layout picture power-groups hold-classes

# Synthesized cells by unit, in the flat netlist and with the units kept apart
size-report:
	@test -f $(SIZE_NETLIST) || { echo "size-report: $(SIZE_NETLIST) is missing, run make synth"; exit 1; }
	@mkdir -p $(SIZE_BUILD)/synth
	@echo "size-report: synthesis with the hierarchy kept at the units"
	SIZE_BUILD=$(SIZE_BUILD)/synth yosys -q -l $(SIZE_BUILD)/synth/yosys.log -c flow/size_synth.tcl
	SIZE_NETLIST=$(SIZE_NETLIST) SIZE_OUT=$(SIZE_BUILD)/synth $(SIZE_OPENROAD) flow/size_netlist.tcl

# Weight unit by sub-unit, each kept apart, from the working tree or from rtl/ at SIZE_WEIGHT_REV
SIZE_WEIGHT_REV ?=
SIZE_WEIGHT_BUILD = $(SIZE_BUILD)/weight$(if $(SIZE_WEIGHT_REV),-$(SIZE_WEIGHT_REV))

size-weight:
	@rm -rf $(SIZE_WEIGHT_BUILD)
	@mkdir -p $(SIZE_WEIGHT_BUILD)
	@set -o pipefail; rtl=rtl; files="$(RTL_FILES)"; \
	if [ -n "$(SIZE_WEIGHT_REV)" ]; then \
	  git rev-parse --quiet --verify "$(SIZE_WEIGHT_REV)^{commit}" > /dev/null \
	    || { echo "size-weight: $(SIZE_WEIGHT_REV) is not a commit"; exit 1; }; \
	  echo "size-weight: taking rtl/ from $(SIZE_WEIGHT_REV)"; \
	  git archive "$(SIZE_WEIGHT_REV)" rtl | tar -x -C $(SIZE_WEIGHT_BUILD) \
	    || { echo "size-weight: no rtl/ at $(SIZE_WEIGHT_REV)"; exit 1; }; \
	  rtl=$(SIZE_WEIGHT_BUILD)/rtl; \
	  files="$$rtl/fde_pkg.sv $$(ls $$rtl/*.sv | grep -v '/fde_pkg\.sv$$')"; \
	fi; \
	units=$$(sed -n -E 's/^\s*(fde_\w+)\s+(#|\w+\s*\().*/\1/p' $$rtl/fde_weight.sv | awk '!seen[$$0]++'); \
	test -n "$$units" || { echo "size-weight: no sub-unit instance found in $$rtl/fde_weight.sv"; exit 1; }; \
	echo "size-weight: keeping apart" $$units; \
	RTL_FILES="$$files" SIZE_TOP=fde_weight SIZE_UNITS="$$units" SIZE_BUILD=$(SIZE_WEIGHT_BUILD) \
	  yosys -q -l $(SIZE_WEIGHT_BUILD)/yosys.log -c flow/size_synth.tcl \
	  || { echo "size-weight: synthesis failed, see $(SIZE_WEIGHT_BUILD)/yosys.log"; exit 1; }
	@cat $(SIZE_WEIGHT_BUILD)/weight_units.txt

# Placed cells by kind, hold buffers by the pins they serve, cells by unit
size-layout:
	@test -f $(SIZE_DB) || { echo "size-layout: $(SIZE_DB) is missing"; exit 1; }
	SIZE_DB=$(SIZE_DB) SIZE_OUT=$(SIZE_BUILD)/layout $(SIZE_OPENROAD) flow/size_layout.tcl

# Floorplan picture with the cells coloured by unit
picture:
	@test -f $(PICTURE_DB) || { echo "picture: $(PICTURE_DB) is missing"; exit 1; }
	@mkdir -p $(SIZE_BUILD)/picture
	@echo "picture: cells, macros and pins of $(PICTURE_DB)"
	@SIZE_DB=$(PICTURE_DB) SIZE_OUT=$(SIZE_BUILD)/picture $(SIZE_OPENROAD) flow/size_layout.tcl \
	  > $(SIZE_BUILD)/picture/size_layout.log 2>&1 || { tail -20 $(SIZE_BUILD)/picture/size_layout.log; exit 1; }
	$(PYTHON_EXE) flow/picture_floorplan.py $(SIZE_BUILD)/picture/cells.txt $(PICTURE) "$(PICTURE_SOURCE)"

# Power at TT by group, on sign-off's parasitics and workload activity
power-groups:
	@test -f build/signoff/fde/report.json || { echo "power-groups: run signoff first"; exit 1; }
	POWER_DB=$(SIZE_DB) POWER_OUT=$(SIZE_BUILD)/power_groups.rpt $(SIZE_OPENROAD) flow/power_groups.tcl

# Hold slack at FF, global-route estimate against extraction, by endpoint class
hold-classes:
	FLOW_BUILD=$(FLOW_BUILD) HOLD_OUT=$(SIZE_BUILD)/hold_classes $(SIZE_OPENROAD) flow/hold_classes.tcl
