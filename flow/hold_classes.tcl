# Hold estimate against extraction by endpoint class
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set build [setting FLOW_BUILD build/fde]
set ::env(FLOW_BUILD) $build
set estimate_db [setting HOLD_GRT_DB $build/5_grt.odb]
set final_db [setting HOLD_FINAL_DB $build/6_final.odb]
set spef [setting HOLD_SPEF $build/6_final.spef]
set chain_file [setting HOLD_SCAN_CHAINS $build/scan_chains_cts.txt]
set output [setting HOLD_OUT $build/hold_classes]
set global_routes [setting HOLD_GLOBAL_ROUTE stored]
set flow [file dirname [info script]]

# Summarize differences
# Takes {name value ...} entries and gives the count, mean, sample standard
# deviation, 1st percentile by nearest rank, and the most negative value with
# its name.
proc spread {entries} {
  set count [llength $entries]
  if {$count == 0} {
    return [list 0 0.0 0.0 0.0 0.0 -]
  }
  set sorted [lsort -real -index 1 $entries]
  set values [lmap entry $sorted {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set squares 0.0
  foreach value $values {
    set squares [expr {$squares + ($value - $mean) ** 2}]
  }
  set deviation [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
  set percentile [lindex $values [expr {int(ceil(0.01 * $count)) - 1}]]
  return [list $count $mean $deviation $percentile [lindex $values 0] [lindex $sorted 0 0]]
}

# Average the clock, data and check shifts of some entries
proc mean_shifts {entries} {
  set sums {0.0 0.0 0.0 0.0}
  foreach entry $entries {
    set sums [lmap sum $sums value [lrange $entry 2 5] {expr {$sum + $value}}]
  }
  return [lmap sum $sums {expr {[llength $entries] ? $sum / [llength $entries] : 0.0}}]
}

# Read a session's endpoint table into a dictionary by endpoint
proc read_endpoints {file} {
  set records [dict create]
  if {![file exists $file]} {
    return $records
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set records [lindex $fields 0] $fields
  }
  close $channel
  return $records
}

if {![info exists ::env(HOLD_SESSION)]} {
  if {$global_routes ni {stored rerun}} {
    error "hold: HOLD_GLOBAL_ROUTE is $global_routes, not stored or rerun"
  }
  foreach file [list $estimate_db $final_db $spef $chain_file] {
    if {![file exists $file]} {
      error "hold: $file is missing"
    }
  }
  file mkdir $output

  # Time each database in each mode, one session at a time
  # A session loads one database and one mode's constraints, because the port
  # delays take their reference register when the constraints are read. The
  # extracted sessions go first, so that an estimate session can also time the
  # extracted worst path wherever its own worst path starts elsewhere.
  foreach session {extracted estimate} {
    foreach mode {func shift} {
      set log $output/$session.$mode.log
      puts "hold: timing the $session in mode $mode, log in $log"
      set ::env(HOLD_SESSION) $session
      set ::env(HOLD_MODE) $mode
      if {[catch {exec [info nameofexecutable] -exit -no_init -threads [ord::thread_count] [info script] \
          > $log 2>@1}]} {
        error "hold: the $session session in mode $mode failed, see $log"
      }
    }
  }
  unset ::env(HOLD_SESSION)

  # Find the cells and nets that changed after global routing
  foreach session {estimate extracted} {
    foreach kind {cells nets} {
      set channel [open $output/$session.$kind.txt]
      set listed($session,$kind) [dict create]
      while {[gets $channel line] >= 0} {
        dict set listed($session,$kind) [lindex $line 0] [lrange $line 1 end]
      }
      close $channel
    }
  }
  foreach kind {cells nets} {
    set changed($kind) 0
    foreach name [lsort -unique [concat [dict keys $listed(estimate,$kind)] [dict keys $listed(extracted,$kind)]]] {
      set versions {}
      foreach session {estimate extracted} {
        lappend versions [expr {[dict exists $listed($session,$kind) $name] ? [dict get $listed($session,$kind) $name] : ""}]
      }
      if {[lindex $versions 0] eq [lindex $versions 1]} continue
      incr changed($kind)
      if {$kind eq "cells"} {
        set changed_instance($name) 1
      } else {
        foreach pin [concat {*}$versions] {
          set changed_pin($pin) 1
        }
      }
    }
  }
  puts "hold: $changed(cells) cells added, removed, resized or moved and $changed(nets) nets reconnected after global routing"

  # Pair the endpoints of the two databases
  # Slack differences are between each endpoint's worst paths. The clock, data
  # and check shifts are taken on the extracted worst path, which the estimate
  # session also timed where its own worst path starts elsewhere.
  set classes {memory scan port other}
  set details [open $output/worst20.txt w]
  puts $details [format "%-5s %-6s %-56s %7s %7s %7s %7s %7s  %s" mode class endpoint slack capture launch data check \
    "launch pin, estimate and extracted"]
  foreach mode {func shift} {
    set records(extracted) [read_endpoints $output/extracted.$mode.endpoints.txt]
    set records(estimate) [read_endpoints $output/estimate.$mode.endpoints.txt]
    set same_path [read_endpoints $output/estimate.$mode.same_path.txt]
    foreach session {estimate extracted} {
      set channel [open $output/$session.$mode.references.txt]
      puts "hold: $mode $session, port delays count from [read -nonewline $channel]"
      close $channel
    }
    foreach class $classes {
      set entries($mode,$class) {}
      set moved($mode,$class) 0
      set alone($mode,$class) 0
    }
    set restarted 0
    set merged [open $output/endpoints.$mode.txt w]
    puts $merged [join {endpoint class group estimate extracted difference capture launch data check start_estimate \
      start_extracted} \t]
    dict for {name after} $records(extracted) {
      lassign $after - class group slack launch_pin - - - - - start pins
      if {![dict exists $records(estimate) $name]} {
        incr alone($mode,$class)
        continue
      }
      set before [dict get $records(estimate) $name]
      set path_changed 0
      foreach pin [concat $pins [lindex $before 11]] {
        if {[info exists changed_pin($pin)] || [info exists changed_instance([regsub {/[^/]+$} $pin {}])]} {
          set path_changed 1
        }
      }
      if {$path_changed} {
        incr moved($mode,$class)
        continue
      }
      set same $before
      if {[lindex $before 10] ne $start} {
        incr restarted
        if {[dict exists $same_path $name]} {
          set same [dict get $same_path $name]
        }
      }
      set shifts [lmap field {7 5 8 9} {expr {[lindex $after $field] - [lindex $same $field]}}]
      set difference [expr {$slack - [lindex $before 3]}]
      set entry [list $name $difference {*}$shifts [lindex $same 4] $launch_pin]
      lappend entries($mode,$class) $entry
      lappend groups($mode,$class,$group) $entry
      set shown [lmap value [lrange $entry 1 5] {format %.2f $value}]
      puts $merged [join [list $name $class $group [lindex $before 3] $slack {*}$shown [lindex $before 10] $start] \t]
    }
    dict for {name before} $records(estimate) {
      if {![dict exists $records(extracted) $name]} {
        incr alone($mode,[lindex $before 1])
      }
    }
    close $merged
    puts "hold: $mode, $restarted endpoints have their worst path from another start in the estimate"

    foreach class $classes {
      foreach entry [lrange [lsort -real -index 1 $entries($mode,$class)] 0 19] {
        puts $details [format "%-5s %-6s %-56s %7.2f %7.2f %7.2f %7.2f %7.2f  %s %s" $mode $class {*}$entry]
      }
    }
  }
  close $details

  # Write the tables
  # Differences are extracted minus estimate, so a negative one is where the
  # global-route estimate was optimistic.
  set summary [open $output/classes.txt w]
  puts $summary "Hold slack at FF, extracted minus global-route estimate (ps)"
  puts $summary "capture, launch, data, check: mean shifts over the worst 20 of the class"
  puts $summary [format "%-5s %-6s %6s %5s %5s %7s %6s %7s %7s  %-52s %7s %7s %7s %7s" mode class count moved alone mean sd \
    p1 worst "worst endpoint" capture launch data check]
  foreach mode {func shift} {
    foreach class $classes {
      lassign [spread $entries($mode,$class)] count mean deviation percentile worst worst_name
      set worst20 [lrange [lsort -real -index 1 $entries($mode,$class)] 0 19]
      puts $summary [format "%-5s %-6s %6d %5d %5d %7.2f %6.2f %7.2f %7.2f  %-52s %7.2f %7.2f %7.2f %7.2f" $mode $class \
        $count $moved($mode,$class) $alone($mode,$class) $mean $deviation $percentile $worst $worst_name \
        {*}[mean_shifts $worst20]]
    }
  }
  puts $summary "moved: left out because a cell or net on either worst path changed; alone: timed in one database only"
  puts $summary ""
  puts $summary "By group, with mean shifts over the whole group"
  puts $summary [format "%-5s %-6s %-16s %6s %7s %6s %7s %7s  %7s %7s %7s %7s" mode class group count mean sd p1 worst \
    capture launch data check]
  foreach mode {func shift} {
    foreach class $classes {
      foreach key [lsort [array names groups $mode,$class,*]] {
        lassign [spread $groups($key)] count mean deviation percentile worst
        puts $summary [format "%-5s %-6s %-16s %6d %7.2f %6.2f %7.2f %7.2f  %7.2f %7.2f %7.2f %7.2f" $mode $class \
          [lindex [split $key ,] 2] $count $mean $deviation $percentile $worst {*}[mean_shifts $groups($key)]]
      }
    }
  }

  # Class the shift links
  # A link is sorted by where its two flops sit in the clock tree: on one leaf
  # net, on different leaves behind the same clock gates, or behind different
  # clock gates. A chain's first link comes from its scan_in port.
  set link_classes {leaf gate other_gate port}
  foreach class $link_classes {
    foreach field {links buffered buffers widened} {
      set link_count($class,$field) 0
    }
    foreach field {skews distances slacks unbuffered} {
      set link_values($class,$field) {}
    }
  }
  set bins {-1e9 -5 0 5 10 15 20 1e9}
  set order_faults 0
  set channel [open $output/shift_links.txt]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] capture launch in_order leaf gates input_register hold_count - skew - distance slack buffer_delay
    if {!$in_order} {
      incr order_faults
    }
    set class [expr {[string match port:* $launch] ? "port" : $leaf ? "leaf" : $gates ? "gate" : "other_gate"}]
    incr link_count($class,links)
    if {$hold_count > 0} {
      incr link_count($class,buffered)
      incr link_count($class,buffers) $hold_count
      if {$input_register} {
        incr link_count($class,widened) $hold_count
      }
      lappend link_values($class,skews) $skew
      lappend link_values($class,distances) $distance
      lappend link_values($class,slacks) $slack
      if {$class ne "port"} {
        lappend link_values($class,unbuffered) [expr {$slack - $buffer_delay}]
      }
    }
    if {$class eq "port"} continue
    for {set bin 0} {$bin < [llength $bins] - 2} {incr bin} {
      if {$skew < [lindex $bins [expr {$bin + 1}]]} break
    }
    incr binned($bin,[expr {$hold_count > 0 ? "buffered" : "clean"}])
    incr binned($bin,buffers) $hold_count
  }
  close $channel
  puts $summary ""
  puts $summary "Shift links at FF in mode shift, extracted: links with hold buffers"
  puts $summary "skew: capture minus launch clock arrival as the hold check sees it, after CRPR (ps)"
  puts $summary "widened: buffers on links into a register that the route stage gives 30 ps more hold uncertainty"
  puts $summary "bare: slack less the delay from the launching flop's output to SI, between flops only"
  puts $summary [format "%-10s %6s %8s %7s %7s %6s %6s %6s %7s %6s %8s" class links buffered buffers widened skew min \
    max "med um" slack "bare"]
  set total 0
  foreach class $link_classes {
    set count $link_count($class,buffered)
    set means {}
    foreach field {skews slacks unbuffered} {
      set values $link_values($class,$field)
      lappend means [expr {[llength $values] ? [format %.2f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]
    }
    set skews [lsort -real $link_values($class,skews)]
    set distances [lsort -real $link_values($class,distances)]
    incr total $link_count($class,buffers)
    puts $summary [format "%-10s %6d %8d %7d %7d %6s %6.2f %6.2f %7.1f %6s %8s" $class $link_count($class,links) \
      $count $link_count($class,buffers) $link_count($class,widened) [lindex $means 0] \
      [expr {$count ? [lindex $skews 0] : 0.0}] [expr {$count ? [lindex $skews end] : 0.0}] \
      [expr {$count ? [lindex $distances [expr {$count / 2}]] : 0.0}] [lindex $means 1] [lindex $means 2]]
  }
  puts $summary "hold buffers on shift links $total, links out of chain order $order_faults"
  puts $summary ""
  puts $summary "Links between flops by skew"
  puts $summary [format "%-16s %10s %8s %8s" "skew (ps)" unbuffered buffered buffers]
  for {set bin 0} {$bin < [llength $bins] - 1} {incr bin} {
    set label [string map {-1e9 below 1e9 above} "[lindex $bins $bin] to [lindex $bins [expr {$bin + 1}]]"]
    set counts [lmap field {clean buffered buffers} {expr {[info exists binned($bin,$field)] ? $binned($bin,$field) : 0}}]
    puts $summary [format "%-16s %10d %8d %8d" $label {*}$counts]
  }
  close $summary

  set channel [open $output/classes.txt]
  while {[gets $channel line] >= 0} {
    puts $line
  }
  close $channel
  puts "hold: wrote $output/classes.txt, endpoints.func.txt, endpoints.shift.txt, worst20.txt and shift_links.txt"
  exit
}

# Load both corners for the estimate, as the route stage does
# The port delays then count from the register that the route stage picked.
set session $::env(HOLD_SESSION)
set mode $::env(HOLD_MODE)
set ::env(FLOW_CORNERS) [expr {$session eq "estimate" ? "slow fast" : "fast"}]

# Read the flop library without its clock gate conditions
# The kit's clock gate passes no edge in OpenSTA once SE is tied to 1, as in
# shift mode, so both sessions read a copy without the conditions on its clock
# arcs, as flow/time.tcl does. Every other library is read as the flow reads it.
set library_folder $output/lib
file mkdir $library_folder
rename read_liberty read_liberty_as_given
proc read_liberty {args} {
  set file [lindex $args end]
  if {[string match *_SEQ_LVT_* $file]} {
    set copy $::library_folder/[file tail $file]
    if {![file exists $copy]} {
      set source [open $file]
      set text [read $source]
      close $source
      if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
        error "hold: found no clock gate condition in [file tail $file]"
      }
      set target [open $copy.[pid] w]
      puts -nonewline $target $text
      close $target
      file rename -force $copy.[pid] $copy
    }
    lset args end $copy
  }
  read_liberty_as_given {*}$args
}
source $flow/setup.tcl
rename read_liberty {}
rename read_liberty_as_given read_liberty

# Load the wires
# The route stage keeps its global routes in the database as guides, and
# estimate_parasitics -global_routing takes them from there, so the estimate is
# the route stage's own. HOLD_GLOBAL_ROUTE=rerun routes the design again as the
# route stage does, which gives somewhat different routes.
if {$session eq "estimate"} {
  flow_banner "hold: reading $estimate_db with its global routes, mode $mode"
  read_db $estimate_db
  flow_wires
  flow_route_adjustments
  if {$global_routes eq "rerun"} {
    pin_access
    global_route -congestion_iterations 100 -allow_congestion -verbose
  }
  estimate_parasitics -global_routing
} else {
  flow_banner "hold: reading $final_db and $spef, mode $mode"
  read_db $final_db
  read_spef $spef
}

# Read the mode's constraints as sign-off reads them
# Neither the flow's port hold margin nor the route stage's extra uncertainty
# at the memories and input registers is applied.
set clock_tree_built 1
read_sdc constraints/fde_$mode.sdc

# Note the register that each clock's port delays count from
set references [open $output/$session.$mode.references.txt w]
foreach clock {clk cfg_clk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  dict set reference $clock $pin
  puts -nonewline $references [format "%s %s (%.2f ps) " $clock [get_full_name $pin] [get_property $pin arrival_min_rise]]
}
close $references

# Sort the cells and write the netlist for the comparison
source $flow/size_units.tcl
set block [ord::get_db_block]
sort_kinds $block
set cells [open $output/$session.cells.txt w]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set instance($name) $inst
  set master($name) [[$inst getMaster] getName]
  if {$kind_of($inst) in {tap fill}} continue
  puts $cells [list $name $master($name) {*}[$inst getLocation] [$inst getOrient]]
}
close $cells
set nets [open $output/$session.nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
  puts $nets [list [string map {\\ {}} [$net getName]] {*}[lsort $pins]]
}
close $nets

# Find the pins that input ports reach through logic
# Clocks and scan enable are left out, and the scan inputs mark the chain heads.
proc mark_port_cone {bterms array} {
  upvar #0 $array reached
  set frontier [lmap bterm $bterms {$bterm getNet}]
  set passed {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [sink_iterms $net] {
        set inst [$iterm getInst]
        if {$::kind_of($inst) in {flop clock_gate macro}} {
          set reached([string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]) 1
          continue
        }
        if {[dict exists $passed $inst]} continue
        dict set passed $inst 1
        lappend next {*}[output_nets $inst]
      }
    }
    set frontier $next
  }
}
set data_inputs {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk cfg_clk scan_en}} continue
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs $bterm
  } else {
    lappend data_inputs $bterm
  }
}
mark_port_cone $data_inputs from_port
mark_port_cone $scan_inputs chain_head
foreach pin [array names from_port] {
  set input_register([regsub {/[^/]+$} $pin {}]) 1
}

