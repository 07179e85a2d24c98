kind = "block"
kit = "asap7"
cells = 116000

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.735
uncertainty_ns = [0.008, 0.0221]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 4.0

# Outline at 62% starting utilization: core 149.472 x 250.56 um, die 153.792 x 254.88 um
[[goal]]
figure = "die_area_um2"
max = 39200
