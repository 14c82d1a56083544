# Grassland-FDE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 47,000
cells = 94000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7; M8 and M9 belong to the chip's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop: the specification's figures at full rate
# and 1.0 GHz, scaled by 1.2 for the 1.2 GHz grade, whose workload runs a
# block every 641 cycles
[power.macro_mw]
fakeregfile_128x64 = 2.4
fakeram7_64x256 = 4.2
fakeram7_256x32 = 1.8

# Core clock, functional, 1.2 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Configuration clock, divided by 2 from clk outside, functional
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.060]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Samples, AXI4-Stream
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Channel link
[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# LLRs, AXI4-Stream
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Second-antenna pass-through
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Configuration, AXI4-Lite on cfg_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload at full input rate
[[goal]]
figure = "bench_block_cycles"
max = 600

# Isolated block, last sample beat to last LLR beat
[[goal]]
figure = "bench_latency_cycles"
max = 700

# Power at TT on the sustained workload, 1.2 GHz grade: release 2.0's dynamic
# power scaled by 1.2, its leakage as it is, and 1.7 mW for the grade's own
# registers and clock load (design review, finding G3)
[[goal]]
figure = "power_mw"
max = 84.0

# Outline of release 2.0, fixed at its RTL freeze and kept by the 1.2 GHz
# grade: 538 rows of 3,363 sites,
# a core of 181.602 x 145.260 um (1.25:1) at 45.4% utilization of the routed
# layout, a die of 183.762 x 147.420 um = 27,090 um2. The window admits this
# row count only: the legal counts next to it, 530 and 546 rows, give dies of
# about 26,300 and 27,900 um2.
[[goal]]
figure = "die_area_um2"
min = 26950
max = 27230
