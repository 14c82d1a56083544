# Clock tree of fde
source [file dirname [info script]]/setup.tcl

flow_banner "cts: reading $build/4_place.odb and $::env(FLOW_SDC)"
read_db $build/4_place.odb
set clock_tree_built 0
flow_read_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set wire parasitics, layers and the cells repair may use
flow_wires

# Take the memory clock pins off the clock net
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so they are hung on the register tree afterwards.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend memory_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: clock pins of [dict size $memory_pins] memories taken off for the tree"

# Build the trees of clk and cfg_clk
flow_banner "cts: clock_tree_synthesis"
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# Balance the register clock pins
# The tree builder leaves clock gates and leaves at different depths, 20 ps a
# level at the slow corner, and its own delay buffers overshoot, so sinks
# spread over 84 ps in R7. The highest node whose registers are all early is
# padded, as far as its latest register allows, and the highest whose
# registers are all late skips a buffer or moves to an earlier net, until
# every register is within a window of the target. Input port registers aim
# early and output port registers late, which their hold budgets favour.
source [file dirname [info script]]/clock_balance.tcl
set_propagated_clock [all_clocks]
set input_registers {}
set output_registers {}

# Leave the scan ports out of the port registers
# The chains are restitched after balancing and then begin and end on flops
# near the mean, so the placed chain ends are no port registers. In R20 the
# port step padded stage_data[85], the placed end of chain 21, as an early
# output register, and it came out 33.0 ps late at SS once the chain had moved.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
foreach path [find_timing_paths -from $data_inputs -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1] {
  dict set input_registers [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path endpoint]]]] 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  dict set output_registers [string map {\\ {}} [get_full_name [get_cells -of_objects [get_property $path startpoint]]]] 1
}
set balance_window 12.0
set port_offset 10.0

# Aim input port registers early and output port registers late
# A register on both kinds of path, such as a reset synchronizer's second
# stage, aims at the mean. R20 aimed those early and then padded them late.
proc port_aim {name} {
  set aim 0.0
  if {[dict exists $::input_registers $name]} { set aim [expr {$aim - $::port_offset}] }
  if {[dict exists $::output_registers $name]} { set aim [expr {$aim + $::port_offset}] }
  return $aim
}
set pad_step 20.0
set pads 0
set moves 0
estimate_parasitics -placement
set arrivals [register_arrivals clk]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set nodes [clock_nodes clk]

  # Measure each register against the target
  set errors [dict create]
  foreach node $nodes {
    foreach iterm [lindex $node 3] {
      if {[dict exists $errors $iterm]} continue
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      dict set errors $iterm [expr {[pin_arrival $iterm] - $target - [port_aim $name]}]
    }
  }

  # Find the highest nodes whose registers are all early or all late
  set early {}
  set late {}
  set taken [dict create]
  foreach node $nodes {
    lassign $node key above gated registers
    if {![llength $registers]} continue
    set skip 0
    foreach upper $above {
      if {[dict exists $taken $upper]} { set skip 1; break }
    }
    if {$skip} continue
    set values [lmap iterm $registers {dict get $errors $iterm}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $balance_window && $low > $balance_window / 2} {
      lappend late $key $mean $gated
      dict set taken $key 1
    } elseif {$mean < -$balance_window && $high < -$balance_window / 2} {
      set count_pads [expr {min(round(-$mean / $pad_step), int(($balance_window - $high) / $pad_step))}]
      if {$count_pads > 0} {
        lappend early $key $count_pads
        dict set taken $key 1
      }
    }
  }

  # Pad early nodes, then move late ones up
  # A buffer inserted after a connection edit, before the next estimate,
  # leaves the parasitics inconsistent (EST-0104), so every buffer goes in
  # before any connection changes. A late node skips a buffer that serves it
  # alone, or moves to an earlier net of the free tree nearby, or else gets a
  # buffer of its own, placed at an earlier net up to 60 um away, so that the
  # long wire hangs on the new buffer and not on that net.
  set nets [free_nets clk]
  set free [dict create]
  foreach entry $nets { dict set free [lindex $entry 0] 1 }
  foreach {key count_pads} $early {
    for {set index 0} {$index < $count_pads} {incr index} {
      pad_pins [list $key] BUFx4_ASAP7_75t_L clkbuf_balance_$pads
      incr pads
    }
  }
  set actions {}
  foreach {key mean gated} $late {
    set net [$key getNet]
    if {[can_bypass $key]} {
      lappend actions $key [[net_driver $net] findITerm A] $net
      continue
    }
    if {![dict exists $free $net]} continue
    set target_net [near_net $key $mean $nets]
    if {$target_net ne "NULL"} {
      lappend actions $key $target_net $net
      continue
    }
    lassign [feed_net $key $mean $nets] target_net location
    if {$target_net ne "NULL"} {
      pad_pins [list $key] BUFx12_ASAP7_75t_L clkbuf_feed_$pads $location
      incr pads
      lappend actions [[net_driver [$key getNet]] findITerm A] $target_net $net
    }
  }
  set emptied {}
  set moved 0
  foreach {pin target_net old} $actions {
    if {[string match *dbITerm* $target_net]} { set target_net [$target_net getNet] }
    move_pin $pin $target_net
    lappend emptied $old
    incr moved
  }
  incr moves $moved
  remove_idle_buffers $emptied
  puts [format "cts: balance round %d, target %.1f ps, %d nodes padded, %d of %d late nodes moved" \
    $round $target [expr {[llength $early] / 2}] $moved [expr {[llength $late] / 3}]]
  if {[llength $early] == 0 && $moved == 0} break
}

