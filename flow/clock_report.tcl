# Clock tree report

set started [clock seconds]
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/fde_func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
suppress_message STA 1140

# Print a result and count failures
set failures 0
proc report {ok name text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

puts "clock_report: $corner corner, reading $database"
if {![file exists $database]} {
  report 0 database "$database is missing"
  puts "FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Read the corner's cells and the macros' typical view
source [file dirname [info script]]/cells.tcl
foreach lib [cell_liberty_files $platform $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints with the tree built
set clock_tree_built 1
read_sdc $sdc

# Annotate parasitics
# A SPEF is taken only if it is newer than a routed database, because one from
# an older layout would leave most nets unannotated. The flow writes one beside
# its final database, and sign-off writes its own of that database only.
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
set candidates [glob -nocomplain [file rootname $database].spef]
if {[file normalize $database] eq [file normalize build/fde/6_final.odb]} {
  lappend candidates {*}[glob -nocomplain build/signoff/*/parasitics/$corner.spef]
}
set spef ""
foreach file $candidates {
  if {$routed && [file mtime $file] >= [file mtime $database] && ($spef eq "" || [file mtime $file] > [file mtime $spef])} {
    set spef $file
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "clock_report: parasitics read from $spef"
} elseif {$routed} {
  # Extracted values reach the timer only through a SPEF
  set logs [expr {[info exists ::env(CLOCK_LOGS)] ? $::env(CLOCK_LOGS) : "build/clock_report"}]
  file mkdir $logs
  set spef $logs/[file rootname [file tail $database]]_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  puts "clock_report: parasitics extracted from the routed wires into $spef"
} else {
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement, because the database is not routed"
}
puts "clock_report: the SDC sets no clock-path transition limit, so no pin of the tree is held to one here"
puts "clock_report: arrivals are midway between early and late, as the port delays count them"

# Walk a clock tree from its port
# Buffers and inverters pass the clock on, and a gate's input is a sink that
# also passes it on. An inverter with no output net is a dummy load of the tree
# builder. Anything else ends the walk as a register or memory sink.
proc walk_tree {port} {
  set tree [dict create register {} memory {} gate {} buffer 0 inverter 0 load 0 other {} pins {}]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [list [get_nets [$net getName]] 0 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted depth gated
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      dict lappend tree pins $pin
      set cell [get_cells -of_objects $pin]
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      set next_inverted $inverted
      set next_gated $gated
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "NULL" && [llength $next]} { lappend outputs $output $next }
      }
      if {[get_property $cell is_clock_gate]} {
        dict lappend tree gate [list $pin $inverted $depth $gated]
        set next_gated 1
      } elseif {[get_property $cell is_buffer]} {
        dict incr tree buffer
      } elseif {[get_property $cell is_inverter] && ![llength $outputs]} {
        dict incr tree load
      } elseif {[get_property $cell is_inverter]} {
        dict incr tree inverter
        set next_inverted [expr {!$inverted}]
      } else {
        set outputs {}
        if {$master ne "NULL" && [$master isBlock]} {
          dict lappend tree memory [list $pin $inverted $depth $gated]
        } elseif {[get_property $pin is_register_clock]} {
          dict lappend tree register [list $pin $inverted $depth $gated]
        } else {
          dict lappend tree other [get_full_name $pin]
        }
      }
      foreach {output next} $outputs {
        dict lappend tree pins $output
        lappend queue [list $next $next_inverted [expr {$depth + 1}] $next_gated]
      }
    }
  }
  return $tree
}

# Find a sink's latency
# A sink behind an odd number of inverters takes its rising edge from the
# clock's falling edge, half a period later.
proc latency {sink period} {
  lassign $sink pin inverted
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - ($inverted ? $period / 2.0 : 0.0)}]
}

# Find the registers on port paths
# Paths, unlike a plain fan-out, leave out scan_en under case analysis.
set port_registers {}
set input_registers {}
set output_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
  dict set port_registers $name 1
  dict set input_registers $name 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set name [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
  dict set port_registers $name 1
  dict set output_registers $name 1
}
puts "clock_report: [dict size $port_registers] cells on paths from inputs or to outputs"

# Report each clock
set skews [dict create]
set port_offsets [dict create]
set slews [dict create]
set means [dict create]
set clocked [dict create]
foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set tree [walk_tree $clock]
  set registers [dict get $tree register]
  set memories [dict get $tree memory]
  set gates [dict get $tree gate]
  puts [format "%-8s sinks: %d register clock pins, %d memory clock pins, %d clock gate inputs" $clock \
    [llength $registers] [llength $memories] [llength $gates]]
  puts [format "%-8s tree: %d buffers, %d inverters, %d dummy loads, %d pins" $clock \
    [dict get $tree buffer] [dict get $tree inverter] [dict get $tree load] [llength [dict get $tree pins]]]
  set others [dict get $tree other]
  set reached [dict create]
  foreach sink [concat $registers $memories] { dict set reached [get_full_name [lindex $sink 0]] 1 }
  set clocked [dict merge $clocked $reached]
  set missed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} { lappend missed [get_full_name $pin] }
  }
  report [expr {[llength $others] == 0 && [llength $registers] > 0 && [llength $missed] == 0}] tree_$clock \
    [string trim "[llength $registers] registers reached, [llength $missed] missed [lrange $missed 0 4],\
    [llength $others] pins of other cells [lrange $others 0 4]"]

  # Sum insertion delay at register and memory clock pins
  set latencies {}
  set total 0.0
  foreach sink [concat $registers $memories] {
    set value [latency $sink $period]
    lappend latencies [list $value [get_full_name [lindex $sink 0]]]
    set total [expr {$total + $value}]
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] minimum earliest
  lassign [lindex $latencies end] maximum latest
  dict set skews $clock [expr {$maximum - $minimum}]
  dict set means $clock [expr {$total / max(1, [llength $latencies])}]
  puts [format "%-8s insertion delay: min %.1f mean %.1f max %.1f ps, skew %.1f ps (%s to %s)" $clock \
    $minimum [expr {$total / max(1, [llength $latencies])}] $maximum [expr {$maximum - $minimum}] $earliest $latest]
  if {[llength $memories]} {
    set values [lsort -real [lmap sink $memories {latency $sink $period}]]
    puts [format "%-8s memories: %.1f to %.1f ps" $clock [lindex $values 0] [lindex $values end]]
  }

  # Break the arrivals down by kind of sink and by depth
  # Depth counts the cells from the port to the sink, clock gates included. A
  # register on both an input and an output path counts as an input register.
  set classes [dict create]
  foreach sink $registers {
    lassign $sink pin inverted depth gated
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $input_registers $cell]} {
      set kind "input port registers"
    } elseif {[dict exists $output_registers $cell]} {
      set kind "output port registers"
    } elseif {$gated} {
      set kind "gated registers"
    } else {
      set kind "free registers"
    }
    dict lappend classes $kind [latency $sink $period]
    dict lappend classes "depth $depth" [latency $sink $period]
  }
  foreach sink $memories {
    dict lappend classes "memories" [latency $sink $period]
    dict lappend classes "depth [lindex $sink 2]" [latency $sink $period]
  }
  foreach kind [lsort [dict keys $classes]] {
    set values [lsort -real [dict get $classes $kind]]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%-8s %-22s %5d sinks, min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock $kind \
      [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  # Compare port registers with the mean register arrival
  # The port delays of the SDC count from this mean, which leaves memories and
  # clock gates out.
  set mean [mean_clock_arrival $clock]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set arrivals {}
  foreach sink $registers {
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects [lindex $sink 0]]]]} {
      lappend arrivals [list [latency $sink $period] [get_full_name [lindex $sink 0]]]
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] first first_pin
    lassign [lindex $arrivals end] last last_pin
    set off [expr {max($mean - $first, $last - $mean)}]
    set worst [expr {$mean - $first > $last - $mean ? $first_pin : $last_pin}]
    puts [format "%-8s port registers: %d, %.1f to %.1f ps, skew %.1f ps" $clock \
      [llength $arrivals] $first $last [expr {$last - $first}]]
    puts [format "%-8s port registers: %.1f ps at most from the mean register arrival %.1f ps (%s)" \
      $clock $off $mean $worst]
    dict set port_offsets $clock $off
  } else {
    report 0 port_arrival_$clock "no register on a port path found"
  }

  # Find the largest slew in the tree and at its sink pins
  set sink_slew 0.0
  set sink_pin ""
  foreach sink [concat $registers $memories $gates] {
    set slew [get_property [lindex $sink 0] slew_max]
    if {$slew > $sink_slew} {
      set sink_slew $slew
      set sink_pin [get_full_name [lindex $sink 0]]
    }
  }
  set tree_slew 0.0
  set tree_pin ""
  foreach pin [dict get $tree pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $tree_slew} {
      set tree_slew $slew
      set tree_pin [get_full_name $pin]
    }
  }
  dict set slews $clock $sink_slew
  puts [format "%-8s slew: %.1f ps at most at sink clock pins (%s), %.1f ps in the tree (%s)" $clock \
    $sink_slew $sink_pin $tree_slew $tree_pin]
}

# Find registers on neither tree
# The timer lists a register under a clock only if that clock reaches it, so
# a clock pin cut off from both trees is found here.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
report [expr {[llength $unclocked] == 0}] registers_clocked \
  [string trim "[dict size $clocked] register and memory clock pins on the trees, [llength $unclocked] on neither [lrange $unclocked 0 4]"]

# Hold the trees to the clock plan
# The trees are built to the 60 ps clock-pin slew at the slow corner, where
# sign-off judges it at the typical one. The plan keeps the skew of each tree
# within 60 ps and every port register within 30 ps of the mean, where
# sign-off's own limit is 50 ps, and the two trees' mean insertion delays
# within 10 ps, because paths between clk and cfg_clk are timed together and
# their 30 ps allowance is for the chip's port skew, not for the block's own.
# Release 1.1 kept the means 2.9 ps apart at SS; R11 left them 27.8 ps apart.
if {$corner eq "SS"} {
  foreach clock {clk cfg_clk} {
    report [expr {[dict get $slews $clock] <= 60.0}] pin_slew_$clock \
      [format "%.1f ps at most at register, memory and clock gate clock pins, plan 60 ps at SS" \
      [dict get $slews $clock]]
  }
}
foreach clock {clk cfg_clk} {
  report [expr {[dict get $skews $clock] <= 60.0}] skew_$clock \
    [format "%.1f ps at register and memory clock pins, plan 60 ps" [dict get $skews $clock]]
  report [expr {[dict exists $port_offsets $clock] && [dict get $port_offsets $clock] <= 30.0}] port_skew_$clock \
    [format "%.1f ps at most between a port register and the mean, plan 30 ps" \
    [expr {[dict exists $port_offsets $clock] ? [dict get $port_offsets $clock] : -1}]]
}
set balance [expr {abs([dict get $means clk] - [dict get $means cfg_clk])}]
report [expr {$balance <= 10.0}] balance [format "mean insertion delays %.1f and %.1f ps differ by %.1f ps, plan 10 ps" \
  [dict get $means clk] [dict get $means cfg_clk] $balance]

puts "clock_report: $corner took [expr {[clock seconds] - $started}] s"
if {$failures} {
  puts "clock_report: $failures items failed at $corner"
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