# Find the registers that drive output ports through logic
set frontier {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set passed {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $passed $driver]} continue
    dict set passed $driver 1
    switch -- $kind_of($driver) {
      flop { set output_register([string map {\\ {}} [$driver getName]]) 1 }
      clock_gate - macro - tie {}
      default {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
    }
  }
  set frontier $next
}
puts "hold: [array size from_port] pins reached from input ports, [array size output_register] registers drive output ports"

# Read the fields of a hold path
# The launch clock of a path from an input port is the reference register of
# its port delay. Check is the required time less the capture clock arrival,
# so it holds the hold time, the uncertainty and the CRPR credit. The paths are
# freed by the next find_timing_paths, so everything is taken at once.
proc path_fields {path} {
  set route [$path path]
  set pins [$route pins]
  set start_pin [[$route start_path] pin]
  set index [lsearch -exact $pins $start_pin]
  if {[get_property $start_pin is_port]} {
    set launch_pin [dict get $::reference [get_name [get_property $path startpoint_clock]]]
  } else {
    set launch_pin [lindex $pins [expr {$index + 1}]]
  }
  return [list [get_property $path slack] $launch_pin [get_full_name [get_property $path endpoint_clock_pin]] \
    [expr {[$path target_clk_delay] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] \
    [expr {[$path data_required_time] * 1e12}] [expr {[[$route start_path] arrival] * 1e12}] \
    [get_full_name $start_pin] [lmap pin [lrange $pins 0 $index] {get_full_name $pin}]]
}

# Write the paths with their launch clock arrivals
# Pin arrivals are read last, because reading one also frees the paths.
proc write_paths {file paths} {
  set table [open $file w]
  foreach path $paths {
    lassign $path name class group slack launch_pin capture_pin capture arrival required start_arrival start_name data_pins
    set launch [get_property $launch_pin arrival_min_rise]
    set ::record($name) [list $launch $capture $arrival $start_arrival $slack]
    puts $table [join [list $name $class $group [format %.3f $slack] [get_full_name $launch_pin] [format %.3f $launch] \
      $capture_pin [format %.3f $capture] [format %.3f [expr {$arrival - $launch}]] \
      [format %.3f [expr {$required - $capture}]] $start_name $data_pins] \t]
  }
  close $table
}

# Class and record the worst hold path of every endpoint at the fast corner
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1]
flow_banner "hold: recording [llength $paths] endpoints"
set endpoints {}
foreach path $paths {
  set name [get_full_name [get_property $path endpoint]]
  if {![regexp {^(.+)/([^/]+)$} $name -> inst pin]} {
    lassign {port "output port"} class group
  } elseif {$kind_of($instance($inst)) eq "macro"} {
    lassign [list memory [regsub {\..*} $inst {}]] class group
  } elseif {$pin eq "SI" && [string match SDFH* $master($inst)]} {
    lassign [list scan [expr {[info exists chain_head($name)] ? "chain head" : "shift"}]] class group
  } elseif {[info exists from_port($name)]} {
    lassign {port "input cone"} class group
  } elseif {[info exists output_register($inst)]} {
    lassign {port "output register"} class group
  } else {
    lassign [list other [expr {$kind_of($instance($inst)) eq "clock_gate" ? "clock gate" : "register"}]] class group
  }
  lappend endpoints [list $name $class $group {*}[path_fields $path]]
}

