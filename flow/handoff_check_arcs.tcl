# Hand-off timing view check of fde
source [file dirname [info script]]/handoff_read.tcl
set loads $::env(CHECK_LOADS)

# Read the functional constraints as the timing view was written
# write_timing_model leaves derates, clock uncertainty and input drivers out
# of every arc and measures it from an ideal edge at the clock port. The
# port delays are set again at 0 from each port's own clock, and the outputs
# take loads that are indices of the view's tables.
puts "handoff_check: phase sdc func"
set source [open $handoff/fde_func.sdc]
set kept {}
set port_clock [dict create]
while {[gets $source line] >= 0} {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> direction clock port]} {
    dict set port_clock $port $clock
  } elseif {![regexp {^(set_driving_cell|set_load|set_timing_derate|set_clock_uncertainty) } $line]} {
    lappend kept $line
  }
}
close $source
set sdc $logs/fde_func_view_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $sdc
dict for {port clock} $port_clock {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}
set_load [lindex $loads 0] [all_outputs]
puts "handoff_check: [dict size $port_clock] ports timed from their own clock"

# Find the capture edge of a path after a launch at 0
# A register clocked through an inverter captures on the falling edge.
proc capture_time {path period} {
  set edge [sta::ClockEdge_time [$path target_clk_edge]]
  return [expr {$edge > 0 ? $edge : $period}]
}

# Time every input as the view's arcs do
# Setup is the data arrival less the capture edge's required time, and hold
# the required time less the arrival.
puts "handoff_check: phase timing"
set arcs [open $logs/arcs_$corner.csv w]
puts $arcs "port,arc,clock,edge,load_ff,value_ps,path_clock,register"
dict for {port clock} $port_clock {
  set object [get_ports $port]
  if {[get_property $object direction] ne "input"} continue
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    foreach {arc side} {setup max hold min} {
      set path [lindex [find_timing_paths -${edge}_from $object -path_delay $side] 0]
      if {$path eq ""} continue
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
      set required [sta::time_sta_ui [$path data_required_time]]
      set capture [capture_time $path $period]
      if {$arc eq "setup"} {
        set value [expr {$arrival - ($required - $capture)}]
      } else {
        set value [expr {($required - ($capture - $period)) - $arrival}]
      }
      puts $arcs [format "%s,%s,%s,%s,,%.3f,%s,%s" $port $arc $clock $edge $value \
        [get_name [$path target_clk]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
puts "handoff_check: timed the inputs"

# Time every output at each load
# The clock-to-output is the arrival at the pin. OpenSTA drops a net's wire
# resistance when its load changes after the SPEF is read, so the SPEF is
# read again after each later set_load.
foreach load $loads {
  if {$load ne [lindex $loads 0]} {
    set_load $load [all_outputs]
    read_spef $handoff/fde.spef
  }
  dict for {port clock} $port_clock {
    set object [get_ports $port]
    if {[get_property $object direction] ne "output"} continue
    set pin [sta::get_port_pin $object]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {abs($arrival) > 1e9} continue
      puts $arcs [format "%s,clock_to_output,%s,%s,%s,%.3f,," $port $clock $edge $load $arrival]
    }
  }
  puts "handoff_check: timed the outputs at $load fF"
}
close $arcs
puts "handoff_check: wrote $logs/arcs_$corner.csv"
puts "handoff_check: session done"
