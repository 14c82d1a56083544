# Placement of fde
source [file dirname [info script]]/setup.tcl

flow_banner "place: reading $build/3_pdn.odb and $::env(FLOW_SDC)"
read_db $build/3_pdn.odb
set clock_tree_built 0
read_sdc $::env(FLOW_SDC)

# Free the scan enable
# The functional constraints hold scan_en at 0, which would leave its fanout of
# every flop unbuffered and the shift paths unrepaired.
unset_case_analysis [get_ports scan_en]

# Set wire parasitics
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Route signals on M2 to M7 and the clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Keep repair to LVT, away from the flop without a scan twin and the weak cells
cell_dont_use

# Place globally, timing driven
flow_banner "place: global placement"
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Stitch the scan chains
if {[file exists flow/scan.tcl]} {
  flow_banner "place: scan stitching"
  source flow/scan.tcl
  scan_stitch_chains $build/scan_chains.txt
} else {
  puts "place: ********************************************************"
  puts "place: flow/scan.tcl is missing, scan chains are NOT stitched"
  puts "place: ********************************************************"
}

# Give every tie load its own tie cell
# Ties and port buffers come after stitching, which deletes the tie cells behind
# scan_out straight from the database. With port buffers already in place,
# repair_design then crashed on the deleted pins.
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Tie the spare inputs within each island
source [file dirname [info script]]/spares.tcl
spare_tie_inputs

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, capacitance and fanout
flow_banner "place: repair_design"
estimate_parasitics -placement
repair_design

# Legalize
flow_banner "place: detailed placement"
detailed_placement
optimize_mirroring

# Repair setup at the slow corner, with scan_en held at 0 again
# Free, scan_en would be timed into every SE pin at the functional period, a
# path that only exists in shift mode at 10 ns, and repair spent itself on
# the buffer tree behind it in some placements (-1,010 ps at the start).
flow_banner "place: repair_timing"
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
flow_repair_setup -repair_tns 100
detailed_placement
check_placement -verbose

# Connect the supplies of cells added since the power grid
global_connect

write_db $build/4_place.odb
flow_banner "place: wrote $build/4_place.odb"

# Report functional timing as the constraints have it
estimate_parasitics -placement
set stage 4_place
source [file dirname [info script]]/report.tcl
