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

# Write the database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [eco_physical_masters] $out/6_final.v
flow_banner "eco_llr_finish: wrote $out/6_final.odb, 6_final.def and 6_final.v"
