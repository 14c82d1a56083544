# Cell kinds and units
set size_kinds {logic tie flop clock_gate clock_tree hold port_buffer repair spare tap fill macro}
set size_units {framer engine cmul0 cmul1 cmul2 cmul3 butterfly networks twiddle weight demapper
                llr_output control registers passthru}

# Sort an instance into its kind
# Names follow the tools: Yosys numbers its cells _N_, clock tree synthesis
# writes clkbuf, clkload and delaybuf, hold repair hold, port buffering input
# and output, and the floorplan names its spare cells spare. Any other buffer
# or inverter comes from repair.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} { return macro }
  if {[string match spare_* $name]} { return spare }
  switch -glob -- $master_name {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    SDF* - DFF* { return flop }
    ICG* { return clock_gate }
    TIE* { return tie }
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} { return clock_tree }
  if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock_tree
      }
    }
  }
  if {[regexp {^hold\d+$} $name]} { return hold }
  if {[regexp {^(input|output)\d+$} $name]} { return port_buffer }
  if {[regexp {^_\d+_$} $name]} { return logic }
  return repair
}

# Walk the netlist
proc sink_iterms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Name the unit that owns a register or clock gate
# Flat synthesis keeps the instance path in a register's name, except for an
# output register, which takes the name of the net it drives in the parent
# (u_engine.butterfly_out for the butterfly's, smp_tready_unit for the framer's).
set top_units {
  phase control fill_ready control fill_slot control status_clear registers status control
  last_started control fill_done framer block_count framer fr_ framer err_tlast_ framer
  smp_tready framer eng_ engine dm_ demapper out_llr_ llr_output llr_ llr_output
  set_ weight chn_ready weight err_rejected weight err_orphan weight err_cut weight
  axil_ registers cfg_mod16 registers pt_out_ passthru}

proc register_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_engine\.g_cmul\[(\d)\]} $name -> index]} { return cmul$index }
  if {[regexp {^u_engine\.(u_butterfly\.|butterfly_out)} $name]} { return butterfly }
  if {[regexp {^u_engine\.g_twiddle} $name]} { return twiddle }
  if {[regexp {^u_(rst_sync|cfg_rst_sync)\.} $name]} { return control }
  if {[regexp {^u_(\w+)\.} $name -> instance]} {
    return [dict get {framer framer engine engine weight weight demap demapper llr_out llr_output
      ctrl control regs registers passthru passthru} $instance]
  }
  foreach {prefix unit} $::top_units {
    if {[string match $prefix* $name]} { return $unit }
  }
  error "size: no unit for register $name"
}

# Name the unit whose logic feeds a register
# The operand registers and the write lanes of the engine, with the lanes' clock
# gates, are loaded straight from the bank networks.
proc feeding_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_engine\.operands|u_engine\.g_write_bank|eng_wr_data)} $name]} { return networks }
  return [register_unit $inst]
}

# Give each cell the unit of the registers it feeds
# Cells are labelled outward from the register data and enable pins, one level
# of logic at a time. A cell reached from several units takes the one with most
# loads at that level, or the first by name on a tie. Cells that feed no
# register, such as the memory port multiplexers and the scan paths, then take
# the unit of the labelled cells that feed them, in the same way.
proc label_level {frontier direction {pins {}}} {
  set votes [dict create]
  foreach inst $frontier {
    set label [expr {$direction eq "back" && [info exists ::feeding($inst)] ? $::feeding($inst) : $::unit($inst)}]
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[llength $pins] && [[$iterm getMTerm] getName] ni $pins} continue
      if {$direction eq "back" && [$iterm isInputSignal]} {
        lappend others [net_driver $net]
      } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
        foreach sink [sink_iterms $net] { lappend others [$sink getInst] }
      }
    }
    foreach other $others {
      if {$other eq "" || [info exists ::unit($other)]} continue
      if {$::kind_of($other) in {flop clock_gate macro clock_tree tap fill}} continue
      dict update votes $other tally {
        dict incr tally $label
      }
    }
  }
  set next {}
  dict for {other tally} $votes {
    set best ""
    set most 0
    dict for {candidate number} $tally {
      if {$number > $most || ($number == $most && $candidate < $best)} {
        set best $candidate
        set most $number
      }
    }
    set ::unit($other) $best
    lappend next $other
  }
  return $next
}

proc label_units {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {$::kind_of($inst) in {flop clock_gate}} {
      set ::unit($inst) [register_unit $inst]
      set ::feeding($inst) [feeding_unit $inst]
      lappend registers $inst
    }
  }

  # Start from the data and enable pins, so that scan paths go to the forward walk
  set frontier [label_level $registers back {D ENA}]
  while {[llength $frontier]} {
    set frontier [label_level $frontier back]
  }

  set frontier [array names ::unit]
  while {[llength $frontier]} {
    set frontier [label_level $frontier forward]
  }
}

# Sort every instance of a block
proc sort_kinds {block} {
  foreach inst [$block getInsts] {
    set ::kind_of($inst) [cell_kind $inst]
  }
}
