# ECO repair of a routed database of fde
# One round repairs hold at the fast corner or setup at the slow one, in a
# session that loads that corner alone and reads the round's extracted wires,
# so that repair sees the slack that flow/time.tcl and sign-off see. Repair
# adds or resizes cells, only they are legalised, the nets whose pins changed
# lose their wires and are routed again, and the rows are filled. flow/eco.sh
# times the result and decides on another round.
set repair $::env(ECO_REPAIR)
set ::env(FLOW_CORNERS) [dict get {hold fast setup slow} $repair]
source [file dirname [info script]]/setup.tcl

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set port_target $::env(ECO_PORT_HOLD_TARGET)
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

# Take out the fill
# The router works out pin access again for every cell, and next to a decap's
# M1 some pins lose it (DRT-1231) or cost hundreds of violations. The route
# stage found pin access before the fill went in, so the ECO routes without
# fill as well, and plain filler goes back afterwards.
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

set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Repair to 1 ps beyond the targets
global_route -start_incremental
if {$repair eq "hold"} {
  repair_timing -hold -hold_margin [expr {$hold_target + 1.0}] -verbose
} else {
  repair_timing -setup -setup_margin [expr {$setup_target + 1.0}] -repair_tns 100 -verbose
}

# Find the cells that repair added or resized, and free them
proc eco_changed {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}
set repaired [eco_changed $block $before]
foreach inst $repaired {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "eco: [llength $repaired] cells added or resized"

# Keep a site free on either side of each repaired cell
# A new cell that abuts a routed one can take its pin access.
set padded [lmap inst $repaired { sta::find_instance [string map {\\ {}} [$inst getName]] }]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Take the wires off every net with a new, resized or moved cell, and every
# net that gained or lost a pin
set changed [eco_changed $block $before]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $net_pins $name] || [dict get $net_pins $name] != $pins)} {
    dict set nets $net 1
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental

# Route the changed nets
# The router can still stop on a pin without an access point (DRT-1231). The
# net of that pin loses its wires and routing starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {flow_detailed_route 5_eco} result]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
    error $result
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access point at $inst_name/$pin_name, routing [$net getName] again"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
lassign $result violations antennas

# Fill the rows again with plain filler, which has only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
flow_banner "eco: wrote $::env(ECO_OUTPUT)"
