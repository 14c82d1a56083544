# SLVT share

set design [expr {[info exists ::env(SLVT_INPUT)] ? $::env(SLVT_INPUT) : "build/fde/4_place.odb"}]
set limit 25.0

puts "slvt_share: reading $design"
if {![file exists $design]} {
  puts "slvt_share: $design is missing"
  puts "FAIL"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
    read_lef $lef/$name.lef
  }
  read_verilog $design
  link_design fde
}

# Count standard cells by threshold voltage
# Taps, fillers and decaps carry no logic and are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  puts "slvt_share: no standard cells found"
  puts "FAIL"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.1f%% (at most %.0f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
