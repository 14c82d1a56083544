# Hand-off views of fde
# Each session loads one corner, so that its timing view holds that corner's
# delays only.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
suppress_message STA 1212

puts "views: reading $build/6_final.odb for the $corner corner"
read_db $build/6_final.odb

# Read the corner's cells and the macros
# The macros have one typical view, which stands in every corner.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Write the constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the view.
set source [open $::env(FLOW_SDC)]
set sdc $views/fde_views.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set clock_tree_built 1
read_sdc $sdc

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fde_$corner.spef
read_spef $views/fde_$corner.spef

# Write the timing view
# write_timing_model counts source latency into the model, so none is set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name fde_$corner -cell_name fde $views/fde_$corner.lib
puts "views: wrote $views/fde_$corner.lib"

# Write the abstract once, with the typical view
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/fde.lef
  puts "views: wrote $views/fde.lef"
}
