# Stage reports
set reports $build/reports
file mkdir $reports
flow_banner "report: $stage"
set summary [open $reports/$stage.summary.txt w]

# Sum setup slack by clock at the slow corner
foreach clock {clk cfg_clk} {
  set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -scenes slow] 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_group $clock -path_delay max -scenes slow \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
    incr failing
  }
  puts $summary [format "setup %-8s slow WNS %8.1f ps TNS %10.1f ps failing endpoints %d" \
    $clock $worst $total $failing]
}

# Sum the clk endpoints by unit
# The unit is the endpoint's top-level instance, and registers of the top
# level form a group of their own. The multipliers and the demapper's LLR
# write data are split out of their units, and output ports form a group too.
# Endpoints with 150 ps of slack or more are left out.
set units [dict create]
foreach end [find_timing_paths -path_group clk -path_delay max -scenes slow \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set unit outputs
  } elseif {[string match u_engine.g_cmul* $name]} {
    set unit u_engine.g_cmul
  } elseif {[string match u_demap*llr_wr_data* $name]} {
    set unit u_demap.llr_wr_data
  } elseif {![regexp {^(u_[^./]+)[./]} $name -> unit]} {
    set unit top
  }
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 $slack $start $name]
  }
  lassign [dict get $units $unit] failing total unit_worst worst_start worst_end
  if {$slack < $unit_worst} {
    lassign [list $slack $start $name] unit_worst worst_start worst_end
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set units $unit [list $failing $total $unit_worst $worst_start $worst_end]
}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] failing total unit_worst worst_start worst_end
  puts $summary [format "setup clk by unit %-20s failing %5d total %9.1f ps worst %7.1f ps %s -> %s" \
    $unit $failing $total $unit_worst $worst_start $worst_end]
}

# Find the worst hold slack at the fast corner
set worst [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]
set failing [llength [find_timing_paths -path_delay min -scenes fast \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
puts $summary [format "hold  all      fast WNS %8.1f ps failing endpoints %d (%s clocks)" $worst $failing \
  [expr {$built ? "propagated" : "ideal"}]]

# Summarize the clock trees once they exist
if {$built} {
  foreach clock {clk cfg_clk} {
    puts $summary [format "clock %-8s mean latency slow %6.1f ps fast %6.1f ps" $clock \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
  }
  set slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock slew at register and memory clock pins %.1f ps at most (slow)" $slew]
  report_clock_latency -clocks {clk cfg_clk} -scenes slow > $reports/$stage.clock.rpt
  report_clock_latency -clocks {clk cfg_clk} -scenes fast >> $reports/$stage.clock.rpt
}

# Count cells by kind
set counts [dict create cells 0 flops 0 buffers 0 inverters 0 clock_gates 0 taps 0 fill 0 macros 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- $name {
    SDF* - DFF* { dict incr counts flops }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    ICG* { dict incr counts clock_gates }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells %d (flops %d, buffers %d, inverters %d, clock gates %d), taps %d, fill %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] \
  [dict get $counts inverters] [dict get $counts clock_gates] [dict get $counts taps] [dict get $counts fill] \
  [dict get $counts macros]]
puts $summary [format "area cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $tap_area $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/$stage.summary.txt]

# Write the worst paths and design rule misses
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/$stage.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt

# Save pictures of the placement and its congestion
save_image -resolution 0.2 -display_option {Nets/* false} $reports/$stage.png
save_image -resolution 0.2 -display_option {Nets/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $reports/$stage.rudy.png
puts "report: wrote $reports/$stage.png and $reports/$stage.rudy.png"

# Estimate congestion from the placement
# The RUDY map is filled by drawing it, so it is written after the picture. Over
# the memories it counts their M1 to M4 blockage, so bins under a macro are left out.
gui::dump_heatmap RUDY $reports/$stage.rudy.csv
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bins 0
set over 0
set peak 0.0
set heatmap [open $reports/$stage.rudy.csv]
gets $heatmap
while {[gets $heatmap line] >= 0} {
  lassign [split $line ,] bin_x0 bin_y0 bin_x1 bin_y1 value
  set x [expr {($bin_x0 + $bin_x1) / 2.0}]
  set y [expr {($bin_y0 + $bin_y1) / 2.0}]
  set covered 0
  foreach box $macro_boxes {
    lassign $box macro_x0 macro_y0 macro_x1 macro_y1
    if {$x > $macro_x0 && $x < $macro_x1 && $y > $macro_y0 && $y < $macro_y1} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  incr bins
  set peak [expr {max($peak, $value)}]
  if {$value > 100.0} {
    incr over
  }
}
close $heatmap
set summary [open $reports/$stage.summary.txt a]
puts $summary [format "congestion RUDY outside macros: peak %.0f%%, %.2f%% of bins over 100%%" \
  $peak [expr {100.0 * $over / max($bins, 1)}]]
close $summary
puts [exec tail -1 $reports/$stage.summary.txt]
