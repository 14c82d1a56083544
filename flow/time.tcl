# Timing of one corner and mode
# Sign-off loads one corner a session and picks each port's reference register
# at that corner, so the flow times its routed database the same way, with one
# corner, the SPEF of flow_extract and the mode's constraints as they stand.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(TIME_CORNER)
set mode $::env(TIME_MODE)
set tag [dict get {slow SS fast FF} $corner]
suppress_message STA 1212

puts "time: reading $::env(TIME_DB) and $::env(TIME_SPEF) at $corner in mode $mode"
read_db $::env(TIME_DB)

# Read the corner's cells and the macros
# The kit's clock gate passes no edge in OpenSTA once SE is tied to 1, as in
# shift mode, because its clock arcs carry a condition on ENA and SE. A copy of
# the flop library without those conditions times the gated registers in both
# modes. Sessions run side by side, so the copy is renamed into place.
set sequential $build/lib/timing/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
if {![file exists $sequential]} {
  file mkdir [file dirname $sequential]
  set source [open $platform/lib/NLDM/[file tail $sequential]]
  set text [read $source]
  close $source
  set conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$conditions == 0} {
    error "time: found no clock gate condition in [file tail $sequential]"
  }
  set copy [open $sequential.[pid] w]
  puts -nonewline $copy $text
  close $copy
  file rename -force $sequential.[pid] $sequential
  puts "time: wrote $sequential without $conditions clock gate conditions"
}
source [file dirname [info script]]/cells.tcl
foreach lib [cell_liberty_files $platform $tag] {
  read_liberty [expr {[string match *_SEQ_LVT_* $lib] ? $sequential : $lib}]
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the extracted wires, or estimate them on a placed database
if {$::env(TIME_SPEF) eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(TIME_SPEF)
}
set clock_tree_built 1
read_sdc constraints/fde_$mode.sdc

# Find the worst path of a kind, or none
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    return [list none {} {}]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Time setup at the slow corner and hold at the fast one
# Port paths are the hold paths from an input port or to an output port. Mode
# func also gives the hold paths between clk and cfg_clk each way.
set results {}
if {$corner eq "slow"} {
  foreach clock {clk cfg_clk} {
    lappend results setup_$clock [worst -path_delay max -path_group $clock]
  }
} else {
  lappend results hold [worst -path_delay min]
  lappend results hold_from_ports [worst -path_delay min -from [all_inputs -no_clocks]]
  lappend results hold_to_ports [worst -path_delay min -to [all_outputs]]
  if {$mode eq "func"} {
    lappend results hold_clk_to_cfg [worst -path_delay min -from [get_clocks clk] -to [get_clocks cfg_clk]]
    lappend results hold_cfg_to_clk [worst -path_delay min -from [get_clocks cfg_clk] -to [get_clocks clk]]
  }
}

# Write the figures, one line each
set out [open $::env(TIME_OUT) w]
foreach {kind result} $results {
  lassign $result slack from to
  if {$slack eq "none"} {
    error "time: no $kind path found"
  }
  set line [format "%-16s %-6s %-5s %8.2f ps  %s -> %s" $kind $mode $corner $slack $from $to]
  puts $out $line
  puts "time: $line"
}
close $out

# List the input pins under the hold guard's setup slack
# The ECO stage's hold round loads the fast corner alone, so it reads these
# pins' slow-corner slack from this file.
if {[info exists ::env(TIME_GUARD_OUT)] && $corner eq "slow" && $mode eq "func"} {
  set guard $::env(TIME_GUARD_SLACK)
  set out [open $::env(TIME_GUARD_OUT).new w]
  set listed 0
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $guard} {
      puts $out "[get_full_name $pin] [format %.2f $slack]"
      incr listed
    }
  }
  close $out
  file rename -force $::env(TIME_GUARD_OUT).new $::env(TIME_GUARD_OUT)
  puts "time: wrote $listed input pins under $guard ps of setup slack to $::env(TIME_GUARD_OUT)"
}

report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > [file rootname $::env(TIME_OUT)].rpt

# Trace the worst functional clk setup path stage by stage
# The span is the half perimeter of the pins of the net that each stage drives.
if {$corner eq "slow" && $mode eq "func"} {
  set trace [open [file rootname $::env(TIME_OUT)].trace w]
  puts $trace [format "%-58s %-22s %6s %5s %6s %7s %8s" pin cell fanout slew span delay arrival]
  set path [lindex [find_timing_paths -path_delay max -path_group clk -sort_by_slack -group_path_count 1] 0]
  set last 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    set fanout ""
    set span ""
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      if {[get_property $pin is_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
      } else {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      set span [format %.1f [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]]
    }
    puts $trace [format "%-58s %-22s %6s %5.1f %6s %7.1f %8.1f" [get_full_name $pin] $cell $fanout \
      [get_property $pin slew_max] $span [expr {$arrival - $last}] $arrival]
    set last $arrival
  }
  puts $trace [format "slack %.1f ps" [get_property $path slack]]
  close $trace
}
puts "time: wrote $::env(TIME_OUT)"
