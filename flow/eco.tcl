# ECO repair of a routed database of fde
# One round repairs hold at the fast corner or setup at the slow one, in a
# session that loads that corner alone and reads the round's extracted wires,
# so that repair sees the slack that flow/time.tcl and sign-off see. Repair
# adds or resizes cells, fill is cleared around them, only they are legalised,
# the nets whose pins changed lose their wires and are routed again, and the
# gaps are filled. flow/eco.sh times the result and decides on another round.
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

# Record every cell and lock it, fill included
# Legalisation then moves only the cells that repair adds or resizes, into
# room that is cleared for them.
flow_banner "eco: repair"
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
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

# Clear the fill around each of them
# The fill is indexed by row and 5 um bins; cells within a row above or below
# and 4 um to either side come out. The decaps among them carry M1 shapes that
# the routed wires avoid, so all other fill stays where it is.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {4 * [$block getDbUnitsPerMicron]}]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set fill_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend fill_bins "[$box yMin],[expr {[$box xMin] / $bin}]" $inst
}
set cleared 0
foreach inst $repaired {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  foreach dy [list -$row_height 0 $row_height] {
    set y [expr {[$box yMin] + $dy}]
    for {set b [expr {$left / $bin - 1}]} {$b <= $right / $bin} {incr b} {
      if {![dict exists $fill_bins "$y,$b"]} continue
      set kept {}
      foreach fill [dict get $fill_bins "$y,$b"] {
        set fill_box [$fill getBBox]
        if {[$fill_box xMin] < $right && [$fill_box xMax] > $left} {
          odb::dbInst_destroy $fill
          incr cleared
        } else {
          lappend kept $fill
        }
      }
      dict set fill_bins "$y,$b" $kept
    }
  }
}
puts "eco: [llength $repaired] cells added or resized, $cleared fill cells cleared around them"
# Keep a site free on either side of each repaired cell
# A new cell that abuts a routed one can take its pin access, and the router
# then stops on that pin (DRT-1231).
set padded [lmap inst $repaired { sta::find_instance [string map {\\ {}} [$inst getName]] }]
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
# Cleared fill is gone, so the locked cells are found again by name.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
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

# Fill the gaps with plain filler, which has only the rails
# filler_placement would fill over the fill that stayed, so each row's gaps
# are found and filled here.
proc eco_fill_gaps {block} {
  set db [ord::get_db]
  set wide [$db findMaster FILLER_ASAP7_75t_L]
  set narrow [$db findMaster FILLERxp5_ASAP7_75t_L]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
      }
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set placed 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set site [[$row getSite] getWidth]
    set x1 [expr {$x0 + [$row getSiteCount] * $site}]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set x $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span start end
      if {$end <= $x0 || $start >= $x1 + 1} continue
      set start [expr {min(max($start, $x0), $x1)}]
      while {$x + $site <= $start} {
        set master [expr {$start - $x >= 2 * $site ? $wide : $narrow}]
        set inst [odb::dbInst_create $block $master "ECO_FILLER_$placed"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr placed
      }
      set x [expr {max($x, $end)}]
    }
  }
  return $placed
}
puts "eco: [eco_fill_gaps $block] filler cells put in the gaps"
check_placement -verbose
global_connect

# Route the changed nets
# The router can still stop on a pin without an access point on a net that
# repair did not touch. That net loses its wires and routing starts again.
for {set attempt 1} {[catch {flow_detailed_route 5_eco} result]} {incr attempt} {
  if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $result -> inst_name pin_name]} {
    error $result
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "eco: no access point at $inst_name/$pin_name, routing [$net getName] again"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
lassign $result violations antennas
write_db $::env(ECO_OUTPUT)
flow_banner "eco: wrote $::env(ECO_OUTPUT)"
