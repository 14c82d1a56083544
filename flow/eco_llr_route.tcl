# Routing of the release 1.2 ECO's nets
set ::env(FLOW_CORNERS) slow
source [file dirname [info script]]/setup.tcl
set ::build $::env(ECO_OUT)
file mkdir $::build/reports

# Read the scratch DEF
# Every net but the ECO's is special wiring there, so the router sees the rest
# of release 1.1 as fixed shapes and routes only the nets left regular.
flow_banner "eco_llr_route: reading $::env(ECO_SCRATCH_DEF)"
read_def $::env(ECO_SCRATCH_DEF)
flow_wires
flow_route_adjustments

# Keep the new wires on M2 to M4
# The change then adds no shape above M4. The longest new net runs about
# 70 um, which M4 carries well within the lanes' slack.
set_routing_layers -signal M2-M4

# Route globally, then in detail
global_route -allow_congestion -verbose
lassign [flow_detailed_route eco_llr_route] violations antennas
write_def $::env(ECO_ROUTED_DEF)
if {$violations > 0 || $antennas > 0} {
  error "eco_llr_route: $violations routing violations and $antennas antenna violations"
}
flow_banner "eco_llr_route: wrote $::env(ECO_ROUTED_DEF)"
