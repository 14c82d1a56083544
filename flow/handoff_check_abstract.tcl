# Hand-off abstract check of fde
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)
set logs $::env(CHECK_LOGS)
file mkdir $logs

# Read the kit's technology, cells and macros
puts "handoff_check: phase kit TT"
read_lef $platform/lef/asap7_tech_1x_201209.lef
source [file dirname [info script]]/cells.tcl
foreach lef [cell_lef_files $platform] {
  read_lef $lef
}
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach lib [cell_liberty_files $platform TT] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the abstract
puts "handoff_check: phase lef"
read_lef $handoff/fde.lef
set master [[ord::get_db] findMaster fde]
if {$master eq "NULL"} {
  error "handoff_check: the abstract defines no macro fde"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List the abstract's pins and blockages
set shapes [open $logs/abstract.csv w]
puts $shapes "kind,name,direction,use,layer,x0,y0,x1,y1"
puts $shapes [format "size,fde,,%s,,0,0,%.3f,%.3f" [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $shapes [format "pin,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$term getName] [$term getIoType] \
        [$term getSigType] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $shapes [format "blockage,,,,%s,%.3f,%.3f,%.3f,%.3f" [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $shapes
puts "handoff_check: abstract has [llength [$master getMTerms]] pins and [llength [$master getObstructions]] blockages"

# List the netlist's ports
puts "handoff_check: phase netlist"
read_verilog $handoff/6_final.v
link_design fde
set ports [open $logs/ports.csv w]
puts $ports "name,direction"
foreach term [[ord::get_db_block] getBTerms] {
  puts $ports "[$term getName],[$term getIoType]"
}
close $ports
puts "handoff_check: netlist has [llength [[ord::get_db_block] getBTerms]] ports"
puts "handoff_check: session done"
