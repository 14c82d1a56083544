# Faulty copies of the placed design

set fault $::env(FAULT)
puts "faults: making $fault from $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} { return $inst }
  }
  error "faults: no macro in $name"
}

switch $fault {
  macro_flipped {
    # Mirror u_llr0 so that its pins face east, away from the demapper column
    set inst [find_macro u_llr0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  pin_moved {
    # Move smp_tvalid from the west edge to the east edge
    set bterm [$block findBTerm smp_tvalid]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set x0 [expr {[$die xMax] - [$box getDX]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBPin_destroy $old
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 [$die xMax] $y1
    $pin setPlacementStatus PLACED
  }
  chain_broken {
    # Cut the first flop of chain 5 off scan_in[5], past any port buffer
    set net [[$block findBTerm {scan_in[5]}] getNet]
    set cut 0
    for {set step 0} {$step < 8 && !$cut} {incr step} {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          $iterm disconnect
          set cut 1
        } elseif {$pin eq "A"} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {!$cut} { error "faults: found no SI behind scan_in\[5\]" }
  }
  cells_added {
    # Add buffers worth 6% of the core, which lifts utilization out of its band
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set core [$block getCoreArea]
    set target [expr {0.06 * [$core dx] * [$core dy]}]
    set added 0
    for {set area 0} {$area < $target} {set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]} {
      odb::dbInst_create $block $master "fault_buffer_$added"
      incr added
    }
    puts "faults: added $added unconnected BUFx4 cells"
  }
  default {
    error "faults: unknown fault $fault"
  }
}

write_db $::env(FAULT_DB)
puts "faults: wrote $::env(FAULT_DB)"
