# Size by unit and kind, and the floorplan picture
SIZE_BUILD ?= build/size
SIZE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
SIZE_DB ?= $(FLOW_BUILD)/6_final.odb
PICTURE_DB ?= $(SIZE_DB)
PICTURE ?= $(SIZE_BUILD)/floorplan.png
PICTURE_SOURCE ?= $(PICTURE_DB)
SIZE_OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)

.PHONY: size-report size-layout picture power-groups hold-classes

# Synthesized cells by unit, in the flat netlist and with the units kept apart
size-report:
	@test -f $(SIZE_NETLIST) || { echo "size-report: $(SIZE_NETLIST) is missing, run make synth"; exit 1; }
	@mkdir -p $(SIZE_BUILD)/synth
	@echo "size-report: synthesis with the hierarchy kept at the units"
	SIZE_BUILD=$(SIZE_BUILD)/synth yosys -q -l $(SIZE_BUILD)/synth/yosys.log -c flow/size_synth.tcl
	SIZE_NETLIST=$(SIZE_NETLIST) SIZE_OUT=$(SIZE_BUILD)/synth $(SIZE_OPENROAD) flow/size_netlist.tcl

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
