# Synthesized cells by unit
source [file dirname [info script]]/size_units.tcl

# Read the cells and macros with the slow corner's LVT views
# The kit's Liberty has timing groups on outputs, which are expected.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

set netlist $::env(SIZE_NETLIST)
set output $::env(SIZE_OUT)
set hierarchical $output/size_units.txt

puts "size: reading $netlist"
read_verilog $netlist
link_design fde
set block [ord::get_db_block]

# Label every cell with the unit of the registers it feeds
puts "size: labelling [llength [$block getInsts]] cells by unit"
sort_kinds $block
label_units $block

# Sum cells, flops and Liberty area by unit
# Clock gates are counted on their own line, as in the hierarchical synthesis.
set rows [concat $size_units clock_gate none]
foreach row $rows {
  set cells($row) 0
  set flops($row) 0
  set area($row) 0.0
}
foreach inst [$block getInsts] {
  set kind $kind_of($inst)
  if {$kind eq "macro"} continue
  if {$kind ni {logic tie flop clock_gate}} {
    error "size: [$inst getName] is a $kind cell, which a synthesized netlist does not hold"
  }
  set master_name [[$inst getMaster] getName]
  if {![info exists cell_area($master_name)]} {
    set cell_area($master_name) [get_property [get_lib_cells */$master_name] area]
  }
  if {$kind eq "clock_gate"} {
    set row clock_gate
  } elseif {[info exists unit($inst)]} {
    set row $unit($inst)
  } else {
    set row none
  }
  incr cells($row)
  if {$kind eq "flop"} { incr flops($row) }
  set area($row) [expr {$area($row) + $cell_area($master_name)}]
}

# Read the hierarchical synthesis of the same RTL
set channel [open $hierarchical]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line name unit_cells unit_flops unit_gates unit_area
  set kept($name) [list $unit_cells $unit_area]
}
close $channel
if {![info exists kept(total)]} {
  error "size: $hierarchical has no total"
}

# Write both side by side
set table [open $output/units.txt w]
puts $table [format "%-12s %8s %8s %10s   %8s %10s" unit cells flops area_um2 kept kept_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach row [concat $rows top_level] {
  set flat [expr {[info exists cells($row)] ? [format "%8d %8d %10.1f" $cells($row) $flops($row) $area($row)] \
    : [format "%8s %8s %10s" - - -]}]
  set side [expr {[info exists kept($row)] ? [format "%8d %10.1f" {*}$kept($row)] : [format "%8s %10s" - -]}]
  puts $table [format "%-12s %s   %s" $row $flat $side]
  if {[info exists cells($row)]} {
    incr total_cells $cells($row)
    incr total_flops $flops($row)
    set total_area [expr {$total_area + $area($row)}]
  }
}
puts $table [format "%-12s %8d %8d %10.1f   %8d %10.1f" total $total_cells $total_flops $total_area {*}$kept(total)]
close $table

puts "size: $output/units.txt"
set channel [open $output/units.txt]
puts [read -nonewline $channel]
close $channel
puts [format "size: %d cells in %s, %d with the hierarchy kept at the units" $total_cells $netlist [lindex $kept(total) 0]]
