# Flow checks on the placed design

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/fde/4_place.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc constraints/fde_$mode.sdc

# Print a result and count failures
set failures 0
proc report {ok name text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# Count warnings and errors in captured output
proc problems {text} {
  return [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $text]
}

puts "check_flow: reading $database in mode $mode"
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    report 0 inputs "$file is missing"
    puts "FAIL"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]

# Read the slow corner, every threshold voltage and the macros
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Read constraints
# Any warning while reading, such as a name that matches nothing, fails.
utl::teeStringBegin
set read_error [catch {source $sdc} message]
set found [problems [utl::teeStringEnd]]
if {$read_error} { lappend found $message }
report [expr {[llength $found] == 0}] constraints "$sdc read with [llength $found] warnings or errors [lrange $found 0 2]"

# Check for unconstrained endpoints
# In shift, OpenSTA passes no clock through an ICG whose SE is held at 1, so
# the registers behind clock gates look unclocked. The check runs in func only.
if {$mode eq "func"} {
  utl::teeStringBegin
  check_setup -verbose
  set found [problems [utl::teeStringEnd]]
  report [expr {[llength $found] == 0}] check_setup "[llength $found] warnings [lrange $found 0 2]"
}

# Check macros against the core, the rows' grid and each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set problem {}
  if {![$macro isPlaced]} { lappend problem "not placed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problem "outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problem "off the site grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      lappend problem "overlaps [$other getName]"
    }
  }
  report [expr {[llength $problem] == 0}] macro "[$macro getName] [join $problem {, }]"
}

# Check that every supply pin is connected
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $open] == 0}] supply_pins "[llength $open] supply pins unconnected [lrange $open 0 2]"

foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net} message]
  set found [problems [utl::teeStringEnd]]
  if {$grid_error} { lappend found $message }
  report [expr {[llength $found] == 0}] power_grid "$net [llength $found] warnings or errors [lrange $found 0 2]"
}

# Check legal placement
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
set found [problems [utl::teeStringEnd]]
if {$placement_error} { lappend found $message }
report [expr {[llength $found] == 0}] placement "[llength $found] warnings or errors [lrange $found 0 2]"

if {$failures} {
  puts "check_flow: $failures checks failed"
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
