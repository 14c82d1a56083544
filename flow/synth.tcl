# Synthesis of fde
yosys -import

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set period_ps 833

# Unpack the slow LVT and SLVT libraries
file mkdir $build/lib
set cell_libs {}
set slvt_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120
               SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
               AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120
               SIMPLE_SLVT_SS_nldm_211120} {
  set packed [glob $platform/lib/NLDM/asap7sc7p5t_$group.lib*]
  set unpacked $build/lib/asap7sc7p5t_$group.lib
  if {[file extension $packed] eq ".gz"} {
    exec gzip -dc $packed > $unpacked
  } else {
    file copy -force $packed $unpacked
  }
  if {[string match *_SLVT_* $group]} {
    lappend slvt_libs $unpacked
  } else {
    lappend cell_libs $unpacked
  }
}
set seq_lib $build/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Map only to cells with a scan twin
# DFFHQx4 has no scan twin, so flops map to DFFHQNx1 to x3. Scan flops, clock
# gates, latches and the weak xp cells are never inferred.
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFL* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
# Logic maps to LVT here. The SLVT cells are read as well, but only the flow
# places them, by a swap on the paths that still fail after placement, where
# the wires are known.
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$slvt_libs
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/$macro.lib
}

# Elaborate
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top fde {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top fde

# Keep registers marked keep, such as the write network's select copies
# Flop merging looks at the cells, not at the attribute on the register's wire.
yosys proc
setattr -set keep 1 a:keep %ci1:+\$dff\[Q\] t:\$dff %i

# Map generic logic, flat
puts "synth: generic synthesis"
synth -top fde -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Map full adders to FAx1
# ABC maps to single-output cells only, so a full adder would take two XOR2x2
# and a MAJx2 (0.45 um2) against FAx1's 0.20 um2. Half adders stay with ABC,
# because HAxp5 is one of the weak cells left out.
extract_fa -fa
techmap -map [file dirname [info script]]/full_adders.v
techmap
opt -purge

# Name each flop after the register bit it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
puts "synth: mapping flops"
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
# The ABC area script maps for delay with buffering and sizing, which met timing
# on multipliers better than the speed script.
puts "synth: mapping logic"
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

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and check
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# Summarize cells, flops and buffers
set cells 0
set flops 0
set buffers 0
set area 0.0
set stat [open $build/reports/synth_stat.txt]
while {[gets $stat line] >= 0} {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_L)$} $line -> count cell]} {
    incr cells $count
    switch -glob -- $cell {
      DFF* { incr flops $count }
      BUF* { incr buffers $count }
    }
  }
  regexp {Chip area for module .*: ([0-9.]+)} $line -> area
}
close $stat
puts [format "synth: %d cells, %d flops, %d buffers, %.1f um2 of cells by Liberty area" $cells $flops $buffers $area]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"

# Count the kept register copies
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
foreach {pattern expected what} {
  {u_engine\.g_write_bank\[\d\]\.g_write_half\[\d\]\.(?:source|load)\S*_reg } 24
    "write-select bits (8 lanes, 2 source bits and a load bit each)"
  {u_cmul\.g_four\.(?:u_(?:rr|ii|ri|ir)\.(?:one|two|sign)\S*|(?:rr|ii|ri|ir)_sign)_reg } 288
    "Booth digit selects (4 multipliers, 4 products, 6 digits, 3 selects each)"
  {u_(?:cfg_)?rst_sync\.g_copy\[\d\]\.stage2_reg } 8
    "reset synchronizer second-stage copies"
  {u_demap\.(?:g_level\[\d\]\.lane|g_quarter\[\d\]\.quarter)_mod16_reg } 12
    "demapper block_mod16 copies (8 level lanes, 4 word quarters)"
  {u_weight\.u_mul\.g_rows\[\d\]\.g_half\[\d\]\.take_(?:reciprocal|gain|hold)_reg } 12
    "weight multiplicand select copies (2 row groups, 2 halves, 3 selects each)"
} {
  set count [llength [regexp -all -inline $pattern $text]]
  puts "synth: $count of $expected $what"
  if {$count != $expected} {
    error "synth: expected $expected $what, found $count"
  }
}
