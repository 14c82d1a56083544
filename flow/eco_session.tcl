# ECO round session of fde
set repair $::env(ECO_REPAIR)
set ::env(FLOW_CORNERS) [dict get {hold fast setup slow} $repair]
source [file dirname [info script]]/setup.tcl

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set port_target $::env(ECO_PORT_HOLD_TARGET)
set interclock_target $::env(ECO_INTERCLOCK_HOLD_TARGET)
set reports $build/reports

# Read the database
flow_banner "eco: reading $::env(ECO_INPUT), $::env(ECO_SPEF) and $::env(FLOW_SDC) to repair $repair"
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
flow_wires
flow_route_adjustments

# Read the round's wires, or estimate them on a placed database (make eco-guard-test)
# Repair changes nets through the global router, which holds no route of a net
# that keeps its wires (RSZ-0074), so the wires come off and the design is
# routed globally before the extracted wires are read.
if {$::env(ECO_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} else {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: wires taken off $unrouted nets"
  global_route -congestion_iterations 100 -allow_congestion
  read_spef $::env(ECO_SPEF)
}

# Read the constraints with the port registers' higher target
# The wires come first, because the constraints pick each port's reference
# register from the clock arrivals when they are read.
set clock_tree_built 1
set flow_port_hold_margin [expr {max(0.0, $port_target - $hold_target)}]
read_sdc $::env(FLOW_SDC)

# Give the paths between clk and cfg_clk their higher hold target
# Repair takes one margin for all paths, so these paths get the difference as
# more hold uncertainty, on top of the constraints' 38 ps.
set interclock_extra [expr {max(0.0, $interclock_target - $hold_target)}]
if {$interclock_extra > 0} {
  foreach {from to} {clk cfg_clk cfg_clk clk} {
    set_clock_uncertainty -hold [expr {38.0 + $interclock_extra}] -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Read the slow corner's long paths for the hold guard
# The hold round has no slow corner, so the guard reads the round's slow-corner
# slack from the list of flow/time.tcl.
if {$repair eq "hold"} {
  if {$::env(TIME_GUARD_SLACK) != [flow_setup_guard]} {
    error "eco: the list holds pins under $::env(TIME_GUARD_SLACK) ps, the guard is [flow_setup_guard] ps"
  }
  flow_read_guard $::env(ECO_GUARD)
}
