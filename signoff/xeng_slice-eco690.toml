include = "signoff/xeng_slice.limits.toml"
design = "designs/xeng_slice.json"

[files]
synth = "build/xeng_slice/synth.v"
def = "build/xeng_slice/eco690.def"
gds = "build/xeng_slice/eco690.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/xeng_slice.sdc"]
vars = { CLK_PERIOD = "690" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/xeng_slice_shift.sdc"]

# The speed grade runs clk at 690 ps. The included limits already hold an
# entry for clk at 735 ps, and the first entry that matches binds, so the
# mode's CLK_PERIOD sets the period and this goal holds it.
[[goal]]
figure = "period_ns"
max = 0.690

# The bench takes the first of its period arguments, so the workload runs
# at the speed grade's clock too.
[power]
workload = "test=workload +period_ns=0.690"

# Slice ports are registered on both sides of the boundary, so each side
# gets half of the period.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# The top's memory, which the slice's bench at the top level needs.
[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The rounds of both ECO revisions may only resize, swap thresholds, add
# buffers and move cells, counted against the base revision's routed layout.
[frozen]
start = "build/xeng_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
