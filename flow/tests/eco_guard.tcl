# ECO hold round's view of setup slack
source [file dirname [info script]]/../eco_session.tcl

# Plant the fast corner's slack in place of the list
if {$::env(ECO_GUARD_FAULT) eq "fast_slack"} {
  puts "eco_guard: fault fast_slack, the guard reads slack at the fast corner"
  unset ::flow_guard_pins
}

# Take the 40 listed pins with the least slack
set listed {}
set source [open $::env(ECO_GUARD)]
while {[gets $source line] >= 0} {
  set split [string last " " $line]
  lappend listed [list [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]]
}
close $source
set sample {}
foreach entry [lrange [lsort -real -index 1 $listed] 0 39] {
  lappend sample [lindex $entry 0]
}

# Add the other loads on the nets of the 200 worst hold endpoints, as the guard asks about them
foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 200 \
    -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  set net [get_nets -quiet -of_objects $end]
  if {$net eq ""} continue
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lappend sample [get_full_name $load]
  }
}

# Write the guard's slack for each sampled pin
set out [open $::env(ECO_GUARD_VIEW) w]
foreach name [lsort -unique $sample] {
  puts $out "$name [format %.2f [flow_guard_slack [get_pins $name]]]"
}
close $out
puts "eco_guard: wrote [llength [lsort -unique $sample]] pins to $::env(ECO_GUARD_VIEW)"
