# Parasitics of the routed database of fde, for the ECO stage
# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own, which writes nothing but the SPEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
read_db $build/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
puts "eco_extract: wrote $build/5_route.spef"
