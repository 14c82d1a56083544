# Grassland-FDE sign-off configuration
include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

# Clocks timed together: cfg_clk is clk divided by 2 outside, edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/fde/1_synth.v"
odb = "build/fde/6_final.odb"
gds = "build/fde/6_final.gds"

# Macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_shift.sdc"]

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and the chains are stitched after global placement"

# Ports that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]", "smp_tdata[12]", "smp_tdata[13]", "smp_tdata[14]", "smp_tdata[15]", "smp_tdata[28]", "smp_tdata[29]", "smp_tdata[30]", "smp_tdata[31]", "smp_tdata[44]", "smp_tdata[45]", "smp_tdata[46]", "smp_tdata[47]", "smp_tdata[60]", "smp_tdata[61]", "smp_tdata[62]", "smp_tdata[63]"]
reason = "the interface ignores address bits 1:0, write data above bit 6 and strobes above bit 0 (no writable bit lies there), and bits 15:12 of each 16-bit sample lane, which carry no sample"

# Threshold rounding one below the half step, and at the largest threshold, which the pool's sets
# never reach
[[extra_bench]]
top = "fde_threshold_tb"
files = ["tests/fde_threshold_tb.sv"]
plusargs = ["+test=threshold", "+test=threshold_peak"]

# Sink held while blocks keep arriving, so that all four slots fill
[[extra_bench]]
top = "fde_slots_tb"
files = ["tests/fde_slots_tb.sv"]
plusargs = ["+test=slots"]

# Weight-set register edges and chn_ready timed to one clk edge, from both sides and both phases
[[extra_bench]]
top = "fde_set_edge_tb"
files = ["tests/fde_set_edge_tb.sv"]
plusargs = ["+test=set_edge"]
