# Spare-cell islands

# Find the free slot nearest a point for a cell of a given width
# Every blocker is widened by one site, so that a spare keeps a free site on
# each side for pin access when an ECO wires it. Returns the line and x, or an
# empty list.
proc spare_find_slot {width target_x target_y} {
  global spare_segments spare_blocked spare_grid
  lassign $spare_grid core_x core_y site_width row_height lines
  set best {}
  set best_cost 1e18
  set home [expr {int(floor(double($target_y - $core_y) / $row_height))}]
  for {set offset 0} {$offset < 2 * $lines} {incr offset} {
    set line [expr {$offset % 2 ? $home - ($offset + 1) / 2 : $home + $offset / 2}]
    if {$line < 0 || $line >= $lines || ![info exists spare_segments($line)]} continue
    set distance_y [expr {abs($core_y + ($line + 0.5) * $row_height - $target_y)}]
    if {$distance_y >= $best_cost + $row_height} break
    set blocked [lsort -integer -index 0 $spare_blocked($line)]
    foreach segment $spare_segments($line) {
      lassign $segment start end
      set cursor $start
      set spans {}
      foreach interval $blocked {
        lassign $interval low high
        set low [expr {$low - $site_width}]
        set high [expr {$high + $site_width}]
        if {$low > $cursor} { lappend spans [list $cursor [expr {min($low, $end)}]] }
        set cursor [expr {max($cursor, $high)}]
        if {$cursor >= $end} break
      }
      if {$cursor < $end} { lappend spans [list $cursor $end] }
      foreach span $spans {
        lassign $span low high
        set low [expr {$core_x + (($low - $core_x + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$core_x + (($high - $core_x) / $site_width) * $site_width}]
        if {$high - $low < $width} continue
        set x [expr {$core_x + round(double($target_x - $width / 2 - $core_x) / $site_width) * $site_width}]
        set x [expr {min(max($x, $low), $high - $width)}]
        set cost [expr {$distance_y + abs($x + $width / 2.0 - $target_x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $line $x]
        }
      }
    }
  }
  return $best
}

# Measure the Manhattan distance from every sample point to the nearest spare of one kind
# A two-pass city-block transform over the sample grid. Each spare seeds the
# four grid points round its center with their exact distance, so every grid
# point gets its exact distance to the nearest spare.
proc spare_distance_map {centers step columns rows} {
  global spare_grid
  lassign $spare_grid core_x core_y
  set size [expr {($columns + 1) * ($rows + 1)}]
  set map [lrepeat $size 1e18]
  foreach center $centers {
    lassign $center x y
    set i0 [expr {min($columns, int(($x - $core_x) / $step))}]
    set j0 [expr {min($rows, int(($y - $core_y) / $step))}]
    foreach i [list $i0 [expr {min($columns, $i0 + 1)}]] {
      foreach j [list $j0 [expr {min($rows, $j0 + 1)}]] {
        set index [expr {$j * ($columns + 1) + $i}]
        set distance [expr {abs($core_x + $i * $step - $x) + abs($core_y + $j * $step - $y)}]
        if {$distance < [lindex $map $index]} { lset map $index $distance }
      }
    }
  }
  for {set j 0} {$j <= $rows} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
      set index [expr {$j * ($columns + 1) + $i}]
      set distance [lindex $map $index]
      if {$i > 0} { set distance [expr {min($distance, [lindex $map [expr {$index - 1}]] + $step)}] }
      if {$j > 0} { set distance [expr {min($distance, [lindex $map [expr {$index - $columns - 1}]] + $step)}] }
      lset map $index $distance
    }
  }
  for {set j $rows} {$j >= 0} {incr j -1} {
    for {set i $columns} {$i >= 0} {incr i -1} {
      set index [expr {$j * ($columns + 1) + $i}]
      set distance [lindex $map $index]
      if {$i < $columns} { set distance [expr {min($distance, [lindex $map [expr {$index + 1}]] + $step)}] }
      if {$j < $rows} { set distance [expr {min($distance, [lindex $map [expr {$index + $columns + 1}]] + $step)}] }
      lset map $index $distance
    }
  }
  return $map
}

# Place the spare-cell islands
# An island whose grid point is taken moves to the nearest free sites, and is
# dropped where that brings it within half a pitch of another island. Inputs
# stay open here, because repair_tie_fanout at placement would give each one a
# tie cell of its own. spare_tie_inputs wires them after it.
proc spare_place_islands {halo_x halo_y {columns 9} {rows 8}} {
  global spare_segments spare_blocked spare_grid
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set lines [expr {[$core dy] / $row_height}]
  set spare_grid [list $core_x $core_y $site_width $row_height $lines]

  # Collect the row segments of each line
  array unset spare_segments
  array unset spare_blocked
  array set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set line [expr {([$box yMin] - $core_y) / $row_height}]
    lappend spare_segments($line) [list [$box xMin] [$box xMax]]
    set spare_blocked($line) {}
    set orients($line) [$row getOrient]
  }

  # Block the taps, the macros with their halo and the soft blockages
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
    } else {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set low [expr {max(0, ($y0 - $core_y) / $row_height)}]
    set high [expr {min($lines - 1, ($y1 - $core_y - 1) / $row_height)}]
    for {set line $low} {$line <= $high} {incr line} {
      if {[info exists spare_blocked($line)]} { lappend spare_blocked($line) [list $x0 $x1] }
    }
  }

  # Find where each island can stand
  # A TIELO footprint stands in for the island when its grid point is tested.
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $rows}]
  set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
  set candidates {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set grid_x [expr {$core_x + ($column + 0.5) * $pitch_x}]
      set grid_y [expr {$core_y + ($row + 0.5) * $pitch_y}]
      set slot [spare_find_slot [$tie_low getWidth] $grid_x $grid_y]
      if {$slot eq ""} { error "spares: no free site for island ${column}_$row" }
      lassign $slot line x
      set anchor_x [expr {$x + [$tie_low getWidth] / 2.0}]
      set anchor_y [expr {$core_y + ($line + 0.5) * $row_height}]
      set moved [expr {abs($anchor_x - $grid_x) + abs($anchor_y - $grid_y)}]
      lappend candidates [list $column $row $anchor_x $anchor_y $moved]
    }
  }
  set islands {}
  set merge [expr {min($pitch_x, $pitch_y) / 2.0}]
  foreach candidate [lsort -real -index 4 $candidates] {
    lassign $candidate column row x y moved
    set near ""
    foreach island $islands {
      if {abs([lindex $island 2] - $x) + abs([lindex $island 3] - $y) < $merge} {
        set near [lindex $island 0]_[lindex $island 1]
        break
      }
    }
    if {$near ne ""} {
      puts [format "spares: island %d_%d dropped, its nearest free site is %.1f um from its grid point and within %.1f um of island %s" \
        $column $row [expr {$moved / $dbu}] [expr {$merge / $dbu}] $near]
      continue
    }
    lappend islands $candidate
  }

  # Place each island's cells round its anchor
  # The ties go first, closest to the anchor, since they are the only wired cells.
  set mix {
    tie_lo TIELOx1_ASAP7_75t_L 1
    tie_hi TIEHIx1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 4
  }
  array set counts {}
  array set centers {}
  set total_area 0.0
  foreach island [lsort -integer -index 0 [lsort -integer -index 1 $islands]] {
    lassign $island column row anchor_x anchor_y moved
    set island_area 0.0
    set placed 0
    set box {}
    foreach {kind master_name count} $mix {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set name [expr {[string match tie_* $kind] ? "spare_${column}_${row}_$kind" : "spare_${column}_${row}_${kind}_$index"}]
        set slot [spare_find_slot [$master getWidth] $anchor_x $anchor_y]
        if {$slot eq ""} { error "spares: no free site for $name" }
        lassign $slot line x
        set y [expr {$core_y + $line * $row_height}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orients($line)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spare_blocked($line) [list $x [expr {$x + [$master getWidth]}]]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set island_area [expr {$island_area + $area}]
        incr placed
        incr counts($kind)
        lappend centers($kind) [list [expr {$x + [$master getWidth] / 2.0}] [expr {$y + $row_height / 2.0}]]
        set cell [$inst getBBox]
        if {$box eq ""} { set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] }
        set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
          [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
      }
    }
    set total_area [expr {$total_area + $island_area}]
    lassign $box x0 y0 x1 y1
    puts [format "spares: island %d_%d at %.3f %.3f um, %d cells, %.3f um2, %.2f x %.2f um, %.1f um from its grid point" \
      $column $row [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] $placed $island_area \
      [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {$moved / $dbu}]]
  }

  # Sample the worst distance to a spare of every kind
  # Row points are where a standard cell can stand. The rest of the core off
  # the macros adds the halo rings and the slivers between abutting macros.
  set step [expr {10 * $site_width}]
  set sample_columns [expr {int(ceil(double([$core dx]) / $step))}]
  set sample_rows [expr {int(ceil(double([$core dy]) / $step))}]
  set maps {}
  foreach kind [array names centers] {
    lappend maps [spare_distance_map $centers($kind) $step $sample_columns $sample_rows]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set worst_row {0 0 0}
  set worst_core {0 0 0}
  for {set j 0} {$j <= $sample_rows} {incr j} {
    set y [expr {$core_y + $j * $step}]
    for {set i 0} {$i <= $sample_columns} {incr i} {
      set x [expr {$core_x + $i * $step}]
      if {$x > [$core xMax]} continue
      set under 0
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set under 1
          break
        }
      }
      if {$under} continue
      set index [expr {$j * ($sample_columns + 1) + $i}]
      set distance 0
      foreach map $maps {
        set distance [expr {max($distance, [lindex $map $index])}]
      }
      if {$distance > [lindex $worst_core 0]} { set worst_core [list $distance $x $y] }
      set line [expr {min($lines - 1, ($y - $core_y) / $row_height)}]
      if {![info exists spare_segments($line)]} continue
      foreach segment $spare_segments($line) {
        lassign $segment start end
        if {$x >= $start && $x <= $end && $distance > [lindex $worst_row 0]} { set worst_row [list $distance $x $y] }
      }
    }
  }

  # Report the islands
  set cell_count 0
  set kinds {}
  foreach {kind master_name count} $mix {
    incr cell_count $counts($kind)
    lappend kinds "$kind $counts($kind)"
  }
  puts [format "spares: %d islands on a %d x %d grid at %.2f x %.2f um" [llength $islands] $columns $rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
  puts "spares: [join $kinds {, }]"
  puts [format "spares: %d cells, %.2f um2" $cell_count $total_area]
  puts [format "spares: worst Manhattan distance to a spare of every kind %.2f um at %.2f %.2f um on the rows, %.2f um at %.2f %.2f um anywhere off the macros" \
    [expr {[lindex $worst_row 0] / double($dbu)}] [expr {[lindex $worst_row 1] / double($dbu)}] \
    [expr {[lindex $worst_row 2] / double($dbu)}] [expr {[lindex $worst_core 0] / double($dbu)}] \
    [expr {[lindex $worst_core 1] / double($dbu)}] [expr {[lindex $worst_core 2] / double($dbu)}]]
}

