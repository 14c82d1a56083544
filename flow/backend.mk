# Flow from placement to GDS and the hand-off views
PYTHON_EXE ?= python3
VIEW_CORNERS := SS TT FF
VIEWS := $(FLOW_BUILD)/views

.PHONY: cts route eco finish gds views flow-final
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
views: $(VIEWS)/fde.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fde_$(corner).lib) $(VIEWS)/fde_func.sdc $(VIEWS)/fde_shift.sdc
flow-final: gds

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/4_place.odb flow-force
	$(call flow_stamp,$< $(FLOW_BUILD)/scan_chains.txt $(SDC) flow/setup.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan.tcl flow/report.tcl)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call flow_run,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/scan_chains_cts.txt: $(FLOW_BUILD)/5_cts.odb

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/5_cts.odb flow-force
	$(call flow_stamp,$< $(SDC) flow/setup.tcl flow/route.tcl flow/report.tcl)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.stamp
	$(call flow_run,route,$(OPENROAD) flow/route.tcl)

# ECO rounds on the routed database, each timed as sign-off times it
# A round that meets every target passes its database on. The targets, in ps,
# are also those of make timing-targets on the finished database.
export ECO_SETUP_TARGET ?= 0
export ECO_HOLD_TARGET ?= 2
export ECO_PORT_HOLD_TARGET ?= 5
export ECO_INTERCLOCK_HOLD_TARGET ?= 5

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/5_route.odb flow-force
	$(call flow_stamp,$< constraints/fde_func.sdc constraints/fde_shift.sdc flow/setup.tcl flow/extract.tcl flow/time.tcl flow/time.sh flow/targets.sh flow/eco_session.tcl flow/eco.tcl flow/eco.sh)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call flow_run,eco,flow/eco.sh)

$(FLOW_BUILD)/finish.stamp: $(FLOW_BUILD)/5_eco.odb flow-force
	$(call flow_stamp,$< $(SDC) constraints/fde_shift.sdc flow/setup.tcl flow/finish.tcl flow/report.tcl flow/time.tcl flow/time.sh)

# The database, DEF and netlist are written together, and then timed one
# corner and mode at a time
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/finish.stamp
	$(call flow_run,finish,$(OPENROAD) flow/finish.tcl)
	$(call flow_run,finish_timing,flow/time.sh $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/reports/6_final.time)

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/6_final.def flow-force
	$(call flow_stamp,$< flow/gds.py)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/gds.stamp
	$(call flow_run,gds,$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/6_final.def $@)

# Write each timing view in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output.
$(FLOW_BUILD)/views.stamp: $(FLOW_BUILD)/6_final.odb flow-force
	$(call flow_stamp,$< $(SDC) flow/views.tcl)

$(VIEWS)/fde_%.lib: $(FLOW_BUILD)/views.stamp
	$(call flow_run,views_$*,VIEW_CORNER=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/fde.lef: $(VIEWS)/fde_TT.lib

# Hand-off constraints with the reference registers named
$(FLOW_BUILD)/handoff_sdc.stamp: $(FLOW_BUILD)/6_final.odb flow-force
	$(call flow_stamp,$< constraints/fde_func.sdc constraints/fde_shift.sdc flow/setup.tcl flow/handoff_sdc.tcl)

$(VIEWS)/fde_%.sdc: $(FLOW_BUILD)/handoff_sdc.stamp
	$(call flow_run,handoff_sdc_$*,HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl)
