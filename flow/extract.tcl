# Parasitics of a routed database of fde
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own, which writes nothing but the SPEF.
source [file dirname [info script]]/setup.tcl
read_db $::env(EXTRACT_DB)
flow_extract $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) from $::env(EXTRACT_DB)"
