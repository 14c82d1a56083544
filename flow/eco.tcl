# ECO on the routed database of fde
# The routed design is extracted and timed as the final report times it, at
# the slow corner for setup and the fast one for hold. Where the worst slack
# is under its target, the ECO repairs it in place: fill comes out, repair
# adds or resizes cells, only those cells are legalised, the nets whose pins
# changed lose their wires and are routed again, and fill goes back. Where
# both targets are met, the database passes through unchanged.
source [file dirname [info script]]/setup.tcl

set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0.0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 2.0}]
set hold_margin [expr {$hold_target + 3.0}]
set reports $build/reports

flow_banner "eco: reading $build/5_route.odb and $::env(FLOW_SDC)"
read_db $build/5_route.odb
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

flow_wires
flow_route_adjustments
define_process_corner -ext_model_index 0 X

# Extract the routed wires and time both corners on them
proc eco_time {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]
  return [list $setup $hold]
}

lassign [eco_time $build/5_eco_before.spef] setup_worst hold_worst
puts [format "eco: extracted worst setup %.1f ps (target %.1f), worst hold %.1f ps (target %.1f)" \
  $setup_worst $setup_target $hold_worst $hold_target]

if {$setup_worst >= $setup_target && $hold_worst >= $hold_target} {
  puts "eco: both targets met, no repair"
  file copy -force $reports/5_route.drc.rpt $reports/5_eco.drc.rpt
  write_db $build/5_eco.odb
  flow_banner "eco: wrote $build/5_eco.odb, unchanged"
  exit 0
}

# Take the fill out, record every cell, and lock the placed ones
# Legalisation then moves only the cells that repair adds or resizes. Locked
# fill would stay, so it goes first.
flow_banner "eco: repair"
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {$hold_worst < $hold_target} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
if {$setup_worst < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -verbose
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Take the wires off every net with a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental
check_placement -verbose

# Fill again and route the changed nets
flow_fill
lassign [flow_detailed_route 5_eco] violations antennas

lassign [eco_time $build/5_eco_after.spef] setup_after hold_after
puts [format "eco: after repair worst setup %.1f ps, worst hold %.1f ps" $setup_after $hold_after]
write_db $build/5_eco.odb
flow_banner "eco: wrote $build/5_eco.odb"
