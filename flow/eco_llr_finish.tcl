# Final database of the release 1.2 ECO
set ::env(FLOW_CORNERS) slow
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_llr_common.tcl
set out $::env(ECO_OUT)

flow_banner "eco_llr_finish: reading $out/eco_llr_spliced.def"
read_def $out/eco_llr_spliced.def
set block [ord::get_db_block]

# Hold the cells to release 1.1's
eco_check_fingerprint $::env(ECO_FINGERPRINT)

# Check placement, grid, antennas and open nets
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $out/reports/6_final.antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "eco_llr_finish: [$net getName] has no wires"
  }
}
puts "eco_llr_finish: $antennas antenna violations, $unrouted unrouted nets"
if {$antennas > 0 || $unrouted > 0} {
  error "eco_llr_finish: $antennas antenna violations, $unrouted unrouted nets"
}

# Check the rules around the changed nets
# The router kept its rules against the held nets as special wiring, where it
# does not check corner spacing, so the region is checked again with every
# net regular. Violations between a changed net and another go to a list for
# flow/eco_llr_route.sh to patch.
set names [eco_read_list $out/eco_llr.nets.txt]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set region [list [expr {int($x0 - $margin)}] [expr {int($y0 - $margin)}] [expr {int($x1 + $margin)}] [expr {int($y1 + $margin)}]]
drt::check_drc -box $region -output_file $out/reports/eco_llr.drc.rpt -marker_name eco_llr
set violations [eco_changed_violations $out/reports/eco_llr.drc.rpt $names [$block getDbUnitsPerMicron]]
set file [open $out/eco_llr.violations.txt w]
foreach violation $violations { puts $file $violation }
close $file
puts "eco_llr_finish: [llength $violations] rule violations that involve a changed net"

# Write the database, DEF and netlist
# The DEF holds no routing layer settings, so release 1.1's are set again.
flow_wires
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [eco_physical_masters] $out/6_final.v
flow_banner "eco_llr_finish: wrote $out/6_final.odb, 6_final.def and 6_final.v"
