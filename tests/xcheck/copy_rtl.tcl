# RTL copy for Icarus

# Copy every source
lassign $argv source target fault
file mkdir $target
foreach path [glob $source/*.sv] {
  file copy -force $path $target
}

# Replace one exact text in a copied file
proc replace_once {file old new} {
  set path [file join $::target $file]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    puts "copy_rtl: $file does not hold exactly one '$old'"
    exit 1
  }
  set line [llength [split [string range $text 0 $first] "\n"]]
  set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  puts "copy_rtl: $file:$line: '[string trim $old]' -> '[string trim $new]'"
}

# Flatten three selects that Icarus rejects
# Icarus elaborates no variable index into a packed array of vectors when a
# bit or part select follows it, so these read the same bits by a shift.
replace_once fde_demap.sv {issue_offset[b][1]} {1'(issue_offset >> (2 * b + 1))}
replace_once fde_demap.sv {bank_rd_data[2'(read_base + word_offset(r))][32 * (r % 2) +: 32]} \
  {32'(bank_rd_data >> (64 * 2'(read_base + word_offset(r)) + 32 * (r % 2)))}
replace_once fde_llr_out.sv {buffer[drain_index][64 * beat +: 64]} {64'(buffer >> (256 * drain_index + 64 * beat))}

# Remove the reset of the AXI4-Lite write response valid
if {$fault eq "bvalid_no_reset"} {
  replace_once fde_regs.sv "      axil_bvalid <= 1'b0;\n" ""
} elseif {$fault ne ""} {
  puts "copy_rtl: unknown fault $fault"
  exit 1
}
