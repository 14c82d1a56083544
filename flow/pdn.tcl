# Power grid of fde
source [file dirname [info script]]/setup.tcl

flow_banner "pdn: reading $build/2_floorplan.odb"
read_db $build/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M9 keeps the chip grid's 21.6 um pitch and carries the block pins. M8 runs at
# half that pitch, on the chip's centres and midway between them, so that each
# M8 strap carries half the current from the M7 straps to M9. M8 takes no
# signal tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias for the DRC deck
# The default arrays put V6 cuts 34 nm apart against a 45 nm rule, and V8 arrays
# break the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach every memory supply pin
# The M4 supply stripes of each memory run its full width, so M5 straps across
# the memory touch every stripe. The straps are 1.35 um apart because each M5 to
# M6 via has only two cuts and a transform memory draws about 13 mA at 1.2 GHz.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros \
  -orient {R0 MY MX R180} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

flow_banner "pdn: building the grid"
pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
flow_banner "pdn: wrote $build/3_pdn.odb"
