# Floorplan and scan check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/fde/4_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/fde/scan_chains.txt"}]
source [file join [file dirname [info script]] scan.tcl]

# Print a result and count failures
set failures 0
proc report {ok name text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# Convert database units
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

puts "check_floorplan: reading $database"
if {![file exists $database]} {
  report 0 database "$database is missing"
  puts "FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Check the outline
set ratio [expr {$core_width / $core_height}]
report [expr {abs($ratio - 1.25) <= 0.0125}] outline \
  [format "core %.2f x %.2f um, %.3f:1 (1.25:1 within 1%%)" $core_width $core_height $ratio]

# Check rows and sites against the floorplan script
# The counts are read from flow/floorplan.tcl, so the check follows the outline
# that the script sets. The north memories stay flush with the north edge on
# the 2.16 um memory grid only at 594 rows less a multiple of 8.
set planned_rows 0
set planned_sites 0
if {[catch {open flow/floorplan.tcl} script]} {
  report 0 rows "flow/floorplan.tcl can't be read"
} else {
  set text [read $script]
  close $script
  regexp -line {^set rows (\d+)$} $text -> planned_rows
  regexp -line {^set sites (\d+)$} $text -> planned_sites
}
set site [[lindex [$block getRows] 0] getSite]
set rows [expr {double([$core dy]) / [$site getHeight]}]
set sites [expr {double([$core dx]) / [$site getWidth]}]
report [expr {$rows == $planned_rows && $sites == $planned_sites}] rows \
  [format "%g rows of %g sites, flow/floorplan.tcl sets %d of %d" $rows $sites $planned_rows $planned_sites]
report [expr {$rows == round($rows) && $rows <= 594 && (594 - int($rows)) % 8 == 0}] row_step \
  [format "%g rows, 594 less a multiple of 8" $rows]

# Check the die margin
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin_ok 1
foreach side $margins {
  if {abs([microns $side] - 1.08) > 1e-3} { set margin_ok 0 }
}
report $margin_ok die [format "die %.3f x %.3f um, %.1f um2, margins %s um (1.08 um)" \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}] \
  [lmap side $margins {format %.3f [microns $side]}]]

# Check utilization
# Every placed standard cell but fill counts, taps, scan flops, the clock tree
# and repair buffers among them, with the macros, over the core. The final
# layout must stand at 46% within a point. A placed database lacks the clock
# tree and the hold buffers, which added 2.3 points in R5, so it may lie up to
# 4 points lower.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$stage eq "final" ? 45.0 : 42.0}]
report [expr {$utilization >= $low && $utilization <= 47.0}] utilization \
  [format "%.2f%% of the core at the %s stage (%.1f um2 of cells, %.1f um2 of macros), %.0f%% to 47%%" \
    $utilization $stage $cell_area $macro_area $low]

# Check macro keep-outs
# Every macro needs a ring free of cells at least as wide as the floorplan's
# halo (1.08 um east and west, 0.54 um north and south).
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set gap_x 1e9
  set gap_y 1e9
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    if {$cy1 > $y0 && $cy0 < $y1} {
      set gap_x [expr {min($gap_x, max($x0 - $cx1, $cx0 - $x1))}]
    } elseif {$cx1 > $x0 && $cx0 < $x1} {
      set gap_y [expr {min($gap_y, max($y0 - $cy1, $cy0 - $y1))}]
    }
  }
  set gap_x [microns $gap_x]
  set gap_y [microns $gap_y]
  report [expr {$gap_x >= 1.08 - 1e-3 && $gap_y >= 0.54 - 1e-3}] keepout \
    [format "%s clear %.2f um east-west, %.2f um north-south" [$macro getName] $gap_x $gap_y]
}

# Check pin sides
set sides {
  west {^(smp_|pt_in_)}
  east {^(llr_|pt_out_)}
  north {^(chn_|axil_|clk$|cfg_clk$|rst_n$|cfg_rst_n$)}
  south {^scan_}
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set expected ""
  dict for {side pattern} $sides {
    if {[regexp $pattern $name]} { set expected $side }
  }
  set box [$bterm getBBox]
  set side unplaced
  if {[llength [$bterm getBPins]]} {
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
  }
  if {$side ne $expected} { lappend misplaced "$name ($side, not [expr {$expected eq {} ? {ruled} : $expected}])" }
}
report [expr {[llength $misplaced] == 0}] pin_sides \
  "[expr {$ports - [llength $misplaced]}] of $ports signal pins on their side [lrange $misplaced 0 4]"

# Find each macro's pin face from its signal pins
proc pin_face {macro} {
  set box [$macro getBBox]
  set faces {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} { dict set faces west 1 }
    if {[$pin xMax] == [$box xMax]} { dict set faces east 1 }
    if {[$pin yMin] == [$box yMin]} { dict set faces south 1 }
    if {[$pin yMax] == [$box yMax]} { dict set faces north 1 }
  }
  return [expr {[dict size $faces] == 1 ? [dict keys $faces] : "mixed"}]
}

