# ECO repair of a routed database of fde
# One round repairs hold at the fast corner or setup at the slow one, in a
# session that loads that corner alone and reads the round's extracted wires,
# so that repair sees the slack that flow/time.tcl and sign-off see. Loading
# both corners would pick each port's reference register for both. Repair
# adds or resizes cells and only they are legalised. The whole design is then
# routed again, globally and in detail, as the route stage routes it, because
# on the routed database the router found pins without access points
# (DRT-1231) on nets that repair had not touched. flow/eco.sh times the
# result and decides on another round.
source [file dirname [info script]]/eco_session.tcl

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

# Route the changed nets globally again
global_route -end_incremental

# Route in detail
lassign [flow_detailed_route 5_eco] violations antennas
write_db $::env(ECO_OUTPUT)
flow_banner "eco: wrote $::env(ECO_OUTPUT)"