# Take the target again from the balanced tree
# Moving late nodes up takes the mean below the first target (318.6 ps in R20
# against 302.1 ps after balancing), and pads aimed at the first target came
# out late.
estimate_parasitics -placement
set arrivals [register_arrivals clk]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "cts: balanced target %.1f ps" $target]

# Pad early registers that hang on a branch
# The tree builder leaves a few registers on nets that also drive buffers or
# clock gates, above the leaves, where no node holds them alone. In R20 a Booth
# select register on a level-4 net of eight leaf buffers arrived 30.6 ps ahead
# of the mean at SS, with 108 ps of setup slack from it.
set branch_pads {}
foreach node [clock_nodes clk] {
  set inst [[lindex $node 0] getInst]
  set net [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
  if {$net eq "NULL"} continue
  set registers {}
  set branches 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
    if {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
      incr branches
    } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
      lappend registers $load
    }
  }
  if {!$branches} continue
  set early {}
  set errors {}
  foreach iterm $registers {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set error [expr {[pin_arrival $iterm] - $target - [port_aim $name]}]
    if {$error < -$balance_window} {
      lappend early $iterm
      lappend errors $error
    }
  }
  if {![llength $early]} continue
  set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
  set high [tcl::mathfunc::max {*}$errors]
  lappend branch_pads $early [expr {max(1, min(round(-$mean / $pad_step), int(($balance_window - $high) / $pad_step)))}]
}
set padded 0
foreach {iterms count_pads} $branch_pads {
  for {set index 0} {$index < $count_pads} {incr index} {
    pad_pins $iterms BUFx4_ASAP7_75t_L clkbuf_balance_$pads
    incr pads
  }
  incr padded [llength $iterms]
}
puts "cts: $padded early registers on branch nets padded"

# Move port registers into their windows one by one
# A port register that shares its leaf with others is left where the leaf
# goes. An output register still early gets pad buffers of its own, and an
# input register still late moves to an earlier net of its own clock gate's
# subtree, or of the free tree, nearby.
estimate_parasitics -placement
set port_pads 0
set port_moves {}
foreach node [clock_nodes clk] {
  if {[llength [lindex $node 1]]} continue
  foreach iterm [lindex $node 3] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set error [expr {[pin_arrival $iterm] - $target - [port_aim $name]}]
    if {[dict exists $input_registers $name] && $error > $balance_window} {
      lappend port_moves $iterm $error
    } elseif {[dict exists $output_registers $name] && $error < -$balance_window} {
      set count_pads [expr {max(1, round(-$error / $pad_step))}]
      for {set index 0} {$index < $count_pads} {incr index} {
        pad_pins [list $iterm] BUFx4_ASAP7_75t_L clkbuf_balance_$pads
        incr pads
        incr port_pads
      }
    }
  }
}
set moved 0
set emptied {}
foreach {iterm error} $port_moves {
  set gate [gate_net $iterm]
  set nets [expr {$gate eq "NULL" ? [free_nets clk] : [tree_nets $gate]}]
  set target_net [near_net $iterm $error $nets]
  if {$target_net ne "NULL"} {
    lappend emptied [$iterm getNet]
    move_pin $iterm $target_net
    incr moved
  }
}
remove_idle_buffers $emptied
puts "cts: $port_pads pad buffers on early output registers, $moved of [expr {[llength $port_moves] / 2}] late input registers moved"

