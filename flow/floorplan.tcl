# Floorplan of fde
source [file dirname [info script]]/setup.tcl

flow_banner "floorplan: reading $build/1_synth.v"
read_verilog $build/1_synth.v
link_design fde
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each memory by its instance and master
proc find_memory {name master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name.*" [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one $master_name in $name, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach {name master_name} {
    u_bank0 fakeregfile_128x64 u_bank1 fakeregfile_128x64
    u_bank2 fakeregfile_128x64 u_bank3 fakeregfile_128x64
    u_chan fakeram7_256x32 u_wgt fakeram7_64x256
    u_llr0 fakeram7_64x256 u_llr1 fakeram7_64x256} {
  set memory($name) [find_memory $name $master_name]
  set master [$memory($name) getMaster]
  set width($name) [expr {double([$master getWidth]) / $dbu}]
  set height($name) [expr {double([$master getHeight]) / $dbu}]
}

# Set the outline
# Release 2.0 keeps 46% utilization at 1.25:1 on the recovered netlist. The
# north memories stay flush with the north edge on the 2.16 um memory grid only
# if the row count moves in steps of eight from release 1.1's 594. The
# recovered netlist synthesizes to 4,803.7 um2 and placed at 5,325.3 um2 of
# cells and 111.2 um2 of taps on this core. Release 1.1 grew by 444 um2 from
# placement to its final layout, so about 12,020 um2 with the 6,143.0 um2 of
# macros fills 46% of 26,130 um2, or 144.6 x 180.7 um at 1.25:1. The nearest
# legal count is 538 rows (145.26 um) and 3,363 sites (181.602 um, 1.2502:1),
# a die of 27,090 um2 with the 1.08 um margin.
set rows 538
set sites 3363

set site_width 0.054
set row_height 0.270
set memory_grid 2.16
set margin 1.08
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
if {fmod($margin + $core_height - $height(u_wgt) + 1e-6, $memory_grid) >= $row_height} {
  error "floorplan: $rows rows leave u_wgt off the memory grid"
}
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
puts [format "floorplan: core %.3f x %.3f um, %.3f:1, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

source $platform/openRoad/make_tracks.tcl

# Snap a memory corner to the site and memory grids
proc snap_x {x} {
  global x0 site_width
  return [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}]
}
proc snap_y {y} {
  global memory_grid
  return [expr {floor($y / $memory_grid + 1e-6) * $memory_grid}]
}

# Columns from west to east: framer, west banks, engine, east banks, demapper, LLR memories
# Release 1.1 shared the 150.3 um between its macro columns as 40.4 um of
# framer, 78.9 um of engine and 31.0 um of demapper, having given the room it
# added over run R5 to the engine and the demapper, where the bank wires and
# the LLR pins crowd. Those shares are kept on the narrower core, and the south
# band keeps its 33.0 um share of release 1.1's 160.38 um height.
set macro_columns [expr {2 * $width(u_bank0) + $width(u_llr0)}]
set column_scale [expr {($core_width - $macro_columns) / (200.286 - $macro_columns)}]
set framer_width [expr {40.4 * $column_scale}]
set demap_width [expr {31.0 * $column_scale}]
set south_band [expr {33.0 * $core_height / 160.38}]
puts [format "floorplan: framer %.2f um, demapper %.2f um, south band %.2f um" \
  $framer_width $demap_width $south_band]

set llr_x [snap_x [expr {$x1 - $width(u_llr0)}]]
set llr0_y [snap_y [expr {$y1 - $height(u_llr0)}]]
set llr1_y [snap_y [expr {$llr0_y - $height(u_llr1)}]]
set west_x [snap_x [expr {$x0 + $framer_width}]]
set east_x [snap_x [expr {$llr_x - $demap_width - $width(u_bank2)}]]
set wgt_x [snap_x [expr {$east_x + $width(u_bank2) - $width(u_wgt)}]]
set wgt_y [snap_y [expr {$y1 - $height(u_wgt)}]]
set chan_y [snap_y [expr {$y1 - $height(u_chan)}]]

# Stack the bank pairs midway between the south band and the north memories
set bank_pitch [expr {ceil($height(u_bank0) / $memory_grid - 1e-6) * $memory_grid}]
set bank_middle [expr {($y0 + $south_band + $wgt_y) / 2.0}]
set bank_ceiling [expr {min($chan_y, $wgt_y) - $memory_grid}]
set bank_low_y [snap_y [expr {min($bank_middle - $bank_pitch, $bank_ceiling - $bank_pitch - $height(u_bank0))}]]
set bank_high_y [expr {$bank_low_y + $bank_pitch}]

