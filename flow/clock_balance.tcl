# Clock tree balancing

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# Tell a plain clock buffer from a gate or a port
proc is_clock_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

# List the nodes of a clock tree from the root down
# A node is the clock input of a buffer or clock gate. Each entry holds the
# input, the inputs of the nodes above it, whether a clock gate lies above it,
# and the register clock pins below it.
proc clock_nodes {port} {
  set block [ord::get_db_block]
  set nodes {}
  set queue [list [list [[$block findBTerm $port] getNet] {} 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net above gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [$master getName]
      if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      } elseif {[string match BUF* $name]} {
        set output Y
      } else {
        continue
      }
      lappend nodes [list $iterm $above $gated]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [concat $above [list $iterm]] [expr {$gated || $output eq "GCLK"}]]
      }
    }
  }

  # Gather the registers below each node, deepest first
  set below [dict create]
  foreach entry [lreverse $nodes] {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    set registers {}
    if {[$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        if {[dict exists $below $load]} {
          lappend registers {*}[dict get $below $load]
        } elseif {![[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend registers $load
        }
      }
    }
    dict set below $iterm $registers
  }
  return [lmap entry $nodes {list {*}$entry [dict get $below [lindex $entry 0]]}]
}

# Find the slow-corner arrival at an odb pin
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Average the arrivals of register clock pins
proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms { set total [expr {$total + [pin_arrival $iterm]}] }
  return [expr {$total / [llength $iterms]}]
}

# List the arrivals of every register of a clock
proc register_arrivals {port} {
  set arrivals {}
  foreach node [clock_nodes $port] {
    if {![llength [lindex $node 1]]} {
      foreach iterm [lindex $node 3] { lappend arrivals [pin_arrival $iterm] }
    }
  }
  return $arrivals
}

# Find the centre of a set of pins in microns
proc pins_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
}

# Tell whether a pin can skip the buffer that serves it alone
proc can_bypass {iterm} {
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {![is_clock_buffer $driver] || [llength [$net getITerms]] != 2} { return 0 }
  set upper [[$driver findITerm A] getNet]
  return [expr {$upper ne "NULL" && ![llength [$upper getBTerms]]}]
}

# Find the net of the clock gate above a pin, or NULL on the free tree
proc gate_net {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "NULL" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $net }
    if {![is_clock_buffer $driver]} { return "NULL" }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# Move a pin to another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# List the nets of the free tree with their arrival and pin locations
# A free net reaches the clock port through buffers only. A port's own net is
# left out.
proc free_nets {port} {
  return [tree_nets [[[ord::get_db_block] findBTerm $port] getNet]]
}

# List the nets that a net reaches through buffers, itself included
proc tree_nets {start} {
  set nets {}
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set points {}
    set loads 0
    set arrival ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {$arrival eq ""} { set arrival [pin_arrival $iterm] }
      if {[is_clock_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend queue $next }
      }
    }
    if {![llength [$net getBTerms]] && $arrival ne ""} {
      lappend nets [list $net $arrival $loads $points]
    }
  }
  return $nets
}

# Find an earlier net nearby for a late input
# Of the nets within 20 um that carry at most 12 pins, so that their drivers'
# slew holds, the one nearest the wanted arrival is taken if it lands within
# 8 ps of it. Returns the net or NULL.
proc near_net {iterm gain nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set now [pin_arrival $iterm]
  set best "NULL"
  set best_miss [expr {min($gain, 8.0)}]
  foreach entry $nets {
    lassign $entry net arrival loads points
    if {$net eq [$iterm getNet] || $loads > 12 || $arrival > $now - 5.0} continue
    set miss [expr {abs($now - $gain - $arrival)}]
    if {$miss >= $best_miss} continue
    foreach {px py} $points {
      if {abs($px - $x) + abs($py - $y) <= 20.0 * $dbu} {
        set best $net
        set best_miss $miss
        break
      }
    }
  }
  return $best
}


# Remove buffers left without loads
# Done only once every move of a round is made, because a move may still pick
# a net that an earlier move emptied.
proc remove_idle_buffers {nets} {
  set removed 0
  foreach net [lsort -unique $nets] {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [is_clock_buffer $driver]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Delay a set of clock pins by one buffer, at their centre unless placed
proc pad_pins {iterms cell name {location {}}} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {![llength $location]} { set location [pins_centre $iterms] }
  insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_net
}

# Find an earlier net further away to feed a late input through a new buffer
# The buffer and its wire add about 25 ps. Returns the net and the buffer's
# place beside the net's nearest pin, or NULL.
proc feed_net {iterm gain nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set wanted [expr {[pin_arrival $iterm] - $gain - 25.0}]
  set best [list NULL {}]
  set best_miss 8.0
  foreach entry $nets {
    lassign $entry net arrival loads points
    if {$net eq [$iterm getNet] || $loads > 16} continue
    set miss [expr {abs($arrival - $wanted)}]
    if {$miss >= $best_miss} continue
    set nearest 1e18
    foreach {px py} $points {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set place [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
      }
    }
    if {$nearest <= 60.0 * $dbu} {
      set best [list $net $place]
      set best_miss $miss
    }
  }
  return $best
}