estimate_parasitics -placement
set arrivals [lsort -real [register_arrivals clk]]
puts [format "cts: %d nodes moved up and %d pad buffers added, registers now %.1f to %.1f ps late" \
  $moves $pads [lindex $arrivals 0] [lindex $arrivals end]]

# Find the taps of the free clk tree
# A free net reaches the clk port through buffers only. Nets behind a clock gate
# stop with its enable and never take a memory. A tap is a buffer input on such
# a net, other than the port's own net.
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [clock_source $net] ne "clk"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
      lappend taps [list $net $arrival {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
puts "cts: [llength $taps] taps on the free clk tree"

# Aim each memory 15 ps ahead of the mean register latency
# A memory's 50 ps hold time wants its clock early, and its setup slack of
# 270 ps and more allows it, but the memory pins count in the 60 ps skew
# budget with registers that spread 25 ps either side of the mean. Arrivals are compared
# late at the slow corner, so the mean is derated too. A memory's head and
# driver buffers and its clock pin take about 85 ps, and the nearest tap that
# leaves at most two delay buffers to add is taken.
set core_latency [mean_clock_arrival clk slow]
set memory_target [expr {1.05 * ($core_latency - 15.0)}]
set buffer_delay 25.0
set latest [expr {$memory_target - 85.0}]
set earliest [expr {$latest - 2 * $buffer_delay}]
puts [format "cts: mean register latency at the slow corner %.1f ps, memory target %.1f ps late" \
  $core_latency $memory_target]

# Feed each memory from its tap
set memory_feeds {}
dict for {inst iterms} $memory_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {$arrival > $latest || $arrival < $earliest} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no tap between $earliest and $latest ps for [$inst getName]" }
  foreach iterm $iterms {
    $iterm connect [lindex $best 0]
  }
  lappend memory_feeds $inst $best $x $y
  puts [format "cts: %s fed from %s, %.1f um away, tap at %.1f ps" [$inst getName] \
    [[lindex $best 0] getName] [expr {double($best_distance) / $dbu}] [lindex $best 1]]
}

# Put a head buffer on the tap and a driver beside the clock pins
# The tree then sees one more buffer input only.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return "NULL"
}
estimate_parasitics -placement
foreach {inst tap x y} $memory_feeds {
  lassign $tap net arrival tap_x tap_y
  set iterms [dict get $memory_pins $inst]
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set name clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {double($x) / $dbu + $side * 2.0}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_driver -net_name ${name}_net
  set driver_input [get_pins "[[clock_driver [lindex $iterms 0]] getName]/A"]
  insert_buffer -net [get_nets [$net getName]] -load_pins $driver_input -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name ${name}_head -net_name ${name}_head_net
}

# Pad each memory up to its target
# Delay buffers go in ahead of the driver, one a round, until every memory is
# within half a buffer of the target.
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set padded 0
  dict for {inst iterms} $memory_pins {
    set pin [get_pins "[$inst getName]/[[[lindex $iterms 0] getMTerm] getName]"]
    if {[get_property $pin arrival_max_rise] >= $memory_target - $buffer_delay / 2} continue
    set driver [clock_driver [lindex $iterms 0]]
    set driver_input [get_pins "[$driver getName]/A"]
    lassign [$driver getLocation] driver_x driver_y
    set name clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    insert_buffer -load_pins $driver_input -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name ${name}_delay -net_name ${name}_delay_net
    incr padded
  }
  if {$padded == 0} break
  estimate_parasitics -placement
}
dict for {inst iterms} $memory_pins {
  set pin [get_pins "[$inst getName]/[[[lindex $iterms 0] getMTerm] getName]"]
  puts [format "cts: %s clocked at %.1f ps late, target %.1f ps" [$inst getName] \
    [get_property $pin arrival_max_rise] $memory_target]
}

