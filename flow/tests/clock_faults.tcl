# Weak clock leaves

puts "faults: making weak_leaves from $::env(CLOCK_DB)"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Rank the clock buffers by the flops that they drive
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops > 0} { lappend leaves [list $flops $inst] }
}
if {[llength $leaves] == 0} { error "faults: found no clock buffer that drives flops" }

# Swap the eight largest leaves for the weakest buffer of the kit
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
foreach leaf [lrange [lsort -integer -decreasing -index 0 $leaves] 0 7] {
  lassign $leaf flops inst
  puts "faults: [$inst getName] drives $flops flops, [[$inst getMaster] getName] becomes [$weak getName]"
  $inst swapMaster $weak
}

write_db $::env(FAULT_DB)
puts "faults: wrote $::env(FAULT_DB)"
