# Slack into the llr_tdata registers
set lanes_corner $::env(LANES_CORNER)
set ::env(FLOW_CORNERS) $lanes_corner
source [file dirname [info script]]/setup.tcl
read_db $::env(LANES_DB)
read_spef $::env(LANES_SPEF)
set clock_tree_built 1
read_sdc constraints/fde_func.sdc
set kind [dict get {slow max fast min} $lanes_corner]

# Report the worst path into each lane's bit 0 and into its bits 1 to 5
# Setup is read at the slow corner and hold at the fast one.
set out [open $::env(LANES_OUT) w]
for {set lane 0} {$lane < 8} {incr lane} {
  foreach {group bits} {bit0 {0} bits1to5 {1 2 3 4 5}} {
    set pins {}
    foreach bit $bits {
      lappend pins [get_pins [format {llr_tdata\[%d\]_reg/D} [expr {8 * $lane + $bit}]]]
    }
    set path [lindex [find_timing_paths -to $pins -path_delay $kind] 0]
    set line [format "lane %d %-8s %s %s %8.2f ps  %s" $lane $group [dict get {max setup min hold} $kind] $lanes_corner \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
