# ECO repair of a routed database of fde
# One round repairs hold at the fast corner or setup at the slow one, in a
# session that loads that corner alone and reads the round's extracted wires,
# so that repair sees the slack that flow/time.tcl and sign-off see. Repair
# adds or resizes cells and only they are legalised. The router then routes
# the whole design again from the global routes, as the route stage does,
# because on the routed database it found pins without access points
# (DRT-1231) on nets that repair had not touched. flow/eco.sh times the
# result and decides on another round.
set repair $::env(ECO_REPAIR)
set ::env(FLOW_CORNERS) [dict get {hold fast setup slow} $repair]
source [file dirname [info script]]/setup.tcl

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set port_target $::env(ECO_PORT_HOLD_TARGET)
set interclock_target $::env(ECO_INTERCLOCK_HOLD_TARGET)
set reports $build/reports

# Read the constraints with the port registers' higher target
# The wires come first, because the constraints pick each port's reference
# register from the clock arrivals when they are read.
flow_banner "eco: reading $::env(ECO_INPUT), $::env(ECO_SPEF) and $::env(FLOW_SDC) to repair $repair"
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
flow_wires
flow_route_adjustments
read_spef $::env(ECO_SPEF)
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

# Take out the fill
flow_banner "eco: repair"
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed fill cells taken out"

# Record every cell and lock it
# Legalisation then moves only the cells that repair adds or resizes.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair to 3 ps beyond the targets
# Routing the design again moves slack by a few ps either way.
global_route -start_incremental
if {$repair eq "hold"} {
  flow_repair_hold [expr {$hold_target + 3.0}]
} else {
  flow_repair_setup -setup_margin [expr {$setup_target + 3.0}] -repair_tns 100 -verbose
}

# Free the cells that repair added or resized, and legalise them
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr repaired
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
puts "eco: $repaired cells added or resized"
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Fill the rows as the route stage does
flow_fill

# Take the wires off every signal net
# The global routes of the changed nets are made again, and the others keep
# theirs.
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
global_route -end_incremental

# Route in detail
lassign [flow_detailed_route 5_eco] violations antennas
write_db $::env(ECO_OUTPUT)
flow_banner "eco: wrote $::env(ECO_OUTPUT)"
