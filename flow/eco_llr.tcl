# Symmetric LLR saturation on spare cells
set ::env(FLOW_CORNERS) slow
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_llr_common.tcl

set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set ::build $out

# Read release 1.1 and hold it to its fingerprint
flow_banner "eco_llr: reading $::env(ECO_START)"
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_check_fingerprint $::env(ECO_FINGERPRINT)

# Read the slack into each lane at the slow corner
# The lanes with the least slack get the nearest islands, since the farthest
# adds about 140 um of wire and three gates to a lane.
flow_wires
read_spef $::env(ECO_SPEF)
set clock_tree_built 1
read_sdc constraints/fde_func.sdc
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set worst 1e9
  set x 0.0
  set y 0.0
  for {set bit 0} {$bit < 6} {incr bit} {
    set index [expr {8 * $lane + $bit}]
    set pin [get_pins [format {llr_tdata\[%d\]_reg/D} $index]]
    set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set worst [expr {min($worst, $slack)}]
    set inst [$block findInst [format {llr_tdata\[%d\]_reg} $index]]
    set x [expr {$x + [lindex [$inst getLocation] 0] / 6.0}]
    set y [expr {$y + [lindex [$inst getLocation] 1] / 6.0}]
  }
  lappend lanes [list $lane $worst $x $y]
  puts [format "eco_llr: lane %d (llr_tdata\[%d:%d\]) worst setup slack %.1f ps at SS, registers at %.2f %.2f um" \
    $lane [expr {8 * $lane + 5}] [expr {8 * $lane}] $worst [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Find the free islands
# An island serves one lane, because it holds one AND2. Its NOR2s, AND2 and
# first AO22 must be unused: output open, inputs on the island's tie nets.
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_and2_0$} [$inst getName] -> island]} continue
  set free 1
  foreach cell {nor2_0 nor2_1 and2_0 ao22_0} {
    if {![eco_spare_free $block spare_${island}_$cell $island]} { set free 0 }
  }
  if {!$free} {
    puts "eco_llr: island $island is in use"
    continue
  }
  set box [$inst getBBox]
  lappend islands [list $island [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Give the lanes with the least slack the nearest islands
set center_x 0.0
set center_y 0.0
foreach lane $lanes {
  set center_x [expr {$center_x + [lindex $lane 2] / 8.0}]
  set center_y [expr {$center_y + [lindex $lane 3] / 8.0}]
}
set ranked {}
foreach island $islands {
  lassign $island name x y
  lappend ranked [list $name [expr {(abs($x - $center_x) + abs($y - $center_y)) / $dbu}]]
}
set ranked [lrange [lsort -real -index 1 $ranked] 0 7]
if {[llength $ranked] < 8} {
  error "eco_llr: found [llength $ranked] free islands, 8 are needed"
}
set assignment {}
foreach lane [lsort -real -index 1 $lanes] island $ranked {
  dict set assignment [lindex $lane 0] [lindex $island 0]
  puts [format "eco_llr: lane %d (%.1f ps) takes island %s, %.1f um from the registers' center" \
    [lindex $lane 0] [lindex $lane 1] [lindex $island 0] [lindex $island 1]]
}

# Rewire the spares
# Bit 0 of each lane becomes b0 | (b5 & ~(b4 | b3 | b2 | b1)) at the D input
# of its llr_tdata register, so that -32 leaves as -31. The two NOR2s and the
# AND2 make the four-input NOR of bits 4 to 1, and the AO22 ORs bit 0 with
# bit 5 AND that NOR, its second pair on the island's tie high. Every net
# whose pins change loses its wires.
set touched {}
dict for {lane island} $assignment {
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set register [$block findInst [format {llr_tdata\[%d\]_reg} [expr {8 * $lane + $bit}]]]
    lappend bits [[$register findITerm D] getNet]
  }
  lassign $bits bit0 bit1 bit2 bit3 bit4 bit5
  set high [$block findNet spare_${island}_hi]
  set low [$block findNet spare_${island}_lo]
  set upper [odb::dbNet_create $block llr_sat_${lane}_upper_zero]
  set lower [odb::dbNet_create $block llr_sat_${lane}_lower_zero]
  set zero [odb::dbNet_create $block llr_sat_${lane}_zero]
  set result [odb::dbNet_create $block llr_sat_${lane}_bit0]
  foreach net [list $high $low] { $net setDoNotTouch 0 }
  eco_wire $block spare_${island}_nor2_0 {A B Y} [list $bit4 $bit3 $upper]
  eco_wire $block spare_${island}_nor2_1 {A B Y} [list $bit2 $bit1 $lower]
  eco_wire $block spare_${island}_and2_0 {A B Y} [list $upper $lower $zero]
  eco_wire $block spare_${island}_ao22_0 {A1 A2 B1 B2 Y} [list $bit5 $zero $bit0 $high $result]
  set register [$block findInst [format {llr_tdata\[%d\]_reg} [expr {8 * $lane}]]]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $result
  foreach net [list $high $low] { $net setDoNotTouch 1 }
  lappend touched {*}$bits $upper $lower $zero $result $high $low
}

# Take the wires off the touched nets and those listed for pin access
set listed [eco_read_list $::env(ECO_PIN_ACCESS)]
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_llr: listed net $name is not in the database" }
  lappend touched $net
}
set names {}
foreach net $touched {
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set names [lsort -unique $names]
set file [open $out/eco_llr.nets.txt w]
puts $file [join $names \n]
close $file
puts "eco_llr: [llength $names] nets lose their wires ([llength $listed] listed for pin access)"

# Write the edited database with those nets open
# The router then works in a scratch session where every other net is held
# as special wiring, so that no wire but theirs can change.
write_db $out/eco_llr_edit.odb
write_def $out/eco_llr_edit.def
flow_banner "eco_llr: wrote $out/eco_llr_edit.odb and eco_llr_edit.def"
