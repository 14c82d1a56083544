# Grassland-FDE scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
# Both clock ports are driven from the tester at 100 MHz with rising edges
# aligned, so the clocks stay timed together as in functional mode.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Time paths between the clocks with the configuration clock's margin
set_clock_uncertainty -setup 60 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 60 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 8 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 -from [get_clocks cfg_clk] -to [get_clocks clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan on
# scan_en is 1 throughout shift, so every flop loads from SI and every clock
# gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Ports on clk
set core_inputs [get_ports {smp_tdata[*] smp_tvalid smp_tlast chn_data[*] chn_valid chn_hdr llr_tready pt_in_data[*] pt_in_valid rst_n scan_en}]
set core_outputs [get_ports {smp_tready chn_ready llr_tdata[*] llr_tvalid llr_tlast pt_out_data[*] pt_out_valid}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min $port_hold $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min $port_hold $core_outputs

# Ports on cfg_clk
# Chain 23 holds the cfg_clk flops, so its ends are timed on cfg_clk.
set config_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready cfg_rst_n scan_in[23]}]
set config_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid scan_out[23]}]
set_input_delay {*}$config -max 4000 $config_inputs
set_input_delay {*}$config -min $port_hold $config_inputs
set_output_delay {*}$config -max 4000 $config_outputs
set_output_delay {*}$config -min $port_hold $config_outputs
