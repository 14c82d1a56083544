# Scan insertion

# Follow a net back to the input port that drives it
# Only cells matching the pattern are passed, through their pin A, or CLK on a clock gate.
proc scan_source_port {net pattern} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp $pattern [[$driver getMaster] getName]]} { return "" }
    set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return ""
}

# Find the net on a port, or make one
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: the design has no port $name" }
  if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block "${name}_scan"] }
  return [$bterm getNet]
}

# Find the net on an output pin, or make one
proc scan_output_net {iterm} {
  if {[$iterm getNet] eq "NULL"} {
    set inst [$iterm getInst]
    $iterm connect [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
  }
  return [$iterm getNet]
}

# Order flops up the west half of their group and back down the east half
proc scan_serpentine {flops} {
  set east [lsort -real -index 2 $flops]
  set west [lrange $east 0 [expr {[llength $east] / 2 - 1}]]
  set east [lrange $east [expr {[llength $east] / 2}] end]
  return [concat [lsort -real -index 3 $west] [lsort -real -decreasing -index 3 $east]]
}

# Replace every plain flop with its scan twin
# SDFH keeps D, CLK, QN and the supplies with the same function, so the new cell
# takes the old one's connections and name. SE goes to scan_en, and SI is
# connected when the chains are stitched.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_} $master]} {
      lappend plain $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: replacing [llength $plain] flops"

  foreach inst $plain {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: no master $twin_name" }
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $enable
  }
  puts "scan: scan_en drives [llength $plain] SE pins"
}

# Stitch the chains by location and write the chain list
# Chains 0 to 22 hold the clk flops in equal groups of columns, west to east,
# and chain 23 holds the cfg_clk flops, so no chain needs a lockup latch.
proc scan_stitch_chains {chain_file {core_chains 23} {max_length 360}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Sort flops by clock
  set core {}
  set config {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_source_port [[$inst findITerm CLK] getNet] {^(BUF|HB|INV|ICG)}]
    lassign [$inst getLocation] x y
    set flop [list $inst [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    switch -- $clock {
      clk { lappend core $flop }
      cfg_clk { lappend config $flop }
      default { error "scan: the clock of [$inst getName] comes from no clock port" }
    }
    if {[scan_source_port [[$inst findITerm D] getNet] {^(BUF|HB|INV)}] in {rst_n cfg_rst_n}} {
      lappend first_stages $inst
    }
  }
  puts "scan: [llength $core] clk flops, [llength $config] cfg_clk flops, [llength $first_stages] synchronizer first stages"

  # Split the clk flops into columns of equal count
  set chains {}
  set core [lsort -real -index 2 $core]
  set total [llength $core]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [list clk [scan_serpentine [lrange $core $first $last]]]
  }
  lappend chains [list cfg_clk [scan_serpentine $config]]

  # Stitch each chain
  set chain_list [open $chain_file w]
  puts $chain_list "# chain scan_in scan_out clock flops inverted, then the flops from scan_in to scan_out"
  set index 0
  foreach entry $chains {
    lassign $entry clock flops
    set length [llength $flops]
    if {$length == 0 || $length > $max_length} { error "scan: chain $index has $length flops" }

    # End on a flop that drives no port and is no synchronizer's first stage
    # The chain's last QN net takes the scan_out port.
    set end [expr {$length - 1}]
    while {$end >= 0} {
      set inst [lindex $flops $end 0]
      set qn [[$inst findITerm QN] getNet]
      if {$inst ni $first_stages && ($qn eq "NULL" || [llength [$qn getBTerms]] == 0)} break
      incr end -1
    }
    if {$end < 0} { error "scan: chain $index has no flop that can drive scan_out" }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
    }

    # Move scan_out from its tie onto the last flop
    # Drivers left with no load on their output (the tie and its buffers) are removed.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
      set driver [lindex [$tied getITerms] 0]
      if {$driver ne "" && ![$driver isOutputSignal]} break
      odb::dbNet_destroy $tied
      set tied "NULL"
      if {$driver eq ""} break
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set tied [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }

    puts $chain_list "chain $index scan_in\[$index\] scan_out\[$index\] $clock $length [expr {$length % 2}]"
    foreach flop $flops { puts $chain_list [string map {\\ {}} [lindex $flop 1]] }
    puts "scan: chain $index on $clock, $length flops"
    incr index
  }
  close $chain_list
  puts "scan: wrote $chain_file"
}

