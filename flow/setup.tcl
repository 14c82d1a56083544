# Libraries and corners
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}

# Silence expected warnings
# The kit's Liberty has timing groups on outputs, each corner reads the same
# macro views, and the RVT cells are read for the input drivers only, without LEF.
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Read technology, cells and macros
source [file dirname [info script]]/cells.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [cell_lef_files $platform] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Read the slow and fast corners
# The macros have one typical view, so it stands in both corners. A session may
# load one corner alone (FLOW_CORNERS), as sign-off times each corner apart.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$flow_corners
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $flow_corners} continue
  foreach lib [cell_liberty_files $platform $tag] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Print progress with the time
proc flow_banner {text} {
  puts "\n== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Set wire parasitics, routing layers and the cells repair may use
# Clock wires are estimated on M5, where the tree is routed, rather than with
# the platform's average clock resistance, which is almost three times higher.
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
# Repair keeps to LVT, away from the flop without a scan twin and the weak
# cells, unless a step frees the SLVT logic.
proc flow_wires {} {
  uplevel #0 source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  cell_dont_use
}

# Repair setup, with SLVT logic free for the swap by slack
proc flow_repair_setup {args} {
  cell_allow_slvt
  repair_timing -setup {*}$args
  cell_dont_use
}

# Repair hold with the delay cells
# The HB delay cells give two to three times a BUFx2's delay at the fast corner
# for 1.0 to 1.4 times its area, so hold repair alone may use them. Every
# other repair keeps to the buffers.
proc flow_repair_hold {margin} {
  flow_isolate_hold $margin
  set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
}

# Give each short path that shares its last net with a long one a delay cell of its own
# Hold repair may otherwise delay a net ahead of the fanout, on the long path
# too: in release 2.0 a 69 ps HB4 sat at a weight-unit register that also
# launched a setup-critical product. A delay cell at the endpoint's own pin
# delays the short path alone, and repair_timing then finishes on that net.
proc flow_isolate_hold {margin} {
  set setup_guard [flow_setup_guard]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0

  # Name the endpoints first, because each insertion makes the found paths stale
  set names {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      lappend names [get_full_name $end]
    }
  }

  foreach name $names {
    set end [get_pins $name]
    set net [get_nets -quiet -of_objects $end]
    if {$net eq "" || [flow_guard_slack $end] < $setup_guard} continue
    set others [lsearch -all -inline -not -exact [get_pins -of_objects $net -filter "direction==input"] $end]
    set long 0
    foreach load $others {
      if {[flow_guard_slack $load] < $setup_guard} {
        set long 1
        break
      }
    }
    if {!$long} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    lassign [$inst getLocation] x y
    incr inserted
    insert_buffer -net $net -load_pins $end -buffer_cell HB2xp67_ASAP7_75t_L \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_isolate_$inserted -net_name hold_isolate_net_$inserted
  }
  puts "hold: $inserted short paths given a delay cell at their endpoint, away from a long path"
}

# Setup slack in ps under which a load counts as on a long path
proc flow_setup_guard {} {
  return 60.0
}

# Setup slack that the hold guard reads
# A session with the slow corner loaded reads it from the pin. The ECO stage's
# hold round loads the fast corner alone and reads flow_read_guard's list of
# the slow corner's pins under the guard instead, where a pin left out has at
# least the guard's slack.
proc flow_guard_slack {pin} {
  if {![info exists ::flow_guard_pins]} {
    return [get_property $pin slack_max]
  }
  set name [get_full_name $pin]
  return [expr {[dict exists $::flow_guard_pins $name] ? [dict get $::flow_guard_pins $name] : 1e30}]
}

# Read the slow corner's pins under the hold guard, as flow/time.tcl lists them
proc flow_read_guard {file} {
  set ::flow_guard_pins [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    set split [string last " " $line]
    set slack [string range $line [expr {$split + 1}] end]
    if {$split < 1 || ![string is double -strict $slack]} {
      error "guard: unreadable line in $file: $line"
    }
    dict set ::flow_guard_pins [string range $line 0 [expr {$split - 1}]] $slack
  }
  close $source
  if {[dict size $::flow_guard_pins] == 0} {
    error "guard: $file lists no pin"
  }
  puts "guard: [dict size $::flow_guard_pins] pins under the setup guard at the slow corner, from $file"
}

# Reserve room on the lower layers for global routing
# M2 carries most pin access and M3 and M4 the bank wires at the center, so the
# global router leaves them more slack than the upper layers.
proc flow_route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.15
}

# Fill the rows
# The decaps carry M1 shapes, so the router must see them rather than meet them
# afterwards. A gap takes the implant of its neighbours, so the SLVT fill
# cells are offered as well as the LVT ones.
proc flow_fill {} {
  set masters {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $masters
  check_placement -verbose
  global_connect
}

# Route in detail, then repair antennas on the detailed routes
# The kit has no diode cell, so only jumpers can repair a violation. Returns
# the router's violations and the antenna violations left.
proc flow_detailed_route {stage} {
  set reports $::build/reports
  flow_banner "$stage: detailed_route"
  detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
  puts "$stage: $violations routing violations, $antennas antenna violations on detailed routes"
  if {$antennas > 0} {
    repair_antennas -jumper_only -iterations 3
    detailed_route -output_drc $reports/$stage.drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/$stage.antenna.rpt]
    puts "$stage: $violations routing violations, $antennas antenna violations after antenna repair"
  }
  return [list $violations $antennas]
}

# Read the constraints with the flow's port hold margin
# Repair then leaves the port paths that much hold beyond the budgets, 5 ps
# unless the stage asks for another margin.
proc flow_read_sdc {{port_margin 5.0}} {
  set ::flow_port_hold_margin $port_margin
  set ::flow_pass_setup_margin 20.0
  uplevel #0 [list read_sdc $::env(FLOW_SDC)]
}

# Extract parasitics into a SPEF
# The cuts get the platform's via resistance per cut, which its technology LEF
# leaves out, so that the flow and sign-off time the same wires. V9 takes V8's.
proc flow_extract {spef} {
  set tech [[ord::get_db] getTech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}
