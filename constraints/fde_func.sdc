# Grassland-FDE functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
# cfg_clk is clk divided by 2 outside with rising edges aligned, so both clocks
# are timed together, with no clock groups.
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Time paths between the clocks with the configuration clock's margin, because
# the outside divider's jitter is on one end of every such path. Both ways get
# 30 ps more setup and hold uncertainty for the skew that the chip may leave
# between the clk and cfg_clk ports. Release 1.1 met the cfg_clk to clk hold at
# FF with +14.5 ps of slack, which held the chip to 14 ps of port skew, and
# release 2.0 allows 30 ps either way.
set_clock_uncertainty -setup 90 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 90 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off
# scan_en is 0 in functional operation, so the clock gates follow their
# functional enables. Shift paths into SI stay timed at this period, because
# the kit's scan flops check SI whatever SE holds.
set_case_analysis 0 [get_ports scan_en]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%, because their views are for the typical corner only
set sram_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Find the mean clock arrivals
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Take extra hold margin at the ports in the flow
# The flow sets flow_port_hold_margin while it repairs, so that the port
# registers keep that much hold slack beyond these budgets. Sign-off and the
# hand-off read the budgets as they stand.
set port_hold [expr {[info exists ::flow_port_hold_margin] ? -$::flow_port_hold_margin : 0}]

# Samples, AXI4-Stream slave
set_input_delay {*}$core -max 400 [get_ports {smp_tdata[*] smp_tvalid smp_tlast}]
set_input_delay {*}$core -min $port_hold [get_ports {smp_tdata[*] smp_tvalid smp_tlast}]
set_output_delay {*}$core -max 400 [get_ports smp_tready]
set_output_delay {*}$core -min $port_hold [get_ports smp_tready]

# Channel link
set_input_delay {*}$core -max 350 [get_ports {chn_data[*] chn_valid chn_hdr}]
set_input_delay {*}$core -min $port_hold [get_ports {chn_data[*] chn_valid chn_hdr}]
set_output_delay {*}$core -max 350 [get_ports chn_ready]
set_output_delay {*}$core -min $port_hold [get_ports chn_ready]

# LLRs, AXI4-Stream master
set_input_delay {*}$core -max 500 [get_ports llr_tready]
set_input_delay {*}$core -min $port_hold [get_ports llr_tready]
set_output_delay {*}$core -max 500 [get_ports {llr_tdata[*] llr_tvalid llr_tlast}]
set_output_delay {*}$core -min $port_hold [get_ports {llr_tdata[*] llr_tvalid llr_tlast}]

# Pass-through
# The flow sets flow_pass_setup_margin while it repairs at the clock tree and
# global route. The pt_in_valid select of the 128 hold multiplexers runs from
# the west pins to registers in the south-east, and its extracted slack moved
# by 20 ps between two global routes of one placement, so repair aims that far
# beyond the budget. Sign-off and the hand-off read the budget as it stands.
set pass_setup [expr {[info exists ::flow_pass_setup_margin] ? $::flow_pass_setup_margin : 0}]
set_input_delay {*}$core -max [expr {450 + $pass_setup}] [get_ports {pt_in_data[*] pt_in_valid}]
set_input_delay {*}$core -min $port_hold [get_ports {pt_in_data[*] pt_in_valid}]
set_output_delay {*}$core -max 450 [get_ports {pt_out_data[*] pt_out_valid}]
set_output_delay {*}$core -min $port_hold [get_ports {pt_out_data[*] pt_out_valid}]

# Configuration, AXI4-Lite on cfg_clk
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$config -max 1100 $axil_inputs
set_input_delay {*}$config -min $port_hold $axil_inputs
set_output_delay {*}$config -max 1100 $axil_outputs
set_output_delay {*}$config -min $port_hold $axil_outputs

# Resets, each in its own domain
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min $port_hold [get_ports rst_n]
set_input_delay {*}$config -max 500 [get_ports cfg_rst_n]
set_input_delay {*}$config -min $port_hold [get_ports cfg_rst_n]

# Scan ports
# Chain 23 holds the cfg_clk flops, so its ends are timed on cfg_clk.
set scan_inputs [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min $port_hold $scan_inputs
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min $port_hold $scan_outputs
set_input_delay {*}$config -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$config -min $port_hold [get_ports {scan_in[23]}]
set_output_delay {*}$config -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$config -min $port_hold [get_ports {scan_out[23]}]
