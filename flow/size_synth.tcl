# Synthesized size by unit
yosys -import

set build $::env(SIZE_BUILD)
set top fde
if {[info exists ::env(SIZE_TOP)]} {
  set top $::env(SIZE_TOP)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set period_ps 833
file mkdir $build

# Unpack the slow LVT libraries for ABC
file mkdir $build/lib
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120
               SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  set packed [glob $platform/lib/NLDM/asap7sc7p5t_$group.lib*]
  set unpacked $build/lib/asap7sc7p5t_$group.lib
  if {[file extension $packed] eq ".gz"} {
    exec gzip -dc $packed > $unpacked
  } else {
    file copy -force $packed $unpacked
  }
  lappend cell_libs $unpacked
}
set seq_lib $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Use the flat synthesis's dont-use list
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs
set macros {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256}
foreach macro $macros {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$macro.lib
}

# Elaborate with one module per instance
puts "size: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top fde {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fde

# Cut another top out of the block, so that it keeps the parameters the block gives it
if {$top ne "fde"} {
  tee -q -o $build/top.txt select -list-mod $top\$fde.*
  set channel [open $build/top.txt]
  set instances [regexp -all -inline {\S+} [read $channel]]
  close $channel
  if {[llength $instances] != 1} {
    error "size: $top has [llength $instances] instances in fde, expected one"
  }
  puts "size: taking [lindex $instances 0] as top"
  hierarchy -top [lindex $instances 0]
  yosys rename -top $top
}
yosys proc
setattr -set keep 1 a:keep %ci1:+\$dff\[Q\] t:\$dff %i

# Keep each unit, every clock gate and the reset synchronizers as modules
# Everything below a unit, such as the weight unit's multipliers, is flattened into it.
set units {fde_framer fde_engine fde_cmul fde_butterfly fde_bank_rd_net fde_bank_wr_net
           fde_twiddle_rom fde_weight fde_demap fde_llr_out fde_ctrl fde_regs fde_passthru
           fde_reset_sync fde_clock_gate}
if {[info exists ::env(SIZE_UNITS)]} {
  set units $::env(SIZE_UNITS)
}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit\$*
}

# Map generic logic, flat inside each unit
puts "size: generic synthesis"
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Map flops and logic as the flat synthesis does
# These steps and the dont-use list repeat flow/synth.tcl, so a change there
# must be made here too.
extract_fa -fa
techmap -map [file dirname [info script]]/full_adders.v
techmap
opt -purge

puts "size: mapping flops"
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

puts "size: mapping logic"
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
  -constr $build/abc.constr -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report every module
tee -q -o $build/size_stat.txt stat {*}$liberty_args
puts "size: wrote $build/size_stat.txt"

# Sum standard cells, flops and area of each module
set module ""
set stat [open $build/size_stat.txt]
while {[gets $stat line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> module]} {
    if {$module eq "design hierarchy"} break
    set cells($module) 0
    set flops($module) 0
    set gates($module) 0
    set macro_cells($module) 0
    continue
  }
  if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
    set listed($module) $count
  }
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_L)$} $line -> count cell]} {
    incr cells($module) $count
    switch -glob -- $cell {
      DFF* { incr flops($module) $count }
      ICG* { incr gates($module) $count }
    }
  }
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell] && $cell in $macros} {
    incr macro_cells($module) $count
  }
  if {[regexp {Chip area for module '\\?(\S+)': ([0-9.]+)} $line -> name value]} {
    set area($name) $value
  }
}
close $stat

# Check that every cell of every module was read
foreach module [array names cells] {
  if {![info exists listed($module)] || ![info exists area($module)]} {
    error "size: no cell count or area for $module in $build/size_stat.txt"
  }
  set read [expr {$cells($module) + $macro_cells($module)}]
  if {$read != $listed($module)} {
    error "size: $module has $listed($module) cells in $build/size_stat.txt, $read of them read"
  }
}

# Check that every unit is there
foreach unit $units {
  if {![llength [array names cells $unit\$*]]} {
    error "size: no instance of $unit under $top in $build/size_stat.txt"
  }
}

# Name the unit of each module by its instance path
# Modules are named after their instance, such as fde_cmul$fde.u_engine.g_cmul[2].u_cmul.
# Below another top, each kept module type is a row of its own.
proc unit_of {module} {
  if {$module eq $::top} { return top_level }
  regexp {^([^$]+)\$[^.]+\.(.*)$} $module -> type path
  if {$::top ne "fde"} {
    return $type
  }
  if {$type eq "fde_cmul"} {
    return cmul[regsub {.*g_cmul\[(\d)\].*} $path {\1}]
  }
  return [dict get {fde_framer framer fde_engine engine fde_butterfly butterfly
    fde_bank_rd_net networks fde_bank_wr_net networks fde_twiddle_rom twiddle fde_weight weight
    fde_demap demapper fde_llr_out llr_output fde_ctrl control fde_reset_sync control
    fde_regs registers fde_passthru passthru fde_clock_gate clock_gate} $type]
}

set order {framer engine cmul0 cmul1 cmul2 cmul3 butterfly networks twiddle weight demapper
           llr_output control registers passthru clock_gate top_level}
if {$top ne "fde"} {
  set order [concat $units top_level]
}
foreach unit $order {
  set sum($unit) [list 0 0 0 0 0.0]
}
foreach module [array names cells] {
  set unit [unit_of $module]
  if {![info exists sum($unit)]} {
    error "size: $module is kept apart but has no row in the table"
  }
  lassign $sum($unit) unit_instances unit_cells unit_flops unit_gates unit_area
  set sum($unit) [list [expr {$unit_instances + 1}] [expr {$unit_cells + $cells($module)}] \
    [expr {$unit_flops + $flops($module)}] [expr {$unit_gates + $gates($module)}] \
    [expr {$unit_area + $area($module)}]]
}

# Write the table
# The columns are picked by position, so that one format serves both tables:
# clock gate cells by unit for the block, instances by sub-unit for another top.
if {$top eq "fde"} {
  set table_name size_units.txt
  set heading unit
  set line_format {%1$-12s %3$8s %4$8s %5$8s %6$10s}
} else {
  set table_name [regsub {^fde_} $top {}]_units.txt
  set heading sub_unit
  set line_format {%1$-22s %2$9s %3$8s %4$8s %6$10s}
}
set table [open $build/$table_name w]
set total_instances 0
set total_cells 0
set total_flops 0
set total_area 0.0
puts $table [format $line_format $heading instances cells flops gates area_um2]
foreach unit $order {
  lassign $sum($unit) unit_instances unit_cells unit_flops unit_gates unit_area
  puts $table [format $line_format $unit $unit_instances $unit_cells $unit_flops $unit_gates \
    [format %.1f $unit_area]]
  incr total_instances $unit_instances
  incr total_cells $unit_cells
  incr total_flops $unit_flops
  set total_area [expr {$total_area + $unit_area}]
}
puts $table [format $line_format total $total_instances $total_cells $total_flops - [format %.1f $total_area]]
close $table
puts "size: wrote $build/$table_name"
puts [format "size: %d cells, %d flops, %.1f um2 of cells by Liberty area, hierarchy kept at the units" \
  $total_cells $total_flops $total_area]
