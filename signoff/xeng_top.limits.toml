kind = "block"
kit = "asap7"
cells = 56000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.735
uncertainty_ns = [0.008, 0.0221]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["vis_*", "trig_out"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 6.0

[[goal]]
figure = "column_cycles_per_block"
value = "bench_cycles_per_block * bench_tile_columns"
max = 6144

# Outline: two slice rows and one 11.88 um channel give the side, 525.96 um; the figure counts the bounding square
[[goal]]
figure = "die_area_um2"
max = 276640