# Tie the spare inputs to their island's tie cells
# NAND2 and AND2 inputs go high and all others low, so that a spare wired in
# part by an ECO passes its wired input (an AO22 with only its A pair wired is
# an AND2).
proc spare_tie_inputs {} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+_\d+)_} [$inst getName] -> island]} {
      dict lappend members $island $inst
    }
  }

  # Wire each island to its ties
  set low_inputs 0
  set high_inputs 0
  dict for {island insts} $members {
    set low [odb::dbNet_create $block spare_${island}_lo]
    set high [odb::dbNet_create $block spare_${island}_hi]
    [[$block findInst spare_${island}_tie_lo] findITerm L] connect $low
    [[$block findInst spare_${island}_tie_hi] findITerm H] connect $high
    foreach inst $insts {
      set name [$inst getName]
      if {[string match *_tie_* $name]} continue
      set net [expr {[regexp {_(nand2|and2)_\d+$} $name] ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
          if {$net eq $high} { incr high_inputs } else { incr low_inputs }
        }
      }
    }
  }

  # Keep repair off the spares
  # An ECO that wires a spare must first lift this with unset_dont_touch on the
  # spare and its tie net, because the database refuses to connect them.
  set cells [get_cells spare_*]
  set nets [get_nets spare_*]
  set_dont_touch $cells
  set_dont_touch $nets
  puts "spares: [dict size $members] islands, $low_inputs inputs tied low and $high_inputs high"
  puts "spares: [llength $cells] cells and [llength $nets] nets set dont_touch"
}
