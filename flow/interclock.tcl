# Inter-clock slack at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIME_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set out $::env(TIME_OUT)
suppress_message STA 1212

puts "interclock: reading $::env(TIME_DB) and $::env(TIME_SPEF) at $corner with $::env(TIME_SDC)"
read_db $::env(TIME_DB)

# Read the cells as flow/time.tcl does, with its clock gate copy
set sequential $::env(FLOW_BUILD)/lib/timing/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
if {![file exists $sequential]} { error "interclock: $sequential missing, run flow/time.tcl first" }
source [file dirname [info script]]/cells.tcl
foreach lib [cell_liberty_files $platform $tag] {
  read_liberty [expr {[string match *_SEQ_LVT_* $lib] ? $sequential : $lib}]
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $::env(TIME_SPEF)
set clock_tree_built 1
read_sdc $::env(TIME_SDC)

# Count each direction's endpoints and misses
# Setup counts at SS and hold at FF, where hold must keep a margin beyond the
# constraints' 38 ps (INTERCLOCK_HOLD_MIN, 5 ps by default) for the chip's
# estimate of its port skew.
set hold_min [expr {[info exists ::env(INTERCLOCK_HOLD_MIN)] ? $::env(INTERCLOCK_HOLD_MIN) : 5.0}]
set failures 0
set file [open $out w]
foreach {from to} {cfg_clk clk clk cfg_clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [llength $paths]
    set missed 0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} { incr missed; set total [expr {$total + $slack}] }
    }
    if {$count == 0} { error "interclock: no $from -> $to $check path" }
    set path [lindex $paths 0]
    set line [format "%-7s -> %-7s %-5s %-4s worst %8.2f ps  endpoints %5d  missed %4d  total %9.2f ps  %s -> %s" \
      $from $to $check $tag [get_property $path slack] $count $missed $total \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {$corner eq "slow" && $check eq "setup"} {
      set verdict [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
      append line [format "  %s (at least 0 ps)" $verdict]
    } elseif {$corner eq "fast" && $check eq "hold"} {
      set verdict [expr {$slack >= $hold_min ? "PASS" : "FAIL"}]
      append line [format "  %s (at least %.1f ps)" $verdict $hold_min]
    } else {
      set verdict ""
    }
    if {$verdict eq "FAIL"} { incr failures }
    puts $file $line
    puts "interclock: $line"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -digits 2 \
      >> [file rootname $out].rpt
  }
}
close $file
if {$failures} {
  puts "interclock: $failures checks failed at $corner"
  exit 1
}
puts "interclock: passed at $corner"
