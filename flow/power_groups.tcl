# Power by group
source [file dirname [info script]]/size_units.tcl

# Take the inputs from the environment
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set database [setting POWER_DB build/fde/6_final.odb]
set spef [setting POWER_SPEF build/signoff/fde/parasitics/TT.spef]
set activity [setting POWER_ACTIVITY build/signoff/fde/activity/activity.tcl]
set report [setting POWER_REPORT build/signoff/fde/report.json]
set out [setting POWER_OUT build/fde/reports/6_final.power.rpt]
set limits signoff/fde.limits.toml
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

foreach input [list $database $spef $activity $limits] {
  if {![file exists $input]} {
    error "power: $input is missing"
  }
}
file mkdir [file dirname $out]

puts "power: reading $database"
read_db $database

# Read the typical corner
source [file dirname [info script]]/cells.tcl
foreach lib [cell_liberty_files $platform TT] {
  read_liberty $lib
}

# Read the macros with combinational output arcs
# OpenSTA drops the annotated activity behind a clocked output arc, so the
# read data nets of the SRAMs would switch at no power. A copy of each view
# with its edge arcs made combinational counts them, as sign-off does.
set views [file dirname $out]/power_views
file mkdir $views
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  set source [open $platform/lib/NLDM/$macro.lib]
  set text [read $source]
  close $source
  set arcs [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text]
  set copy [open $views/$macro.lib w]
  puts -nonewline $copy $text
  close $copy
  puts "power: wrote $views/$macro.lib with $arcs edge arcs made combinational"
  read_liberty $views/$macro.lib
}

puts "power: reading $spef"
read_spef $spef

# Drive and load the ports as the functional mode does
# Only these two commands are taken from the constraints. A clock defined on
# the timer would run every clock pin at its full rate behind the clock gates,
# which adds about 3 mW, so every activity comes from the workload instead.
set constraints [open constraints/fde_func.sdc]
foreach line [split [read $constraints] \n] {
  if {[regexp {^(set_driving_cell|set_load)\s} $line]} {
    eval $line
  }
}
close $constraints

# Annotate the workload's activity
# The activity file keeps its figures in an array of the namespace so, which
# must exist before the file is sourced.
puts "power: reading $activity"
namespace eval ::so {}
source $activity
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
puts [format "power: %d of %d pins (%.2f%%) take their activity from the workload" \
  $annotated $pins [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]]

# Sort the cells into groups
set groups {memories {clock tree} registers combinational {hold buffers} spares}
set group_of_kind {
  macro memories clock_tree {clock tree} clock_gate {clock tree} flop registers
  hold {hold buffers} spare spares
}
sort_kinds [ord::get_db_block]
foreach group $groups {
  set cells($group) 0
  foreach part {internal switching leakage rated} {
    set power($group,$part) 0.0
  }
}

# Sum each group's power, cell by cell
puts "power: summing [llength [sta::network_leaf_instances]] instances"
set scene [sta::cmd_scene]
set missing {}
set filler 0.0
foreach inst [sta::network_leaf_instances] {
  set kind $kind_of([sta::sta_to_db_inst $inst])
  if {[$inst liberty_cell] eq "NULL"} {
    if {$kind ni {tap fill}} { lappend missing [get_property $inst ref_name] }
    continue
  }
  set group [expr {[dict exists $group_of_kind $kind] ? [dict get $group_of_kind $kind] : "combinational"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$kind in {tap fill}} {
    set filler [expr {$filler + $total}]
  } else {
    incr cells($group)
  }
  set power($group,internal) [expr {$power($group,internal) + $internal}]
  set power($group,switching) [expr {$power($group,switching) + $switching}]
  set power($group,leakage) [expr {$power($group,leakage) + $leakage}]
}
if {[llength $missing]} {
  error "power: no Liberty cell for [lsort -unique $missing]"
}

# Add the rated macro power of the limits
# Sign-off adds each macro's full-rate figure from [power.macro_mw] to the
# power that its Liberty view gives, so the memories carry both here too.
set section ""
set rated [dict create]
set source [open $limits]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> macro milliwatts]} {
    dict set rated $macro $milliwatts
  }
}
close $source
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $rated $master]} {
    incr macros
    set power(memories,rated) [expr {$power(memories,rated) + [dict get $rated $master] / 1e3}]
  }
}
puts [format "power: %d macros rated at %.4f mW in %s" $macros [expr {$power(memories,rated) * 1e3}] $limits]

