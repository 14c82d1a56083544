# Flow from RTL to placement
NUM_THREADS ?= 4
FLOW_BUILD ?= build/fde
SDC ?= constraints/fde_func.sdc
RTL_FILES ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCAN_TCL := $(wildcard flow/scan.tcl)

export FLOW_BUILD RTL_FILES
export FLOW_SDC := $(SDC)

.PHONY: synth floorplan pdn place flow-place flow-force
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
flow-place: place

# Remove a stage's output when its tool fails
.DELETE_ON_ERROR:

# Stamp a stage with the hash of its inputs
# The stamp is rewritten only when the hash changes, so a stage reruns when the
# content of an input changes and never for a new date alone.
define flow_stamp
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run a stage with its log and run time
define flow_run
@echo "flow: $(1) started"
@set -o pipefail; start=$$(date +%s); $(2) 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log; status=$$?; \
  echo "flow: $(1) took $$(( $$(date +%s) - start )) s, exit status $$status" | tee -a $(FLOW_BUILD)/logs/$(1).log; \
  exit $$status
endef

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_THREADS)

$(FLOW_BUILD)/synth.stamp: flow-force
	$(call flow_stamp,$(RTL_FILES) flow/synth.tcl)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.stamp
	$(call flow_run,synth,yosys -q -l $(FLOW_BUILD)/logs/synth_yosys.log -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/1_synth.v flow-force
	$(call flow_stamp,$< flow/setup.tcl flow/floorplan.tcl flow/spares.tcl $(SCAN_TCL))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call flow_run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/2_floorplan.odb flow-force
	$(call flow_stamp,$< flow/setup.tcl flow/pdn.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call flow_run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/3_pdn.odb flow-force
	$(call flow_stamp,$< $(SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl flow/report.tcl $(SCAN_TCL))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/place.stamp
	$(call flow_run,place,$(OPENROAD) flow/place.tcl)
