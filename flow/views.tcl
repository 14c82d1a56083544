# Hand-off views of fde
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
suppress_message STA 1212

puts "views: reading $build/6_final.odb for the $corner corner"
read_db $build/6_final.odb

# Read the corner's cells and the macros
# Each session loads one corner, so that its timing view holds that corner's
# delays only. The macros have one typical view, which stands in every corner.
source [file dirname [info script]]/cells.tcl
foreach lib [cell_liberty_files $platform $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Write the constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the view.
# Each corner writes its own copy, because the three sessions can run at once.
set source [open $::env(FLOW_SDC)]
set sdc $views/fde_views_$corner.sdc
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

# Read the hand-off parasitics
# The kit has one extraction corner, so the one SPEF serves every view.
read_spef $views/fde.spef

# Write the timing view
# write_timing_model counts source latency into the model, so none is set.
# It leaves the SDC's derates and clock uncertainty out of every arc.
set_clock_latency -source 0 [all_clocks]
set model $views/fde_${corner}_model.lib
write_timing_model -library_name fde_$corner -cell_name fde $model

# Measure each output at every load of the view's tables
# write_timing_model leaves out the wire from an output's last cell to its
# pin, so the arrival and slew at the pin replace its tables. OpenSTA drops a
# net's wire resistance when its load changes after the SPEF is read, so the
# SPEF is read again after every set_load.
set source [open $model]
set text [read $source]
close $source
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} \
    $text -> index]} {
  error "views: the timing view has no load template"
}
set loads [lmap load [split $index ","] {string trim $load}]
unset_timing_derate
set measured [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $views/fde.spef
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      dict lappend measured [get_full_name $port],$edge \
        [list [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge]]
    }
  }
  puts "views: measured the outputs at $load fF"
}

# Write the measured values into the clock-to-output tables
# An output with arcs from both clocks would need the arrival of each, so the
# script stops on one.
set table ""
set name ""
set supply ""
set supplies 0
set rising 0
set tables [dict create]
set wire_added [dict create]
set lines {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name] || [regexp {^\s*timing\(\) \{$} $line]} {
    set rising 0
  }
  if {[regexp {^\s*timing_type : rising_edge;$} $line]} {
    set rising 1
  }
  if {$rising} {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{$} $line -> table
  }
  if {[regexp {^(\s*)comment : "";$} $line -> indent]} {
    set line "${indent}comment : \"fde at $corner, written by flow/views.tcl\";"
  }

  # Turn the supply pins into power and ground pins
  # write_timing_model lists VDD and VSS as signal inputs.
  if {[regexp {^(\s*)nom_voltage\s*: ([0-9.]+);$} $line -> indent voltage]} {
    lappend lines $line "${indent}voltage_map (VDD, $voltage);" "${indent}voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent supply]} {
    set line "${indent}pg_pin(\"$supply\") \{"
    incr supplies
  } elseif {$supply ne "" && [regexp {^(\s*)direction : input;$} $line -> indent]} {
    set line "${indent}voltage_name : $supply;"
  } elseif {$supply ne "" && [regexp {^(\s*)capacitance : [0-9.]+;$} $line -> indent]} {
    set line "${indent}pg_type : [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}];"
    set supply ""
  }
  if {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
    set edge [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
    set column [expr {[string match "cell_*" $table] ? 0 : 1}]
    if {![dict exists $measured $name,$edge]} {
      error "views: $name has a clock-to-output but was not measured"
    }
    set entries [dict get $measured $name,$edge]
    if {[llength [split $values ","]] != [llength $entries]} {
      error "views: a table of $name does not have [llength $entries] loads"
    }
    set row [lmap entry $entries {format "%.5f" [lindex $entry $column]}]
    if {$column == 0} {
      foreach written [split $values ","] value $row load $loads {
        set added [expr {$value - [string trim $written]}]
        if {![dict exists $wire_added $load] || $added > [dict get $wire_added $load]} {
          dict set wire_added $load $added
        }
      }
    }
    set line "${indent}values(\"[join $row ","]\");"
    set table ""
    dict incr tables $name
  }
  lappend lines $line
}
puts [format "views: the wire to the pin adds up to %.1f ps at %s fF and %.1f ps at %s fF to clock-to-output" \
  [dict get $wire_added [lindex $loads 0]] [lindex $loads 0] [dict get $wire_added [lindex $loads end]] [lindex $loads end]]
if {$supplies != 2} {
  error "views: the timing view has $supplies supply pins, not VDD and VSS"
}
dict for {name count} $tables {
  if {$count != 4} {
    error "views: $name has $count clock-to-output tables, not one arc of four"
  }
}
set view [open $views/fde_$corner.lib w]
puts -nonewline $view [join $lines "\n"]
close $view
file delete $model
puts "views: wrote the measured outputs of [dict size $tables] pins into their tables"
puts "views: wrote $views/fde_$corner.lib"

# Write the abstract once, with the typical view
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/fde_bloated.lef

  # Open M9 over the block
  # The bloated abstract blocks every layer that the block uses. M9 holds
  # nothing but the supply pins, and the chip's M9 straps must land on them,
  # so its blockage is taken out. M1 to M8 stay blocked over the whole block.
  set source [open $views/fde_bloated.lef]
  set lines [split [read $source] "\n"]
  close $source
  set first [lsearch -exact $lines "    LAYER M9 ;"]
  if {$first < 0 || ![string match "*RECT *" [lindex $lines [expr {$first + 1}]]] ||
      [string match "*RECT *" [lindex $lines [expr {$first + 2}]]]} {
    error "views: the abstract has no single M9 blockage to take out"
  }
  set lef [open $views/fde.lef w]
  puts -nonewline $lef [join [lreplace $lines $first [expr {$first + 1}]] "\n"]
  close $lef
  file delete $views/fde_bloated.lef
  puts "views: wrote $views/fde.lef"
}
