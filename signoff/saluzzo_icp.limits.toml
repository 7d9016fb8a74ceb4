# Saluzzo-ICP block targets, from the block's requirement sheet
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram7_2048x39 = 3.0   # index bank
macro_mw.fakeram_256x128 = 2.0    # surfel bank

[timing]
max_delay_ns = 1.0             # crossings between clk and cfg_clk, reset pins

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["surfel_*", "pixel_*", "map_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pair_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 15

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["dft_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_render_cycles"          # 1,024 surfels at 0.75 surfels per cycle
max = 1365

[[goal]]
figure = "bench_assoc_interval"         # cycles per scan pixel, planned 2
min = 1
max = 4

[[goal]]
figure = "assoc_tile_excess_cycles"     # a tile of 8,192 pixels takes 8,192 intervals
value = "bench_assoc_cycles - 8192 * bench_assoc_interval"
max = 16

[[goal]]
figure = "bench_pair_latency"           # input register to output register
max = 16

# OUTLINE
# Fixed at RTL freeze from 54% starting utilization: frozen cell area 8,783.9 um2
# and eight macros of 19,165.8 um2 give a 51,759 um2 core, snapped to a
# 256.608 x 205.200 um core inside a 260.928 x 209.520 um die (54,669.6 um2),
# the SoC floorplan slot.
[[goal]]
figure = "die_area_um2"
min = 54400
max = 54950
