# Fingerprint of a routed database
source [file dirname [info script]]/eco_llr_common.tcl
read_db $::env(FINGERPRINT_DB)
lassign [eco_fingerprint [ord::get_db_block]] cells digest
set file [open $::env(FINGERPRINT_OUT) w]
puts $file "# Cells, masters, places and orientations of $::env(FINGERPRINT_NAME), written by make eco-fingerprint"
puts $file "cells $cells"
puts $file "sha256 $digest"
close $file
puts "fingerprint: $cells cells, sha256 $digest"
