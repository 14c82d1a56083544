# Hand-off constraints check of fde
source [file dirname [info script]]/handoff_read.tcl
set mode $::env(CHECK_MODE)

# Read the mode's constraints as they are handed over
puts "handoff_check: phase sdc $mode"
read_sdc $handoff/fde_$mode.sdc
puts "handoff_check: sdc fde_$mode defines [llength [all_clocks]] clocks"

# Find the worst setup and hold slack of each interface
# These are figures for the integration notes, not a judgement.
puts "handoff_check: phase timing"
set figures [open $logs/ports_${mode}_$corner.csv w]
puts $figures "interface,direction,check,slack_ps,startpoint,endpoint"
set interfaces {
  samples smp_* channel chn_* llr llr_* pass_through pt_* axi4_lite axil_*
  resets {rst_n cfg_rst_n} scan {scan_in* scan_out*}
}
foreach {interface pattern} $interfaces {
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} continue
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} continue
      puts $figures [format "%s,%s,%s,%.2f,%s,%s" $interface $direction $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# Find the worst slack between the two clocks
# Any skew between the clock ports comes out of these.
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side] 0]
    if {$path eq ""} continue
    puts $figures [format "%s_to_%s,register,%s,%.2f,%s,%s" $from $to $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Measure the slew at the first pins of each clock tree
# The SDC drives the clock ports through its input driver from an ideal edge.
foreach clock {clk cfg_clk} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $figures [format "%s,input,clock_slew,%.2f,%s," $clock $worst $clock]
}
close $figures
puts "handoff_check: wrote $logs/ports_${mode}_$corner.csv"
puts "handoff_check: session done"
