# Routing of fde
source [file dirname [info script]]/setup.tcl

flow_banner "route: reading $build/5_cts.odb"
read_db $build/5_cts.odb
set reports $build/reports

# Set wire parasitics, layers and the cells repair may use
# Signals route on M2 to M7 and the clocks from M4.
flow_wires
flow_route_adjustments

# Count the overflow that global routing reports
proc global_route_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
    error "route: no congestion total in the global router's report"
  }
  return $overflow
}

# Legalize and route again what moved
# Incremental routing stops on any overflow, and the database is kept for a look.
proc legalize_and_reroute {} {
  global build
  global_route -start_incremental
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    write_db $build/5_grt.odb
    error "route: incremental global routing failed: $message"
  }
}

# Route globally
flow_banner "route: global_route"
pin_access
set overflow [global_route_overflow -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $reports/5_grt.congestion.rpt]
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  write_db $build/5_grt.odb
  error "route: global routing left an overflow of $overflow, see $reports/5_grt.congestion.rpt"
}

# Read the constraints on the global routes
# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick when they are read, so the wires come first.
flow_banner "route: reading $::env(FLOW_SDC)"
estimate_parasitics -global_routing
set clock_tree_built 1

# Set the hold margins by endpoint class
# Measured on R7 at the fast corner, the extracted hold slack fell short of
# this estimate by 5 ps at the shift paths and 5 ps at the port paths (1st
# percentile of endpoints within 40 ps of the margin), by 9 ps at other
# registers and by 12 ps, 14 ps at worst, at the memories. The memories run
# their clocks on branches of their own, and the chain heads have the longest
# input wires, which the estimate gives twice their extracted capacitance (30
# ps short at worst). Repair takes a 10 ps margin, the ports 2 ps more through
# the port delays, and the memory clock pins and chain head clock pins 5 and 25
# ps more hold uncertainty. Paths between clk and cfg_clk keep the constraints'
# inter-clock uncertainty at these pins, because OpenSTA takes it in place of a
# pin's. The finished design is timed with the constraints alone.
flow_read_sdc 2.0
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend memory_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set head_clock_pins {}
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -scenes fast \
    -group_path_count 100 -endpoint_path_count 1] {
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK"]
  if {[llength $clock_pin]} {
    lappend head_clock_pins $clock_pin
  }
}
puts "route: hold margin widened at [llength $memory_clock_pins] memory and [llength $head_clock_pins] chain head clock pins"
set_clock_uncertainty -hold 13 $memory_clock_pins
set_clock_uncertainty -hold 33 $head_clock_pins

# Widen the hold uncertainty from clk to cfg_clk by the trees' estimate error
# From this estimate to extraction at the fast corner, the core tree's mean
# latency fell 17.9 ps and the configuration tree's 7.6 ps in R11 (17.9 and
# 7.4 ps in R12), so a path launched on clk and captured on cfg_clk loses about
# 10.5 ps of hold slack that this estimate does not see: R12 met it here and
# missed it by 2.8 ps once extracted. Repair takes 12 ps more than the
# constraints' 38 ps in that direction. The other direction gains as much.
set_clock_uncertainty -hold 50 -from [get_clocks clk] -to [get_clocks cfg_clk]

# Repair slew, capacitance and fanout on global routes
# The margins cover long nets of many loads, whose extracted slew came out 30%
# above the global-route estimate on M2. Mode func holds scan_en at 0, and
# repair_design leaves a constant net alone, so the case is lifted while it
# runs: in R6 the scan enable tree reached 361 ps of slew against 320.
flow_banner "route: repair_design"
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
legalize_and_reroute

# Repair setup and hold on global routes, twice
# Repair estimates the nets it changes without their global routes, and only
# the reroute shows their real length, so a second pass repairs on the
# rerouted nets.
foreach pass {1 2} {
  flow_banner "route: repair_timing, pass $pass"
  estimate_parasitics -global_routing
  flow_repair_setup -repair_tns 100 -verbose
  flow_repair_hold 10
  legalize_and_reroute
}
check_placement -verbose

# Check antennas on the global routes
# The kit has no diode cell, so only jumpers can repair a violation.
set antennas [check_antennas]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only -iterations 3
}

global_connect
write_db $build/5_grt.odb
flow_banner "route: wrote $build/5_grt.odb"

estimate_parasitics -global_routing
set stage 5_grt
source [file dirname [info script]]/report.tcl
set summary [open $reports/$stage.summary.txt a]
puts $summary "global route overflow $overflow, antenna violations $antennas"
close $summary

# Start detailed routing only from a clean global route with timing nearly met
set setup_worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set hold_worst [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]
if {$overflow > 0 || $setup_worst < -50.0 || $hold_worst < -20.0} {
  error [format "route: overflow %d, setup WNS %.1f ps, hold WNS %.1f ps: detailed routing not started" \
    $overflow $setup_worst $hold_worst]
}

# Fill the rows ahead of detailed routing
flow_fill

# Route in detail and repair antennas
lassign [flow_detailed_route 5_route] violations antennas

write_db $build/5_route.odb
flow_banner "route: wrote $build/5_route.odb"

estimate_parasitics -global_routing
set stage 5_route
source [file dirname [info script]]/report.tcl
set summary [open $reports/$stage.summary.txt a]
puts $summary "detailed route violations $violations, antenna violations $antennas"
close $summary