# Find what stands within a distance in front of a pin face
proc in_front {macro face distance} {
  set box [$macro getBBox]
  set reach [expr {round($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch $face {
    west { set x1 $x0; set x0 [expr {$x0 - $reach}] }
    east { set x0 $x1; set x1 [expr {$x1 + $reach}] }
    south { set y1 $y0; set y0 [expr {$y0 - $reach}] }
    north { set y0 $y1; set y1 [expr {$y1 + $reach}] }
  }
  set found {}
  foreach other $::macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      lappend found [$other getName]
    }
  }
  return $found
}

# Check macro orientation and pin faces
# Banks face the engine column between the pairs. The LLR memories face west
# with 20 um clear for the demapper column, and every other pin face 10 um.
set engine_x 0.0
set banks {}
foreach macro $macros {
  if {[string match fakeregfile* [[$macro getMaster] getName]]} { lappend banks $macro }
}
foreach bank $banks {
  set box [$bank getBBox]
  set engine_x [expr {$engine_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $banks]}]
}
foreach macro $macros {
  set name [$macro getName]
  set face [pin_face $macro]
  set box [$macro getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set clear 10.0
  set ok 1
  set rule "no macro within 10 um of the pins"
  if {$macro in $banks} {
    set toward [expr {$middle_x < $engine_x ? "east" : "west"}]
    set ok [expr {$face eq $toward}]
    set rule "faces the engine column ($toward)"
  } elseif {[regexp {(^|\.)u_llr[01]\.} $name]} {
    set clear 20.0
    set ok [expr {$face eq "west"}]
    set rule "faces west, no macro within 20 um"
  } elseif {[regexp {(^|\.)u_wgt\.} $name]} {
    set read_y 0.0
    set reads 0
    foreach iterm [$macro getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set read_y [expr {$read_y + [lindex [$iterm getAvgXY] 2]}]
        incr reads
      }
    }
    set ok [expr {$reads > 0 && $read_y / $reads < $middle_y && $face in {west east}}]
    set rule "read pins at the south end of its pin face"
  }
  set blocking [in_front $macro $face $clear]
  report [expr {$ok && [llength $blocking] == 0}] macro \
    "$name [$macro getOrient], pins $face: $rule [join $blocking]"
}

# Check the north memories against the north edge
set north 0
foreach macro $macros {
  if {![regexp {(^|\.)u_(wgt|llr0)\.} [$macro getName]]} continue
  incr north
  set gap [microns [expr {[$core yMax] - [[$macro getBBox] yMax]}]]
  report [expr {$gap >= 0 && $gap < 0.270}] north_edge \
    [format "%s %.3f um below the north edge, under a row" [$macro getName] $gap]
}
report [expr {$north == 2}] north_memories "$north of u_wgt and u_llr0 found"

# Follow a chain from a net to the next scan input or scan_out
# Buffers and inverters that repair put on the way are passed and counted.
proc next_in_chain {net} {
  set found {}
  set inversions 0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# Count scan flops and synchronizer first stages
set first_stages {}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {[scan_source_port [[$inst findITerm D] getNet] {^(BUF|HB|INV)}] in {rst_n cfg_rst_n}} {
      lappend first_stages $inst
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain
  }
}
report [expr {$plain == 0 && $flops > 0}] full_scan "$flops scan flops, $plain flops without scan"

# Read the chain list
set listed_inverted {}
set listed_names {}
if {[file exists $chain_file]} {
  set handle [open $chain_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ \S+ \d+ (\d)} $line -> index inverted]} {
      dict set listed_inverted $index $inverted
      dict set listed_names $index {}
    } elseif {$line ne "" && ![string match "#*" $line]} {
      dict lappend listed_names $index $line
    }
  }
  close $handle
}

# Trace every chain from scan_in to scan_out
set chained 0
for {set index 0} {$index < 24} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set names {}
  set clocks {}
  set inversions 0
  set end ""
  set last ""
  set problem ""
  while {$net ne "NULL" && $problem eq ""} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} { set problem "[llength $next] successors after [llength $names] flops"; break }
    lassign [lindex $next 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} { set end $object; break }
    if {[llength $names] > 1000} { set problem "a loop"; break }
    lappend names [string map {\\ {}} [$object getName]]
    dict incr clocks [scan_source_port [[$object findITerm CLK] getNet] {^(BUF|HB|INV|ICG)}]
    set last $object
    set net [[$object findITerm QN] getNet]
    incr inversions
  }
  set length [llength $names]
  incr chained $length
  set clock [lindex [dict keys $clocks] 0]
  set expected_clock [expr {$index == 23 ? "cfg_clk" : "clk"}]
  if {$problem eq "" && $end ne "scan_out\[$index\]"} { set problem "ends at '$end'" }
  if {$problem eq "" && [dict size $clocks] != 1} { set problem "mixes clocks [dict keys $clocks]" }
  if {$problem eq "" && $clock ne $expected_clock} { set problem "runs on $clock, not $expected_clock" }
  if {$problem eq "" && $length > 400} { set problem "over the limit of 400" }
  if {$problem eq "" && $length > 360} { set problem "over the planned 360" }
  if {$problem eq "" && $last in $first_stages} { set problem "ends on a synchronizer's first stage" }
  if {$problem eq "" && ![dict exists $listed_names $index]} { set problem "missing from $chain_file" }
  if {$problem eq "" && ([dict get $listed_names $index] ne $names || [dict get $listed_inverted $index] != $inversions % 2)} {
    set problem "differs from $chain_file"
  }
  report [expr {$problem eq ""}] chain "$index on $clock, $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}] $problem"
}
report [expr {$chained == $flops}] chain_cover "$chained of $flops scan flops on a chain"

# Check routing layers
# Signals stay on M1 to M7, because M8 and M9 carry the chip's power.
set tech [[ord::get_db] getTech]
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
report [expr {$top_name eq "M7"}] routing_layer "the flow routes signals up to $top_name"
set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply ? $layer ne "M9" : [[$box getTechLayer] getRoutingLevel] > 7} { lappend high "[$bterm getName] on $layer" }
    }
  }
}
report [expr {[llength $high] == 0}] pin_layers "signal pins on M1 to M7, supply pins on M9 [lsort -unique $high]"
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} { incr supplies }
}
report [expr {$supplies == 2}] supply_pins "$supplies supply nets with pins"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
