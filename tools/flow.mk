THREADS ?= 4

# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl threads $(THREADS)

# PLACE AND ROUTE
PNR = laypnr -threads $(THREADS) -no_splash -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_settings -gui -exit
TOOL_HOOKS = $(CURDIR)/tools/hooks
export TOOL_HOOKS

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
EQUIV = tools/equiv.sh
EQUIV_WALL_S ?= 3600
export EQUIV_WALL_S

# FOUR-STATE RESET CHECK
XCHECK = $(SIMULATOR) sim --top xeng_xcheck_tb --seed 1 -f

# TESTBENCH WITH ASSERTIONS
ASSERTION_RUN = $(SIMULATOR) sim --top xeng_tb --seed 1 -f

# SCAN SHIFT SIMULATION
# Gate level in four states, with the cells' specify blocks off.
SCAN_SHIFT_SLICE = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top xeng_scan_slice_tb --seed 1 -f
SCAN_SHIFT_TOP = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top xeng_scan_top_tb --seed 1 -f

# FOUR-STATE RESET CHECK ON A NETLIST
XCHECK_NETLIST = $(SIMULATOR) sim -nospecify --threads $(THREADS) --top xeng_xcheck_tb --seed 1 -f