# Hold the groups to the design total
# OpenSTA sums the design in single precision, which leaves it a few parts in
# a million off the sum of the instances.
set design [lindex [sta::design_power $scene] 3]
set summed 0.0
foreach group $groups {
  set power($group,total) [expr {$power($group,internal) + $power($group,switching) + $power($group,leakage)}]
  set summed [expr {$summed + $power($group,total)}]
}
set apart [expr {abs($summed - $design) / $design}]
puts [format "power: groups sum to %.4f mW, design total %.4f mW, %.4f%% apart" \
  [expr {$summed * 1e3}] [expr {$design * 1e3}] [expr {100.0 * $apart}]]
if {$apart > 1e-3} {
  error "power: the groups miss the design total by more than 0.1%"
}

# Find sign-off's total
# A build without a sign-off report falls back on the recorded figure.
set signoff_source runs/signoff.csv
set pattern {fde,power_mw,([-0-9.eE+]+)}
if {[file exists $report]} {
  set signoff_source $report
  set pattern {"power_mw":\s*([-0-9.eE+]+)}
}
set source [open $signoff_source]
set found [regexp $pattern [read $source] -> signoff]
close $source
if {!$found} {
  error "power: $signoff_source gives no power_mw"
}

# Write the table
set grand 0.0
foreach group $groups {
  set power($group,total) [expr {$power($group,total) + $power($group,rated)}]
  set grand [expr {$grand + $power($group,total)}]
}
set table [open $out w]
foreach channel [list stdout $table] {
  puts $channel "Power by group of $database at TT"
  puts $channel "Activity $activity"
  puts $channel "Parasitics $spef"
  puts $channel ""
  puts $channel [format "%-14s %7s %10s %10s %10s %10s %10s %7s" \
    group cells internal switching leakage rated total share]
  puts $channel [format "%-14s %7s %10s %10s %10s %10s %10s %7s" "" "" mW mW mW mW mW %]
  foreach part {cells internal switching leakage rated total} {
    set sum($part) 0
  }
  foreach group $groups {
    puts $channel [format "%-14s %7d %10.4f %10.4f %10.4f %10.4f %10.4f %7.2f" $group $cells($group) \
      [expr {$power($group,internal) * 1e3}] [expr {$power($group,switching) * 1e3}] \
      [expr {$power($group,leakage) * 1e3}] [expr {$power($group,rated) * 1e3}] \
      [expr {$power($group,total) * 1e3}] [expr {100.0 * $power($group,total) / $grand}]]
    incr sum(cells) $cells($group)
    foreach part {internal switching leakage rated total} {
      set sum($part) [expr {$sum($part) + $power($group,$part)}]
    }
  }
  puts $channel [format "%-14s %7d %10.4f %10.4f %10.4f %10.4f %10.4f %7.2f" sum $sum(cells) \
    [expr {$sum(internal) * 1e3}] [expr {$sum(switching) * 1e3}] [expr {$sum(leakage) * 1e3}] \
    [expr {$sum(rated) * 1e3}] [expr {$sum(total) * 1e3}] 100.0]
  puts $channel [format "%-14s %7s %10s %10s %10s %10s %10.4f" sign-off "" "" "" "" "" $signoff]
  puts $channel ""
  puts $channel [format "Sign-off's total is from %s, %+.4f mW from the sum." \
    $signoff_source [expr {$signoff - $grand * 1e3}]]
  puts $channel "The rated column is \[power.macro_mw\] of signoff/fde.limits.toml, which sign-off"
  puts $channel "adds to each macro's Liberty power. Taps, fillers and decaps are left out of the"
  puts $channel [format "cell counts, and their %.4f mW is in the combinational logic." [expr {$filler * 1e3}]]
}
close $table
puts "power: wrote $out"
