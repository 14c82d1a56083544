# Netlist of a placed database

# Read the database and write its netlist
puts "scan_sim: reading $::env(SCAN_SIM_DB)"
read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_NETLIST)
puts "scan_sim: wrote $::env(SCAN_SIM_NETLIST)"
