# Final database of fde
source [file dirname [info script]]/setup.tcl

flow_banner "finish: reading $build/5_eco.odb and $::env(FLOW_SDC)"
read_db $build/5_eco.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $build/reports
set block [ord::get_db_block]

# Connect every supply pin
global_connect

# Check placement, grid and antennas
set failures {}
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}

# Count the router's last violations
# The ECO stage writes the report of its own routing, or a copy of the route
# stage's where it changed nothing.
set violations 0
set drc [open $reports/5_eco.drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $drc
if {$violations > 0} {
  lappend failures "$violations routing violations in $reports/5_eco.drc.rpt"
}

# Find signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    if {$unrouted <= 10} { puts "finish: [$net getName] has no wires" }
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted unrouted nets"
}
puts "finish: $violations routing violations, $antennas antenna violations, $unrouted unrouted nets"
if {[llength $failures]} {
  error "finish: [join $failures {, }]"
}

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v
flow_banner "finish: wrote $build/6_final.odb, 6_final.def and 6_final.v"

# Extract parasitics for the final report
# With both corners loaded, the port budgets count from a reference register
# picked for both, so this report's slack is an estimate. flow/time.sh times
# each corner alone afterwards, as sign-off does.
flow_extract $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

set stage 6_final
source [file dirname [info script]]/report.tcl

# Save a small picture of the routed layout, without the supply straps
# The stage report leaves the nets hidden and the congestion map on, so both are
# set back here.
save_image -width 600 -display_option {Nets/* true} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {{Heat Maps/Estimated Congestion (RUDY)} false} \
  -display_option {Misc/Instances/Names false} $reports/6_final.png
puts "finish: wrote $reports/6_final.png"