# Delay cfg_clk to the latency of clk
# The clocks are timed together, so the configuration tree is lengthened at its
# root until its mean latency at the slow corner meets a target, and then the
# delay buffers are resized one at a time while that brings the mean closer.
# The target lies 17 ps under the core tree's latency, because extraction
# takes that much more off the core tree's placement estimate than off the
# short configuration tree's: from this stage to sign-off at SS, 16.3 ps in
# R11 and 17.7 ps in R12 (27 and 31 ps on release 1.1's larger die). Each
# buffer goes in alone and the mean of every cfg_clk register decides. R11
# followed one register and added buffers in batches sized by the second
# buffer's delay, stopped 16.9 ps short of its target, and its trees came out
# 27.8 ps apart at SS.
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
  [expr {double([$core yMax]) / $dbu - 2.0}]]
set core_latency [mean_clock_arrival clk slow]
set config_latency [mean_clock_arrival cfg_clk slow]
set config_offset 17.0
set config_target [expr {$core_latency - $config_offset}]
puts [format "cts: mean latency at the slow corner clk %.1f ps, cfg_clk %.1f ps, target %.1f ps" \
  $core_latency $config_latency $config_target]
set step $buffer_delay
set delay_buffers 0
while {$config_target - $config_latency > $step / 2 && $delay_buffers < 24} {
  insert_buffer -net [get_nets cfg_clk] -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
    -buffer_name clkbuf_cfg_delay -net_name clknet_cfg_delay
  incr delay_buffers
  estimate_parasitics -placement
  set previous $config_latency
  set config_latency [mean_clock_arrival cfg_clk slow]
  # The first buffer also relieves the port's driver, so the second one's
  # delay is the step.
  if {$delay_buffers >= 2} {
    set step [expr {max(5.0, $config_latency - $previous)}]
  }
  puts [format "cts: cfg_clk delay buffer %d, mean latency %.1f ps" $delay_buffers $config_latency]
}

# Resize the delay buffers towards the target
# Sizes from BUFx2 to BUFx5 move the chain's delay by a few ps each.
set delay_insts {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_cfg_delay* [$inst getName]]} { lappend delay_insts $inst }
}
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set resized 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $delay_insts {
    set best_master [[$inst getMaster] getName]
    set best_error [expr {abs([mean_clock_arrival cfg_clk slow] - $config_target)}]
    foreach size $sizes {
      if {$size eq [[$inst getMaster] getName]} continue
      set kept [[$inst getMaster] getName]
      replace_cell [$inst getName] $size
      set error [expr {abs([mean_clock_arrival cfg_clk slow] - $config_target)}]
      if {$error < $best_error - 0.1} {
        set best_master $size
        set best_error $error
      }
      replace_cell [$inst getName] $kept
    }
    if {$best_master ne [[$inst getMaster] getName]} {
      replace_cell [$inst getName] $best_master
      incr resized
    }
  }
}
estimate_parasitics -placement
set config_latency [mean_clock_arrival cfg_clk slow]
puts [format "cts: %d delay buffers on cfg_clk, %d resized, mean latency %.1f ps against %.1f ps, target %.1f ps" \
  $delay_buffers $resized $config_latency $core_latency $config_target]

# Restitch the scan chains by clock leaf
source [file dirname [info script]]/scan.tcl
scan_restitch_by_clock $build/scan_chains.txt $build/scan_chains_cts.txt

# Read the constraints again with the tree in place
# Port delays now count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the wires are estimated
# first.
set clock_tree_built 1
estimate_parasitics -placement
flow_read_sdc

# Report the tree before repair
foreach scene {slow fast} {
  report_clock_latency -clocks {clk cfg_clk} -scenes $scene
}

# Repair setup and hold at both corners
flow_banner "cts: repair_timing"
flow_repair_setup -repair_tns 100 -verbose
flow_repair_hold 5
detailed_placement
check_placement -verbose
global_connect

write_db $build/5_cts.odb
flow_banner "cts: wrote $build/5_cts.odb"

estimate_parasitics -placement
set stage 5_cts
source [file dirname [info script]]/report.tcl
