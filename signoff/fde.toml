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
