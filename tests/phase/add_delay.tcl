# Unit copy with one more register at its memory port

lassign $argv source target unit
file mkdir $target
foreach path [glob $source/*.sv] {
  file copy -force $path $target
}

# Pick the ports to delay and the assertion that must catch them
# The enables are cleared in reset, and the address and data follow them.
switch -- $unit {
  framer {
    set file_name fde_framer.sv
    set label "// Check that every bank write falls on a side cycle"
    set assertion "assert (phase);"
    set enables {wr_en}
    set fields {wr_bank wr_addr wr_data}
  }
  demap-bank {
    set file_name fde_demap.sv
    set label "// Check that every bank read falls on a side cycle"
    set assertion "assert (phase);"
    set enables {bank_rd_en}
    set fields {bank_rd_addr}
  }
  demap-llr {
    set file_name fde_demap.sv
    set label "// Check that every LLR write falls on an engine cycle"
    set assertion "assert (!phase);"
    set enables {llr_wr_en}
    set fields {llr_wr_sel llr_wr_addr llr_wr_data}
  }
  weight {
    set file_name fde_weight.sv
    set label "// Check that every weight write falls on a side cycle"
    set assertion "assert (phase);"
    set enables {wgt_wr_en}
    set fields {wgt_wr_addr wgt_wr_data}
  }
  default {
    puts "add_delay: unknown unit '$unit'"
    exit 1
  }
}

# Print the reason and stop
proc fail {message} {
  puts "add_delay: $::file_name: $message"
  exit 1
}

set path [file join $target $file_name]
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

# Find the port list and the assertion block
set module_line [lsearch -regexp $lines {^module\s}]
if {$module_line < 0} {
  fail "no module line"
}
set header_end [lsearch -start $module_line -exact $lines ");"]
if {$header_end < 0} {
  fail "no line ');' closing the port list"
}
set label_lines [lsearch -all -exact $lines "  $label"]
if {[llength $label_lines] != 1} {
  fail "holds [llength $label_lines] lines '$label', expected one"
}
set label_line [lindex $label_lines 0]
set assertion_line -1
for {set index [expr {$label_line + 1}]} {$index < [llength $lines] && $index <= $label_line + 8} {incr index} {
  if {[string trim [lindex $lines $index]] eq $assertion} {
    set assertion_line $index
    break
  }
}
if {$assertion_line < 0} {
  fail "no '$assertion' in the block under '$label'"
}

# Read each port's packed range from its declaration
set ranges [dict create]
foreach port [concat $enables $fields] {
  set pattern [format {^\s*output\s+logic\s*((?:\[[^\]]*\]\s*)*)%s\s*,?\s*$} $port]
  set found [lsearch -all -regexp [lrange $lines $module_line $header_end] $pattern]
  if {[llength $found] != 1} {
    fail "declares output '$port' [llength $found] times in its port list, expected once"
  }
  set declaration [lindex $lines [expr {$module_line + [lindex $found 0]}]]
  regexp $pattern $declaration -> range
  dict set ranges $port [string trim $range]
  if {[lsearch -regexp $lines "\\m${port}_early\\M"] >= 0} {
    fail "already holds a signal ${port}_early"
  }
}

# Move every driver and use between the port list and the assertion block to an early copy
set body [join [lrange $lines [expr {$header_end + 1}] [expr {$label_line - 1}]] "\n"]
foreach port [concat $enables $fields] {
  set count [regsub -all "\\m$port\\M" $body "${port}_early" body]
  if {$count == 0} {
    fail "never drives port '$port' before the assertion block"
  }
  puts "add_delay: $file_name: $port delayed by one register, $count references moved to ${port}_early"
}

# Declare the early copies and register the ports from them
set declarations {}
foreach port [concat $enables $fields] {
  set range [dict get $ranges $port]
  lappend declarations "  logic [string trim "$range ${port}_early"];"
}
set stage [list "  // Delay the memory port by one register" "  always_ff @(posedge clk) begin" "    if (rst) begin"]
foreach port $enables {
  lappend stage "      $port <= '0;"
}
lappend stage "    end else begin"
foreach port $enables {
  lappend stage "      $port <= ${port}_early;"
}
lappend stage "    end" "  end" "" "  always_ff @(posedge clk) begin"
foreach port $fields {
  lappend stage "    $port <= ${port}_early;"
}
lappend stage "  end" ""

set head [lrange $lines 0 $header_end]
set tail [lrange $lines $label_line end]
set lines [concat $head $declarations [list ""] [split $body "\n"] $stage $tail]
set channel [open $path w]
puts -nonewline $channel [join $lines "\n"]
close $channel

# Report where the assertion now stands
set moved [expr {[llength $lines] - [llength $tail] + $assertion_line - $label_line}]
if {[string trim [lindex $lines $moved]] ne $assertion} {
  fail "lost '$assertion' while adding the stage"
}
puts "add_delay: phase assertion at $file_name:[expr {$moved + 1}]"
