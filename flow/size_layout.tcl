# Placed cells by kind and unit
source [file dirname [info script]]/size_units.tcl

set database $::env(SIZE_DB)
set output $::env(SIZE_OUT)
file mkdir $output

puts "size: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count and measure each kind
sort_kinds $block
foreach kind $size_kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set kind $kind_of($inst)
  set master [$inst getMaster]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed 0
set placed_area 0.0
foreach kind $size_kinds {
  if {$kind ni {tap fill macro}} {
    incr placed $count($kind)
    set placed_area [expr {$placed_area + $area($kind)}]
  }
}
puts [format "size: %d placed standard cells, %.1f um2, without taps, fill and macros" $placed $placed_area]
if {$placed == 0} {
  error "size: $database holds no placed standard cells"
}

# Find the port registers
# These are the flops whose data input is reached from an input port through
# logic alone. Clocks, scan enable and scan inputs are left out.
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|cfg_clk|scan_en|scan_in.*)$} [$bterm getName]]} continue
  lappend frontier [$bterm getNet]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [sink_iterms $net] {
      set inst [$iterm getInst]
      if {$kind_of($inst) in {flop clock_gate macro}} {
        if {$kind_of($inst) eq "flop" && [[$iterm getMTerm] getName] eq "D"} { set port_register($inst) 1 }
        continue
      }
      if {[info exists in_port_cone($inst)]} continue
      set in_port_cone($inst) 1
      lappend next {*}[output_nets $inst]
    }
  }
  set frontier $next
}
puts "size: [array size port_register] port registers"

# Collect the endpoints that a cell drives through logic
# Bits of the class mask: 1 memory input, 2 scan input, 4 port register data,
# 8 other register data, 16 clock gate enable, 32 scan enable, 64 output port.
proc end_classes {inst} {
  if {[info exists ::classes($inst)]} { return $::classes($inst) }
  set mask 0
  set memories {}
  foreach net [output_nets $inst] {
    if {[llength [$net getBTerms]]} { set mask [expr {$mask | 64}] }
    foreach iterm [sink_iterms $net] {
      set sink [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch -- $::kind_of($sink) {
        macro {
          set mask [expr {$mask | 1}]
          lappend memories [regsub {\..*} [$sink getName] {}]
        }
        flop {
          if {$pin eq "SI"} {
            set mask [expr {$mask | 2}]
          } elseif {$pin eq "SE"} {
            set mask [expr {$mask | 32}]
          } elseif {[info exists ::port_register($sink)]} {
            set mask [expr {$mask | 4}]
          } else {
            set mask [expr {$mask | 8}]
          }
        }
        clock_gate { set mask [expr {$mask | ($pin eq "SE" ? 32 : 16)}] }
        default {
          set mask [expr {$mask | [end_classes $sink]}]
          lappend memories {*}$::memories_of($sink)
        }
      }
    }
  }
  set ::classes($inst) $mask
  set ::memories_of($inst) [lsort -unique $memories]
  return $mask
}

# Class each hold buffer by the pins its chain finally drives
# A buffer that reaches several classes takes the first of memory, scan and port.
puts "size: classing $count(hold) hold buffers"
set hold_classes {memory scan port other}
foreach class $hold_classes {
  set hold_count($class) 0
}
set hold_mixed 0
set hold_port_path 0
foreach inst [$block getInsts] {
  if {$kind_of($inst) ne "hold"} continue
  set mask [end_classes $inst]
  if {$mask == 0} {
    error "size: hold buffer [$inst getName] reaches no endpoint"
  }
  if {$mask & 1} {
    set class memory
    foreach memory $memories_of($inst) { incr hold_memory($memory) }
  } elseif {$mask & 2} {
    set class scan
  } elseif {$mask & 4} {
    set class port
  } else {
    set class other
  }
  incr hold_count($class)
  if {(($mask & 1) != 0) + (($mask & 2) != 0) + (($mask & 12) != 0) > 1} { incr hold_mixed }
  if {[info exists in_port_cone($inst)]} { incr hold_port_path }
}

# Label every cell with its unit
puts "size: labelling cells by unit"
label_units $block

# Write the kinds
set report [open $output/kinds.txt w]
puts $report [format "%-12s %8s %10s" kind cells area_um2]
foreach kind $size_kinds {
  puts $report [format "%-12s %8d %10.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-12s %8d %10.1f" placed $placed $placed_area]
close $report

# Write the hold buffers by the pins they serve
set report [open $output/hold.txt w]
puts $report [format "%-16s %8s" served hold_buffers]
foreach class $hold_classes {
  puts $report [format "%-16s %8d" $class $hold_count($class)]
}
puts $report [format "%-16s %8d" total $count(hold)]
puts $report [format "%-16s %8d" "several classes" $hold_mixed]
puts $report [format "%-16s %8d" "on port paths" $hold_port_path]
foreach memory [lsort [array names hold_memory]] {
  puts $report [format "%-16s %8d" "memory $memory" $hold_memory($memory)]
}
close $report

# Write the units by kind
# Clock gates and the clock tree are counted on lines of their own.
set columns {logic tie flop clock_gate clock_tree hold port_buffer repair}
foreach inst [$block getInsts] {
  set kind $kind_of($inst)
  if {$kind in {tap fill macro}} continue
  if {$kind in {clock_gate clock_tree}} {
    set cell_unit $kind
  } elseif {[info exists unit($inst)]} {
    set cell_unit $unit($inst)
  } else {
    set cell_unit none
  }
  incr by_unit($cell_unit,$kind)
}
set report [open $output/units.txt w]
puts $report [format "%-12s %8s %8s %8s %8s %8s %8s %8s %8s %8s" unit {*}$columns total]
foreach name [concat $size_units clock_gate clock_tree none] {
  set row {}
  set total 0
  foreach kind $columns {
    set number [expr {[info exists by_unit($name,$kind)] ? $by_unit($name,$kind) : 0}]
    lappend row $number
    incr total $number
  }
  puts $report [format "%-12s %8d %8d %8d %8d %8d %8d %8d %8d %8d" $name {*}$row $total]
}
close $report

# Write every placed cell, macro and pin for the picture
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}
set cells [open $output/cells.txt w]
puts $cells "die [microns [$block getDieArea]]"
puts $cells "core [microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set kind $kind_of($inst)
  if {$kind in {tap fill}} continue
  if {$kind eq "macro"} {
    puts $cells "macro [regsub {\..*} [$inst getName] {}] [[$inst getMaster] getName] [microns [$inst getBBox]]"
    continue
  }
  set cell_unit [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
  puts $cells "cell $kind $cell_unit [microns [$inst getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    puts $cells "pin [$bterm getName] [microns [$bpin getBBox]]"
  }
}
close $cells
puts "size: wrote $output/cells.txt"

# Print the tables
foreach file {kinds hold units} {
  puts "size: $output/$file.txt"
  set channel [open $output/$file.txt]
  puts [read -nonewline $channel]
  close $channel
}
