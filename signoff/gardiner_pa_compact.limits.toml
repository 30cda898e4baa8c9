# Gardiner-PA compact derivative: the specification's limits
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
# the derivative's slot is at least 15% smaller than the 850 MHz block's die
# of 27,665.55 um2 and still about 1.5 times wider than tall; the outline is
# derived in the derivative's floorplan
[[goal]]
figure = "die_area_um2"
max    = 23500.0
