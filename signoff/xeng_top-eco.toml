include = "signoff/xeng_top.limits.toml"
design = "design.json"

# The ECO revision's layout. The flow reads the parasitics of its first round's layout from a run with
# -D eco=eco709_1 --only parasitics.
[vars]
eco = "eco709"

[files]
synth = "build/xeng_top/synth.v"
def = "build/xeng_top/$eco.def"
gds = "build/xeng_top/$eco.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/xeng_top.sdc"]
vars = { CLK_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/xeng_top_shift.sdc"]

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

# Scan pins are timed in function too, on the clock of their chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "xeng_slice"
lef = "build/xeng_slice/views_eco709/xeng_slice.lef"
report = "build/signoff/xeng_slice-eco/report.json"
gds = "build/xeng_slice/eco709.gds"
lib = { slow = "build/xeng_slice/views_eco709/xeng_slice_SS.lib", typical = "build/xeng_slice/views_eco709/xeng_slice_TT.lib", fast = "build/xeng_slice/views_eco709/xeng_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# No register has a writable field above bit 19 (the thresholds are the
# widest), so synthesis drops those write data bits.
[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field above bit 19, so these write data bits are read by nothing"

# CROSSINGS
# The four-phase handshake: the request into clk, the acknowledge into
# reg_clk, each through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.port_req"]
reason = "request and acknowledge of the register port"

# Address, direction and write data are held by the register port from
# before the request rises until the acknowledge, and captured in clk only
# when the synchronized request rises. Read data is held by the core while
# the acknowledge is up, and captured in reg_clk when the synchronized
# acknowledge rises.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_we", "u_reg_port.port_wdata", "u_reg_port.port_addr", "u_reg_port.core_rdata"]
reason = "held fields of the four-phase handshake, loaded on the synchronized request or acknowledge"

# The register after the core reset synchronizer also takes the pin through
# the scan test bypass (test_mode), so the search sees the pin reach it in
# one stage. In function test_mode is 0 and it takes the synchronizer.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_resets.core_rst_n"]
modes = ["func"]
reason = "scan test bypass of the reset synchronizers; in function the register takes the synchronizer's output"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in every domain that uses it"

# The ECO round may only resize, swap thresholds, add buffers and move cells,
# on the base revision's routed layout.
[frozen]
start = "build/xeng_top/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
