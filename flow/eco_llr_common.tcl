# Procedures of the release 1.2 ECO

# Hash every cell with its master, place and orientation
proc eco_fingerprint {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set digest [lindex [exec sha256sum << [join [lsort $lines] \n]] 0]
  return [list [llength $lines] $digest]
}

# Stop unless the database holds release 1.1's cells in release 1.1's places
proc eco_check_fingerprint {file} {
  set recorded {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(cells|sha256) (\S+)$} $line -> key value]} { dict set recorded $key $value }
  }
  close $handle
  if {![dict exists $recorded cells] || ![dict exists $recorded sha256]} {
    error "eco: $file holds no cell count and hash"
  }
  lassign [eco_fingerprint [ord::get_db_block]] cells digest
  if {$cells != [dict get $recorded cells] || $digest ne [dict get $recorded sha256]} {
    error "eco: the start is not release 1.1: $cells cells, sha256 $digest, recorded [dict get $recorded cells] cells, sha256 [dict get $recorded sha256]"
  }
  puts "eco: the start matches release 1.1, $cells cells, sha256 $digest"
}

# Tell whether a spare is unused
# Its output is open and its inputs are on its island's tie nets.
proc eco_spare_free {block name island} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: spare $name is not in the database" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list spare_${island}_lo spare_${island}_hi])} { return 0 }
  }
  return 1
}

# Connect a spare's pins to nets
proc eco_wire {block name pins nets} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach pin $pins net $nets {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  puts "eco: $name ([[$inst getMaster] getName]) [join [lmap pin $pins net $nets {format %s=%s $pin [$net getName]}] {, }]"
}

# Read a list of names, one a line, with comments
proc eco_read_list {file} {
  set names {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend names $line }
  }
  close $handle
  return $names
}

# List the masters that have no timing view
proc eco_physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# Read a DRC report and keep the violations between a changed net and another
# Each is returned as its layer, box in database units, type and nets. A
# marker on one net alone is left out, because the router leaves such markers
# across the whole block.
proc eco_changed_violations {report names dbu} {
  set violations {}
  set handle [open $report]
  set type ""
  set nets {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources { regsub {^net:} $source {} }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
      set changed 0
      if {[llength [lsort -unique $nets]] < 2} continue
      foreach net $nets {
        if {[string map {\\ {}} $net] in [lmap name $names { string map {\\ {}} $name }]} { set changed 1 }
      }
      if {$changed} {
        lappend violations [list $layer [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
          [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] [string map {" " _} $type] {*}$nets]
      }
    }
  }
  close $handle
  return $violations
}
