# Hand-off reading at one corner
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)
set corner $::env(CHECK_CORNER)
set logs $::env(CHECK_LOGS)
file mkdir $logs

# Read the kit's technology, cells and macros at the corner
# Each phase is announced, so that the driver can tell which step a warning
# came from. The RVT buffers are read for the input driver that the SDC names.
puts "handoff_check: phase kit $corner"
read_lef $platform/lef/asap7_tech_1x_201209.lef
source [file dirname [info script]]/cells.tcl
foreach lef [cell_lef_files $platform] {
  read_lef $lef
}
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach lib [cell_liberty_files $platform $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the block's timing view
puts "handoff_check: phase liberty"
read_liberty $handoff/fde_$corner.lib
puts "handoff_check: liberty fde_$corner holds [llength [get_lib_cells -quiet fde_$corner/fde]] cell fde\
  with [llength [get_lib_pins -quiet fde_$corner/fde/*]] pins"

# Link the netlist to the kit's cells and the macros
# The block's own abstract is read too, as it stands beside its Liberty.
puts "handoff_check: phase netlist"
read_lef $handoff/fde.lef
read_verilog $handoff/6_final.v
link_design fde
puts "handoff_check: netlist links [llength [get_cells *]] instances and [llength [get_ports *]] ports"

# Read the parasitics
puts "handoff_check: phase spef"
read_spef $handoff/fde.spef

# Count drivers without parasitics whose nets have loads
# Unread inputs, unused macro outputs and the tree's dummy loads drive no
# load, so they need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr unannotated
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] == 0 || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    incr loaded
    if {$loaded <= 5} { puts "handoff_check: $name drives loads without parasitics" }
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "handoff_check: the annotation report names no partially annotated count"
}
puts "handoff_check: spef leaves $unannotated drivers unannotated, $loaded of them with loads, $partial partially"