# Place the memories with their pin faces toward the logic they serve
# Every macro has its pins on its west edge, so MY turns them east.
set placement [list \
  u_bank0 $west_x $bank_high_y MY \
  u_bank1 $west_x $bank_low_y MY \
  u_bank2 $east_x $bank_high_y R0 \
  u_bank3 $east_x $bank_low_y R0 \
  u_chan $west_x $chan_y MY \
  u_wgt $wgt_x $wgt_y R0 \
  u_llr0 $llr_x $llr0_y R0 \
  u_llr1 $llr_x $llr1_y R0]
foreach {name x y orient} $placement {
  set inst $memory($name)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set placed_x [expr {double([$box xMin]) / $dbu}]
  set placed_y [expr {double([$box yMin]) / $dbu}]
  if {$placed_x < $x0 || $placed_y < $y0 || [$box xMax] > $x1 * $dbu || [$box yMax] > $y1 * $dbu} {
    error "floorplan: $name leaves the core"
  }
  puts [format "floorplan: %-7s %-18s at %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    $placed_x $placed_y [$inst getOrient]]
}

# Keep standard cells out of a narrow ring round each memory
set halo_x 1.08
set halo_y 0.54

# Reserve room in front of each pin face for hold buffers
# A soft blockage keeps global placement out and lets repair and legalization use it.
# Five BUFx2 cells an input, at half density, set its depth.
foreach {name x y orient} $placement {
  set inst $memory($name)
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set depth [expr {$halo_x + $inputs * 5 * 0.324 * 0.270 / 0.5 / $height($name)}]
  set box [$inst getBBox]
  if {$orient eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + round($depth * $dbu)}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - round($depth * $dbu)}] \
      [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
  puts [format "floorplan: %-7s %3d inputs, %.2f um kept for hold buffers" $name $inputs $depth]
}

# Cut rows round the memories and insert taps
flow_banner "floorplan: taps"
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Place the spare-cell islands
# Eight columns by six rows of islands keep a spare of each kind within about
# 25 um of every row point and come to about 1% of the recovered netlist's
# cell area. Release 1.1's nine by eight came to 1.44% of it (run R11).
source [file dirname [info script]]/spares.tcl
spare_place_islands $halo_x $halo_y 8 6

# Place pins by interface side
# East pins stay below the LLR memories and north pins keep clear of u_chan and u_wgt.
flow_banner "floorplan: pins"
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set chan_box [$memory(u_chan) getBBox]
set wgt_box [$memory(u_wgt) getBBox]
set llr_box [$memory(u_llr1) getBBox]
set chan_west [expr {[$chan_box xMin] / $dbu - 1.0}]
set chan_east [expr {[$chan_box xMax] / $dbu + 1.0}]
set wgt_west [expr {[$wgt_box xMin] / $dbu - 1.0}]
set llr_south [expr {[$llr_box yMin] / $dbu - 1.0}]
set pass_top [expr {$y0 + $south_band}]
set_io_pin_constraint -pin_names [port_names pt_in_*] -region left:$y0-$pass_top
set_io_pin_constraint -pin_names [port_names smp_*] -region left:$pass_top-$bank_high_y
set_io_pin_constraint -pin_names [port_names pt_out_*] -region right:$y0-$pass_top
set_io_pin_constraint -pin_names [port_names llr_*] -region right:$pass_top-$llr_south
set_io_pin_constraint -pin_names [port_names axil_*] -region top:$x0-$chan_west
set_io_pin_constraint -pin_names [concat [port_names chn_*] [port_names {clk cfg_clk rst_n cfg_rst_n}]] \
  -region top:$chan_east-$wgt_west
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Swap flops for scan flops
if {[file exists flow/scan.tcl]} {
  flow_banner "floorplan: scan flop swap"
  source flow/scan.tcl
  scan_replace_flops
} else {
  puts "floorplan: ********************************************************"
  puts "floorplan: flow/scan.tcl is missing, flops are NOT swapped for scan"
  puts "floorplan: ********************************************************"
}

report_design_area
write_db $build/2_floorplan.odb
flow_banner "floorplan: wrote $build/2_floorplan.odb"
