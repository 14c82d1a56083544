# Faulty clock trees

set fault $::env(FAULT)
puts "faults: making $fault from $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Walk a clock tree from its port
# Buffers, delay cells and clock gates pass the clock on. A register clock pin
# ends the walk, and so do the dummy load inverters of the tree builder.
proc clock_tree {port} {
  set tree [dict create buffers {} registers {}]
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|ICG)} $master]} {
        if {![string match ICG* $master]} { dict lappend tree buffers $inst }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        dict lappend tree registers $iterm
      }
    }
  }
  return $tree
}

# Put a chain of cells in front of an input pin
# Every signal input of a cell joins the net before it, and the cells sit on
# the pin's instance so that the estimated wires stay short.
proc insert_chain {iterm master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  set sink [$iterm getInst]
  lassign [$sink getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "fault_[llength [$block getInsts]]"
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} { $input connect $net }
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal]} { $output connect $net }
    }
  }
  $iterm connect $net
  puts "faults: $count $master_name in front of [$sink getName]/[[$iterm getMTerm] getName]"
}

# Rank a tree's leaf buffers by the registers that they drive
proc leaves {port} {
  set tree [clock_tree $port]
  set registers [dict create]
  foreach iterm [dict get $tree registers] { dict set registers $iterm 1 }
  set ranked {}
  foreach buffer [dict get $tree buffers] {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set count 0
    foreach iterm [$net getITerms] {
      if {[dict exists $registers $iterm]} { incr count }
    }
    if {$count > 0} { lappend ranked [list $count $buffer] }
  }
  if {![llength $ranked]} { error "faults: found no leaf buffer on $port" }
  return [lsort -integer -decreasing -index 0 $ranked]
}

# Swap leaf buffers for the weakest buffer of the kit
proc weaken {port count} {
  set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  foreach leaf [lrange [leaves $port] 0 [expr {$count - 1}]] {
    lassign $leaf registers inst
    puts "faults: [$inst getName] drives $registers registers, [[$inst getMaster] getName] becomes [$weak getName]"
    $inst swapMaster $weak
  }
}

# Find a register that takes data straight from an input port
# Only buffers and delay cells may lie between the port and the D pin, so the
# report counts the register as an input port register whatever the constraints.
proc input_register {port} {
  set registers [dict create]
  foreach iterm [dict get [clock_tree $port] registers] { dict set registers [$iterm getInst] $iterm }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $registers $inst]} {
          puts "faults: [$inst getName] takes [$bterm getName]"
          return [dict get $registers $inst]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
          if {$next ne "NULL"} { lappend nets $next }
        }
      }
    }
  }
  error "faults: found no register on $port behind an input port"
}

# Find a register on no port path
# The timer finds the port paths as the report does, with scan_en held at 0.
proc inner_register {port} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source [file dirname [info script]]/../cells.tcl
  foreach lib [cell_liberty_files $platform SS] { read_liberty $lib }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_sdc constraints/fde_func.sdc
  set port_cells [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  foreach iterm [dict get [clock_tree $port] registers] {
    set name [get_full_name [get_cells [[$iterm getInst] getName]]]
    if {![dict exists $port_cells $name]} {
      puts "faults: $name is on no port path"
      return $iterm
    }
  }
  error "faults: every register on $port is on a port path"
}

switch $fault {
  weak_leaves {
    # Weaken the eight largest clk leaves, which lifts the clock pin slew
    weaken clk 8
  }
  weak_cfg_leaves {
    # Weaken every cfg_clk leaf
    weaken cfg_clk [llength [leaves cfg_clk]]
  }
  gate_at_register {
    # Clock one clk register through an AND gate
    insert_chain [lindex [dict get [clock_tree clk] registers] 0] AND2x2_ASAP7_75t_L 1
  }
  gate_at_cfg_leaf {
    # Drive the largest cfg_clk leaf through an AND gate, cutting its registers off the tree
    set leaf [lindex [leaves cfg_clk] 0 1]
    insert_chain [$leaf findITerm A] AND2x2_ASAP7_75t_L 1
  }
  floating_register {
    # Move one clk register onto a clock net of its own, driven by nothing
    set iterm [lindex [dict get [clock_tree clk] registers] 0]
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block floating_clock]
    puts "faults: [[$iterm getInst] getName] clocked by the undriven net floating_clock"
  }
  late_register {
    # Delay an inner clk register by five delay cells
    insert_chain [inner_register clk] HB1xp67_ASAP7_75t_L 5
  }
  late_cfg_register {
    # Delay an inner cfg_clk register by five delay cells
    insert_chain [inner_register cfg_clk] HB1xp67_ASAP7_75t_L 5
  }
  late_port_register {
    # Delay a clk input port register by four delay cells
    # Four cells add about 75 ps at SS (R20's clock stage), which takes a port
    # register past the limit even from 30 ps early. The tree's skew fails too.
    insert_chain [input_register clk] HB1xp67_ASAP7_75t_L 4
  }
  late_cfg_port_register {
    # Delay a cfg_clk input port register by four delay cells
    insert_chain [input_register cfg_clk] HB1xp67_ASAP7_75t_L 4
  }
  late_cfg_root {
    # Delay the whole cfg_clk tree at its port by six delay cells
    # Six cells add about 115 ps at SS (R20's clock stage), which leaves the
    # means far apart even where cfg_clk was the earlier tree.
    set net [[$block findBTerm cfg_clk] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { insert_chain $iterm HB1xp67_ASAP7_75t_L 6 }
    }
  }
  default {
    error "faults: unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
puts "faults: wrote $::env(FAULT_DB)"
