# Engine copy with one more write stage

lassign $argv source target
file mkdir $target
foreach path [glob $source/*.sv] {
  file copy -force $path $target
}

# Replace one exact text in the copied engine
proc replace_once {old new} {
  set path [file join $::target fde_engine.sv]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    puts "add_stage: fde_engine.sv does not hold exactly one '[string trim $old]'"
    exit 1
  }
  set line [llength [split [string range $text 0 $first] "\n"]]
  set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "add_stage: fde_engine.sv:$line: '[string trim [lindex [split $old "\n"] 0]]' replaced"
}

# Declare the extra stage
replace_once "  logic            pair_placed;\n" \
  "  logic            pair_placed;\n  logic            placed_late;\n  logic \[3:0\]\[6:0\] words_early;\n"

# Delay the write enable
replace_once "      write_valid <= 1'b0;\n" "      placed_late <= 1'b0;\n      write_valid <= 1'b0;\n"
replace_once "      write_valid <= pair_placed;\n" "      placed_late <= pair_placed;\n      write_valid <= placed_late;\n"

# Delay the write addresses
replace_once "    write_words <= pair_words(stage_token\[8\].pass_number, stage_token\[8\].counter, stage_token\[8\].slot_number);\n  end\n" \
  "    words_early <= pair_words(stage_token\[8\].pass_number, stage_token\[8\].counter, stage_token\[8\].slot_number);\n  end\n\n  always_ff @(posedge clk) begin\n    write_words <= words_early;\n  end\n"

# Delay the lane data
replace_once "      assign bank_wr_data\[b\]\[32*h +: 32\] = lane;\n" \
  "      logic \[31:0\] lane_late;\n\n      always_ff @(posedge clk) begin\n        lane_late <= lane;\n      end\n\n      assign bank_wr_data\[b\]\[32*h +: 32\] = lane_late;\n"

# Report where the phase assertion now stands
set channel [open [file join $target fde_engine.sv]]
set lines [split [read $channel] "\n"]
close $channel
set found [lsearch -all -exact $lines "      assert (!phase);"]
if {[llength $found] != 1} {
  puts "add_stage: fde_engine.sv holds [llength $found] phase assertions, expected one"
  exit 1
}
puts "add_stage: phase assertion at fde_engine.sv:[expr {[lindex $found 0] + 1}]"
