include = "signoff/xeng_slice.limits.toml"
design = "designs/xeng_slice.json"

[files]
synth = "build/xeng_slice/synth.v"
def = "build/xeng_slice/eco709.def"
gds = "build/xeng_slice/eco709.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/xeng_slice.sdc"]
vars = { CLK_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/xeng_slice_shift.sdc"]

# The ECO revision runs clk at 709 ps. The included limits already hold an
# entry for clk at 735 ps, and the first entry that matches binds, so the
# mode's CLK_PERIOD sets the period and this goal holds it.
[[goal]]
figure = "period_ns"
max = 0.709

# The bench takes the first of its period arguments, so the workload runs
# at the ECO clock too.
[power]
workload = "test=workload +period_ns=0.709"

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

# The ECO round may only resize, swap thresholds, add buffers and move cells,
# on the base revision's routed layout.
[frozen]
start = "build/xeng_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
