# Gardiner-PA low-power release: the specification's limits
kind = "block"
kit  = "asap7"

# ceiling on synthesized cells: twice the planned 48,000
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each SRAM counted at 1.5 mW at full activity
[power]
macro_mw.fakeram7_128x64    = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64  = 1.5

[timing]
max_delay_ns = 1.176

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name      = "tile_cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "tri_*"
modes     = ["func"]
input_ns  = [0.0, 0.412]
output_ns = [0.0, 0.412]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# test pins and any port not named above; scan_en is held by case analysis
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- throughput
# one triangle per cycle on strips; on independent triangles, one per
# ceil(3 / lanes) cycles, which is one for 3 or 4 lanes and a half for 2
[[goal]]
figure = "strip_triangles_per_cycle"
value  = "bench_strip_triangles / bench_strip_cycles"
min    = 0.99

[[goal]]
figure = "list_triangles_per_lane_bound"
value  = "bench_list_triangles / bench_list_cycles / min(1, (bench_lanes - 1) / 2)"
min    = 0.99

# ---------------------------------------------------------------- outline
# fixed at RTL freeze: die 202.50 x 136.62 um (core 198.18 x 132.30 um at 53%
# utilization); the GPU top holds this outline, so it may neither grow nor shrink
[[goal]]
figure = "die_area_um2"
min    = 27665.0
max    = 27666.0

# ---------------------------------------------------------------- power
# block power on the whole sustained workload run, as release 1.1 takes it,
# at most 76 mW: 17% below release 1.1's 92.04 mW at the same clocks,
# outline and pins, and an estimate on the SRAMs' abstract models
[[goal]]
figure = "power_mw"
max    = 76.0