# Time the extracted worst path too where the estimate's starts elsewhere
set same_paths {}
if {$session eq "estimate"} {
  set extracted [open $output/extracted.$mode.endpoints.txt]
  while {[gets $extracted line] >= 0} {
    set fields [split $line \t]
    dict set extracted_start [lindex $fields 0] [lindex $fields 10]
  }
  close $extracted
  foreach endpoint $endpoints {
    lassign $endpoint name class group
    if {![dict exists $extracted_start $name]} continue
    set start [dict get $extracted_start $name]
    if {$start eq [lindex $endpoint 10]} continue
    set from [expr {[string first / $start] < 0 ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set to [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set path [lindex [find_timing_paths -path_delay min -scenes fast {*}$from -to $to] 0]
    if {$path ne ""} {
      lappend same_paths [list $name $class $group {*}[path_fields $path]]
    }
  }
  puts "hold: timed [llength $same_paths] extracted worst paths that start elsewhere here"
}

write_paths $output/$session.$mode.endpoints.txt $endpoints
if {$session eq "estimate"} {
  write_paths $output/$session.$mode.same_path.txt $same_paths
}
puts "hold: wrote $output/$session.$mode.endpoints.txt"
if {$session ne "extracted" || $mode ne "shift"} {
  exit
}

# Walk a flop's clock back to the root
# Returns the driver pins from the leaf up, and the clock gates among them.
proc clock_drivers {inst} {
  set drivers {}
  set gates {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set driver_name [string map {\\ {}} [$driver getName]]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $driver_name/[[$iterm getMTerm] getName] }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates $driver_name
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [list $drivers $gates]
}

# Read the chain order
set chains [open $chain_file]
set previous ""
while {[gets $chains line] >= 0} {
  if {[string match #* $line]} continue
  if {[lindex $line 0] eq "chain"} {
    set previous port:[lindex $line 2]
    continue
  }
  set predecessor($line) $previous
  set previous $line
}
close $chains

# Follow each scan input back through buffers to its flop or port
flow_banner "hold: following [array size predecessor] shift links"
set dbu [$block getDbUnitsPerMicron]
set links [open $output/shift_links.txt w]
puts $links [join {capture launch in_order same_leaf same_gates input_register hold_buffers hold_names skew early_skew \
  distance_um slack buffer_delay} \t]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set capture [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm SI] getNet]
  set holds {}
  set launch ""
  while {$launch eq ""} {
    if {[llength [$net getBTerms]]} {
      set launch port:[[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    set driver_master [[$driver getMaster] getName]
    if {[string match SDFH* $driver_master]} {
      set launch [string map {\\ {}} [$driver getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $driver_master]} {
      if {$kind_of($driver) eq "hold"} {
        lappend holds [string map {\\ {}} [$driver getName]]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      error "hold: the scan input of $capture is driven by [$driver getName] ($driver_master)"
    }
  }
  set in_order [expr {[info exists predecessor($capture)] && $predecessor($capture) eq $launch}]
  set widened [expr {[info exists input_register($capture)] || [info exists chain_head($capture/SI)]}]
  lassign $record($capture/SI) launch_arrival capture_arrival arrival start_arrival slack
  set buffer_delay [expr {$arrival - $start_arrival}]
  if {[string match port:* $launch]} {
    puts $links [join [list $capture $launch $in_order 0 0 $widened [llength $holds] [join $holds ,] \
      [format %.2f [expr {$capture_arrival - $launch_arrival}]] 0 0 [format %.2f $slack] [format %.2f $buffer_delay]] \t]
    continue
  }

  # Place the two flops in the clock tree
  # CRPR takes back the spread of early and late arrival at the last pin that
  # the two clock paths share.
  set launch_inst $instance($launch)
  lassign [clock_drivers $launch_inst] launch_drivers launch_gates
  lassign [clock_drivers $inst] capture_drivers capture_gates
  set credit 0.0
  foreach driver $capture_drivers {
    if {$driver in $launch_drivers} {
      set pin [get_pins $driver]
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      break
    }
  }
  set skew [expr {$capture_arrival - $launch_arrival - $credit}]
  set early_skew [expr {[get_property [get_pins $capture/CLK] arrival_min_rise] - $launch_arrival}]
  set same_leaf [expr {[lindex $launch_drivers 0] eq [lindex $capture_drivers 0]}]
  set same_gates [expr {$launch_gates eq $capture_gates}]
  set launch_box [$launch_inst getBBox]
  set capture_box [$inst getBBox]
  set distance [expr {(abs(([$launch_box xMin] + [$launch_box xMax]) - ([$capture_box xMin] + [$capture_box xMax])) \
    + abs(([$launch_box yMin] + [$launch_box yMax]) - ([$capture_box yMin] + [$capture_box yMax]))) / 2.0 / $dbu}]
  puts $links [join [list $capture $launch $in_order $same_leaf $same_gates $widened [llength $holds] [join $holds ,] \
    [format %.2f $skew] [format %.2f $early_skew] [format %.2f $distance] [format %.2f $slack] \
    [format %.2f $buffer_delay]] \t]
}
close $links
puts "hold: wrote $output/shift_links.txt"
exit