# Find the load on a chain's last net that leads to its scan_out port
# Repair may have put buffers between the two. The port itself is returned as
# "port".
proc scan_out_load {block port_out last_net} {
  set net [[$block findBTerm $port_out] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq $last_net} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan: $port_out is driven through [$net getName], not by buffers from the chain"
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq $last_net} { return $input }
    set net [$input getNet]
  }
  error "scan: $port_out is more than 16 buffers from its chain"
}

# Restitch the chains by clock leaf once the tree is built
# Neighbours on one leaf net share their whole clock path, so a shift path
# between them sees no skew. Across leaves it sees the skew of two branches,
# which hold repair pays for with buffers on the scan input. Each clock keeps
# its chains and ports; the clk chains take whole leaves in equal columns of
# leaf centres, west to east as before, and run up the west half of their
# column and down the east half. A leaf's flops follow one another.
proc scan_restitch_by_clock {chain_in chain_out {max_length 360}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set by_name {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
  }

  # Read the chains that placement stitched
  set handle [open $chain_in]
  set chains {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+) (\d)} $line -> index port_in port_out clock length inverted]} {
      lappend chains [list $index $port_in $port_out $clock]
      set members($index) {}
    } elseif {$line ne "" && ![string match "#*" $line]} {
      if {![dict exists $by_name $line]} { error "scan: flop $line of chain $index is not in the database" }
      lappend members($index) [dict get $by_name $line]
    }
  }
  close $handle

  # Find the flops that may not end a chain
  set no_end {}
  foreach index [array names members] {
    foreach inst $members($index) {
      set qn [[$inst findITerm QN] getNet]
      if {[scan_source_port [[$inst findITerm D] getNet] {^(BUF|HB|INV)}] in {rst_n cfg_rst_n}
          || ($qn ne "NULL" && [llength [$qn getBTerms]])} {
        lappend no_end $inst
      }
    }
  }

  # Count the leaf changes of the placed order
  set before 0
  foreach index [array names members] {
    set previous ""
    foreach inst $members($index) {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} { incr before }
      set previous $leaf
    }
  }

  # Group each clock's flops by leaf, with the leaf's centre
  set clocks {}
  foreach entry $chains {
    lassign $entry index port_in port_out clock
    dict lappend clocks $clock $index
  }
  set new_order {}
  dict for {clock indices} $clocks {
    set leaves {}
    foreach index $indices {
      foreach inst $members($index) {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
      }
    }
    set groups {}
    set total 0
    dict for {leaf insts} $leaves {
      set sx 0.0
      set sy 0.0
      set flops {}
      foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend flops [list $inst [expr {double($y) / $units}]]
      }
      set n [llength $insts]
      set arrival [get_property [get_pins "[[lindex $insts 0] getName]/CLK"] arrival_max_rise]
      lappend groups [list $flops [expr {$sx / $n / $units}] [expr {$sy / $n / $units}] $n $arrival]
      incr total $n
    }

    # Find the clock's mean arrival over its flops
    set arrival_of {}
    set sum 0.0
    foreach group $groups {
      foreach flop [lindex $group 0] { dict set arrival_of [lindex $flop 0] [lindex $group 4] }
      set sum [expr {$sum + [lindex $group 4] * [lindex $group 3]}]
    }
    set mean_arrival [expr {$sum / $total}]

    # Cut the leaves into columns of about equal count, west to east
    set groups [lsort -real -index 1 $groups]
    set count [llength $indices]
    set column 0
    set filled 0
    foreach index [lsort -integer $indices] { set column_groups($index) {} }
    set sorted_indices [lsort -integer $indices]
    foreach group $groups {
      set index [lindex $sorted_indices $column]
      lappend column_groups($index) $group
      incr filled [lindex $group 3]
      if {$column < $count - 1 && $filled >= ($column + 1) * $total / double($count)} { incr column }
    }

    # Take the leaves from the latest clock to the earliest
    # Every link between leaves then launches no earlier than it captures,
    # which spares the shift paths hold buffers where the chain crosses clock
    # gates. Within a leaf the flops run south to north.
    foreach index $sorted_indices {
      set order {}
      foreach group [lsort -real -decreasing -index 4 $column_groups($index)] {
        foreach flop [lsort -real -index 1 [lindex $group 0]] { lappend order [lindex $flop 0] }
      }
      set length [llength $order]
      if {$length == 0 || $length > $max_length} { error "scan: chain $index has $length flops" }

      # Put the flops clocked nearest the mean at both ends
      # scan_in and scan_out are ports, so a chain's first and last flops are
      # port registers and must stay near the mean arrival, while the order
      # above starts at the latest leaf and ends at the earliest. The last flop
      # must drive no port and be no synchronizer's first stage.
      set end -1
      set best 1e9
      for {set position 0} {$position < $length} {incr position} {
        set inst [lindex $order $position]
        set offset [expr {abs([dict get $arrival_of $inst] - $mean_arrival)}]
        if {$offset < $best && $inst ni $no_end} {
          set best $offset
          set end $position
        }
      }
      if {$end < 0} { error "scan: chain $index has no flop that can drive scan_out" }
      set last [lindex $order $end]
      set order [lreplace $order $end $end]
      set head 0
      set best 1e9
      for {set position 0} {$position < [llength $order]} {incr position} {
        set offset [expr {abs([dict get $arrival_of [lindex $order $position]] - $mean_arrival)}]
        if {$offset < $best} {
          set best $offset
          set head $position
        }
      }
      set order [concat [list [lindex $order $head]] [lreplace $order $head $head] [list $last]]
      dict set new_order $index $order
    }
    array unset column_groups
  }

  # Find each chain's input net and the load that leads to its scan_out
  # Chains trade flops, so every scan input comes off before any goes back.
  set ends {}
  foreach entry $chains {
    lassign $entry index port_in port_out clock
    set old $members($index)
    set in_net [[[lindex $old 0] findITerm SI] getNet]
    set old_out [[[lindex $old end] findITerm QN] getNet]
    dict set ends $index [list $in_net $old_out [scan_out_load $block $port_out $old_out]]
  }
  foreach entry $chains {
    foreach inst $members([lindex $entry 0]) { [$inst findITerm SI] disconnect }
  }

  # Restitch each chain between its input net and its scan_out
  set out [open $chain_out w]
  puts $out "# chain scan_in scan_out clock flops inverted, then the flops from scan_in to scan_out"
  set after 0
  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry index port_in port_out clock
    lassign [dict get $ends $index] in_net old_out out_load
    set order [dict get $new_order $index]
    set previous $in_net
    set leaf ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
      set this_leaf [[$inst findITerm CLK] getNet]
      if {$leaf ne "" && $this_leaf ne $leaf} { incr after }
      set leaf $this_leaf
    }
    if {$previous ne $old_out} {
      if {$out_load eq "port"} {
        set bterm [$block findBTerm $port_out]
        $bterm disconnect
        $bterm connect $previous
      } else {
        $out_load disconnect
        $out_load connect $previous
      }
    }
    set length [llength $order]
    puts $out "chain $index $port_in $port_out $clock $length [expr {$length % 2}]"
    foreach inst $order { puts $out [string map {\\ {}} [$inst getName]] }
    puts "scan: chain $index on $clock, $length flops"
  }
  close $out
  puts "scan: chains restitched by clock leaf, leaf changes $before before and $after after, wrote $chain_out"
}
