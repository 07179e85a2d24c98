include tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff
SIGNOFF_DIR ?= signoff
export FLOW_HOME PLATFORM_DIR THREADS

# CLOCK
# The netlist is built for the ECO clock from the start, so that the frozen netlist closes both revisions.
CLK_PERIOD ?= 735
SYNTH_PERIOD ?= 709
export CLK_PERIOD

# SOURCES
packages_first = $(sort $(filter %_pkg.sv,$(1))) $(sort $(filter-out %_pkg.sv,$(1)))
COMMON_RTL = $(call packages_first,$(wildcard rtl/common/*.sv))
SLICE_RTL = $(COMMON_RTL) $(call packages_first,$(wildcard rtl/slice/*.sv))
TOP_RTL = $(SLICE_RTL) $(call packages_first,$(wildcard rtl/top/*.sv))

# RELEASED RTL
# Every revision's layout was built from the RTL as released, which is rtl/ without the engine mend of
# eco/engine. The top's layout stages read a copy of it with the mend taken back, and each revision's mend
# round patches the mend into its routed top (flow/engine.mk).
RELEASED_DIR = build/released
ENGINE_PATCH = eco/engine/rtl.patch
RELEASED_TOP_RTL = $(addprefix $(RELEASED_DIR)/,$(TOP_RTL))

$(RELEASED_DIR)/sources.inputs: FORCE
	$(call stamp,$@,$(TOP_RTL) $(ENGINE_PATCH),)

# The patch must come off exactly, without fuzz.
$(RELEASED_DIR)/sources.done: $(RELEASED_DIR)/sources.inputs
	@rm -rf $(RELEASED_DIR)/rtl
	@cp -r rtl $(RELEASED_DIR)/
	patch --quiet --reverse --fuzz=0 --no-backup-if-mismatch -d $(RELEASED_DIR) -p1 < $(ENGINE_PATCH)
	@touch $@

$(RELEASED_TOP_RTL): $(RELEASED_DIR)/sources.done ;

# LEVELS
LEVELS = xeng_slice xeng_top

# The ECO revision raises clk from 735 ps to 709 ps by a round on each level's routed database, and the
# speed grade to 690 ps by rounds on the ECO revision's.
ECO_PERIOD ?= 709
ECO_STAGE ?= eco709
SPEED_PERIOD ?= 690
SPEED_STAGE ?= eco690
# Each revision's top layout is the engine mend's round on that revision's routed top (flow/engine.mk).
BASE_TOP_STAGE = mend735
ECO_TOP_STAGE = mend709
SPEED_TOP_STAGE = mend690
# The forced freeze revision patches the ECO revision's top at 709 ps.
FREEZE_STAGE ?= freeze709
xeng_slice_RTL = $(SLICE_RTL)
xeng_slice_MEMORIES = fakeram_256x64 fakeram_256x128
xeng_slice_BLACKBOXES =
xeng_slice_CLOCKS = clk
xeng_slice_SHORT = slice
xeng_top_RTL = $(RELEASED_TOP_RTL)
xeng_top_MEMORIES = fakeram7_256x256
xeng_top_BLACKBOXES = xeng_slice
xeng_top_CLOCKS = clk reg_clk
xeng_top_SHORT = top

# Placed layouts, when the layout stages have made them.
xeng_slice_PLACED ?= build/xeng_slice/place.def
xeng_top_PLACED ?= build/xeng_top/place.def
xeng_slice_FLOORPLAN ?= build/xeng_slice/floorplan.def
xeng_top_FLOORPLAN ?= build/xeng_top/floorplan.def

.PHONY: all synth synth-slice synth-top equiv equiv-slice equiv-top early early-slice early-top \
	checks checks-slice checks-top checks-fail xcheck xcheck-fail assertions assertions-fail ci FORCE
all: synth

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,WORDS) rewrites FILE only when the inputs' contents or the words change, so
# stages follow content and not the dates of a restored build folder. Synthesis gives the same netlist at
# any thread count, so the count stays out of its words.
define stamp
@mkdir -p $(dir $(1))
@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
define synthesis_rules
build/$(1)/synth.inputs: FORCE $$($(1)_RTL)
	$$(call stamp,$$@,$$($(1)_RTL) flow/constraints/$(1).sdc tools/synth.tcl,$$(filter-out $$(THREADS),$$(SYNTH)) $$(SYNTH_PERIOD) $$($(1)_MEMORIES) $$($(1)_BLACKBOXES))

build/$(1)/synth.v: build/$(1)/synth.inputs
	@echo "synthesis of $(1) at $$(SYNTH_PERIOD) ps"
	@$$(SYNTH) top $(1) out build/$(1) rtl "$$($(1)_RTL)" sdc flow/constraints/$(1).sdc \
		memories "$$($(1)_MEMORIES)" blackboxes "$$($(1)_BLACKBOXES)" period $$(SYNTH_PERIOD) \
		> build/$(1)/synth.log 2>&1 || { tail -30 build/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' build/$(1)/synth.log
	@$$(PYTHON) flow/checks/cell_mix.py build/$(1)/synth.v --top $(1) | tee build/$(1)/cell_mix.txt

synth-$$($(1)_SHORT): build/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: synth-slice synth-top

# $(call top_synthesis,DIR,RTL,NAME,INPUTS) synthesizes the top from the files RTL into DIR/xeng_top with
# the released top's script and settings, once INPUTS, which write RTL, are made.
define top_synthesis
$(1)/xeng_top/synth.inputs: FORCE $(4)
	$$(call stamp,$$@,$(2) flow/constraints/xeng_top.sdc tools/synth.tcl,$$(filter-out $$(THREADS),$$(SYNTH)) $$(SYNTH_PERIOD) $$(xeng_top_MEMORIES) $$(xeng_top_BLACKBOXES))

$(1)/xeng_top/synth.v: $(1)/xeng_top/synth.inputs
	@echo "synthesis of $(3) at $$(SYNTH_PERIOD) ps"
	@$$(SYNTH) top xeng_top out $(1)/xeng_top rtl "$(2)" sdc flow/constraints/xeng_top.sdc \
		memories "$$(xeng_top_MEMORIES)" blackboxes "$$(xeng_top_BLACKBOXES)" period $$(SYNTH_PERIOD) \
		> $(1)/xeng_top/synth.log 2>&1 || { tail -30 $(1)/xeng_top/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/xeng_top/synth.log
	@$$(PYTHON) flow/checks/cell_mix.py $$@ --top xeng_top | tee $(1)/xeng_top/cell_mix.txt
endef

# EQUIVALENCE
# EQUIV_NETLIST_<level> may name a placed netlist (build/<level>/place.v, written from its database) or a
# routed one (build/<level>/final_proof.v), whose chains must be stitched.
define equivalence_rules
EQUIV_NETLIST_$(1) ?= build/$(1)/synth.v
equiv_$(1) = build/$(1)/equiv_$$(basename $$(notdir $$(EQUIV_NETLIST_$(1))))

$$(equiv_$(1)).inputs: FORCE $$(EQUIV_NETLIST_$(1))
	$$(call stamp,$$@,$$(EQUIV_NETLIST_$(1)) $$($(1)_RTL) $$(EQUIV) tools/equiv_job.yaml flow/equiv/drop_ports.py,$$(EQUIV_WALL_S))

$$(equiv_$(1)).pass: $$(equiv_$(1)).inputs $$(EQUIV_NETLIST_$(1))
	@rm -f $$@
	@echo "equivalence of $$(EQUIV_NETLIST_$(1)) with the RTL"
	@RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" MEMORIES="$$($(1)_MEMORIES)" \
		CLOCKS="$$($(1)_CLOCKS)" HINTS=build/$(1)/hints \
		$$(EQUIV) $(1) $$(EQUIV_NETLIST_$(1)) $$(equiv_$(1)) > $$(equiv_$(1)).log 2>&1 \
		|| { tail -20 $$(equiv_$(1)).log; exit 1; }
	@grep -i 'verdict' $$(equiv_$(1)).log | tail -1 | tee $$@

equiv-$$($(1)_SHORT): $$(equiv_$(1)).pass

build/$(1)/%.v: build/$(1)/%.odb flow/equiv/netlist.tcl flow/equiv/gate_copies.tcl
	LAYOUT_DB=$$< LAYOUT_NETLIST=$$@ $$(PNR) flow/equiv/netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# The proof's copy of a netlist from the tree on, with the tree's clock gate copies taken back onto their
# gates. The layout's own netlist keeps them.
build/$(1)/%_proof.v: build/$(1)/%.odb flow/equiv/netlist.tcl flow/equiv/gate_copies.tcl
	LAYOUT_DB=$$< LAYOUT_NETLIST=$$@ $$(PNR) flow/equiv/netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep '^gate copies:' $$@.log
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equiv: equiv-slice equiv-top

# EARLY SIGN-OFF
# Constraints are judged on the placed layout where there is one, else on the netlist.
define early_rules
early-$$($(1)_SHORT): $$(if $$(wildcard $$($(1)_PLACED)),,build/$(1)/synth.v)
	$$(SIGNOFF) run $$(SIGNOFF_DIR)/$(1).toml --early $$(firstword $$(wildcard $$($(1)_PLACED)) build/$(1)/synth.v)
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: early-slice early-top

# OWN CHECKS
include flow/checks/checks.mk

# SIMULATION MODELS
# The kit's memory models OR a write into the old word. The run-time copies write it plainly, as the
# memories do.
SIM_DIR = build/sim
SIM_MEMORIES = $(addprefix $(SIM_DIR)/lib/,fakeram_256x64.v fakeram_256x128.v fakeram7_256x256.v)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/lib/%.v: $(PLATFORM_DIR)/verilog/%.v
	@mkdir -p $(dir $@)
	sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@

# No control output may be unknown once reset has acted, in four-state simulation.
xcheck: $(SIM_MEMORIES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MEMORIES) $(CELL_MODELS) tb/xeng_xcheck_tb.sv > $(SIM_DIR)/xcheck.f
	$(XCHECK) $(SIM_DIR)/xcheck.f > $(SIM_DIR)/xcheck.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck.log; exit 1; }
	@tail -3 $(SIM_DIR)/xcheck.log

# The trigger's latency assertions, which the sign-off bench build leaves out, run in the
# four-state simulator on the trigger run of the testbench.
assertions: $(SIM_MEMORIES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MEMORIES) $(CELL_MODELS) tb/xeng_model.sv tb/xeng_tb.sv > $(SIM_DIR)/bench.f
	$(ASSERTION_RUN) $(SIM_DIR)/bench.f +test=trigger +period_ns=0.735 > $(SIM_DIR)/assertions.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/assertions.log; exit 1; }
	@grep -E 'BENCH (PASS|FAIL)' $(SIM_DIR)/assertions.log | tail -1
	@grep -q 'BENCH PASS' $(SIM_DIR)/assertions.log

# The same run on a copy whose pin assertion expects the trigger a cycle early must fail.
ASSERTION_BAD = $(SIM_DIR)/bad_assertion/xeng_trigger.sv
$(ASSERTION_BAD): rtl/top/xeng_trigger.sv
	@mkdir -p $(dir $@)
	sed -e 's/!rearm_request, 3))/!rearm_request, 2))/' $< > $@
	@grep -q '!rearm_request, 2))' $@

assertions-fail: $(SIM_MEMORIES) $(ASSERTION_BAD)
	@printf '%s\n' $(filter-out rtl/top/xeng_trigger.sv,$(TOP_RTL)) $(ASSERTION_BAD) $(SIM_MEMORIES) $(CELL_MODELS) \
		tb/xeng_model.sv tb/xeng_tb.sv > $(SIM_DIR)/bench_bad.f
	@if $(ASSERTION_RUN) $(SIM_DIR)/bench_bad.f +test=trigger +period_ns=0.735 > $(SIM_DIR)/assertions_bad.log 2>&1; then \
		echo "assertions-fail: the run passed with a wrong latency assertion"; exit 1; fi
	@grep -m2 -iE 'assert|error' $(SIM_DIR)/assertions_bad.log
	@echo "assertions-fail: failed as it should"

# The same check on a copy whose trigger pin is never driven after reset must fail.
XCHECK_BAD = $(SIM_DIR)/bad/xeng_trigger.sv
$(XCHECK_BAD): rtl/top/xeng_trigger.sv
	@mkdir -p $(dir $@)
	sed -e 's/trig_out   <= trig_stage;/trig_out   <= 1'"'"'bx;/' $< > $@
	@grep -q "trig_out   <= 1'bx;" $@

xcheck-fail: $(SIM_MEMORIES) $(XCHECK_BAD)
	@printf '%s\n' $(filter-out rtl/top/xeng_trigger.sv,$(TOP_RTL)) $(XCHECK_BAD) $(SIM_MEMORIES) $(CELL_MODELS) \
		tb/xeng_xcheck_tb.sv > $(SIM_DIR)/xcheck_bad.f
	@if $(XCHECK) $(SIM_DIR)/xcheck_bad.f > $(SIM_DIR)/xcheck_bad.log 2>&1; then \
		echo "xcheck-fail: the check passed a design with an undriven trigger pin"; exit 1; fi
	@grep -m2 ERROR $(SIM_DIR)/xcheck_bad.log
	@echo "xcheck-fail: failed as it should"

# LAYOUT
include flow/layout.mk

# The layout stages write a DEF beside each database.
$(foreach level,$(LEVELS),$(foreach stage,floorplan place,$(eval build/$(level)/$(stage).def: build/$(level)/$(stage).odb ;)))

# LANDING CHECKS
ci:
	THREADS=8 flow/ci.sh

FORCE:

# SCAN SHIFT
# Each level's last netlist shifts a random pattern through every chain from unknown flops, and every chain
# must give it back after exactly its length in the layout's scan report. The top links the slice netlist,
# and its chains 4k to 4k+3 take the lengths of the slice's chains 0 to 3.
SCAN_DIR = build/scan
scan_last_xeng_slice = final
scan_last_xeng_top = $(BASE_TOP_STAGE)
scan_netlist = $(firstword $(wildcard build/$(1)/$(scan_last_$(1)).v) build/$(1)/place.v)
scan_lengths = sed -n 's/^scan_in\[\([0-9]*\)\] -> .*: \([0-9]*\) flops.*/\1 \2/p' $(1)
scan_flops = grep -cE '^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_' $(1)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fail

# The platform models only the RVT cells, so the copies serve LVT and SLVT under their names. A flop's
# output takes 10 ps in them, because in a run without delays a flop deep in the clock tree could otherwise
# take its neighbour's new value.
$(SCAN_DIR)/models.f: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
	@mkdir -p $(SCAN_DIR)/models
	@for vt in R L SL; do for model in $^; do \
		copy=$(SCAN_DIR)/models/$${vt}_$$(basename $$model); \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
			$$model > $$copy; \
		echo $$copy; \
	done; done > $@
	@grep -q 'buf #0.01 (QN' $(SCAN_DIR)/models/SL_*SEQ*.v

# Fill and tap cells have no ports and no model, and stay out of the run-time copy.
define scan_netlist_rule
$(SCAN_DIR)/$(1).v: $(call scan_netlist,$(1))
	@mkdir -p $$(dir $$@)
	grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$$$' $$< > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call scan_netlist_rule,$(level))))

$(SCAN_DIR)/xeng_slice.f: $(SCAN_DIR)/models.f $(SIM_MEMORIES) $(SCAN_DIR)/xeng_slice.v build/xeng_slice/scan_chains.txt
	@{ cat $(SCAN_DIR)/models.f; \
		printf '%s\n' $(SIM_MEMORIES) $(SCAN_DIR)/xeng_slice.v tb/xeng_scan_check.sv tb/xeng_scan_slice_tb.sv; \
		$(call scan_lengths,build/xeng_slice/scan_chains.txt) | awk '{print "+length" $$1 "=" $$2}'; \
		echo "+scan_flops=$$($(call scan_flops,$(SCAN_DIR)/xeng_slice.v))"; } > $@

$(SCAN_DIR)/xeng_top.f: $(SCAN_DIR)/models.f $(SIM_MEMORIES) $(SCAN_DIR)/xeng_slice.v $(SCAN_DIR)/xeng_top.v \
		build/xeng_slice/scan_chains.txt build/xeng_top/scan_chains.txt
	@{ cat $(SCAN_DIR)/models.f; \
		printf '%s\n' $(SIM_MEMORIES) $(SCAN_DIR)/xeng_slice.v $(SCAN_DIR)/xeng_top.v tb/xeng_scan_check.sv \
			tb/xeng_scan_top_tb.sv; \
		$(call scan_lengths,build/xeng_slice/scan_chains.txt) \
			| awk '{for (k = 0; k < 4; k++) print "+length" 4 * k + $$1 "=" $$2}'; \
		$(call scan_lengths,build/xeng_top/scan_chains.txt) | awk '{print "+length" $$1 "=" $$2}'; \
		slices=$$(grep -c '^ *xeng_slice ' $(SCAN_DIR)/xeng_top.v); \
		echo "+scan_flops=$$(( $$($(call scan_flops,$(SCAN_DIR)/xeng_top.v)) \
			+ slices * $$($(call scan_flops,$(SCAN_DIR)/xeng_slice.v)) ))"; } > $@

# $(call scan_run,COMMAND,LIST,LOG)
define scan_run
@$(1) $(2) > $(3) 2>&1; status=$$?; grep -E '^SCAN|[Ee]rror' $(3) | head -12; exit $$status
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_DIR)/xeng_slice.f
	$(call scan_run,$(SCAN_SHIFT_SLICE),$<,$(SCAN_DIR)/xeng_slice.log)

scan-shift-top: $(SCAN_DIR)/xeng_top.f
	$(call scan_run,$(SCAN_SHIFT_TOP),$<,$(SCAN_DIR)/xeng_top.log)

# The same run on a copy of the slice whose chain 2 is cut ahead of its last flop, with that flop's scan
# input on scan_en, must fail on chain 2.
SCAN_BAD = $(SCAN_DIR)/bad/xeng_slice.v
$(SCAN_BAD): $(SCAN_DIR)/xeng_slice.v build/xeng_slice/scan_chains.txt
	@mkdir -p $(dir $@)
	flop="\\$$(sed -n 's/^scan_in\[2\] .* to //p' build/xeng_slice/scan_chains.txt | tr -d '\\') " \
		awk 'index($$0, ENVIRON["flop"]) { cut = 1 } cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); cut = 0 } { print }' \
		$< > $@
	@test "$$(grep -c '\.SI(scan_en)' $@)" = 1

scan-shift-fail: $(SCAN_DIR)/xeng_slice.f $(SCAN_BAD)
	@sed 's#^$(SCAN_DIR)/xeng_slice.v$$#$(SCAN_BAD)#' $< > $(SCAN_DIR)/bad/xeng_slice.f
	@if $(SCAN_SHIFT_SLICE) $(SCAN_DIR)/bad/xeng_slice.f > $(SCAN_DIR)/bad/xeng_slice.log 2>&1; then \
		echo "scan-shift-fail: the run passed a slice with a cut chain"; exit 1; fi
	@grep -E 'chain [0-9]+:|SCAN FAIL' $(SCAN_DIR)/bad/xeng_slice.log | grep -v 'bits through'
	@grep -q 'chain 2: 1 flops measured' $(SCAN_DIR)/bad/xeng_slice.log
	@echo "scan-shift-fail: failed as it should"

# FLAT TIMING
# The slice netlist is linked under each instance of the top, with the parasitics of both levels, in a
# session for each mode and corner. The block view times the top alone on the slice's timing models, as
# its own sign-off does, beside it. Negative slack of the flat view must stand in the pending list.
FLAT_DIR ?= build/flat
FLAT_SLICE_STAGE ?= final
FLAT_TOP_STAGE ?= $(BASE_TOP_STAGE)
FLAT_VIEWS ?= build/xeng_slice/views
FLAT_PERIOD ?= 735
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
flat_inputs = build/xeng_slice/$(FLAT_SLICE_STAGE).v build/xeng_slice/$(FLAT_SLICE_STAGE).spef \
	build/xeng_top/$(FLAT_TOP_STAGE).v build/xeng_top/$(FLAT_TOP_STAGE).spef \
	$(foreach corner,$(FLAT_CORNERS),$(FLAT_VIEWS)/xeng_slice_$(corner).lib)
flat_env = FLAT_SLICE_NETLIST=build/xeng_slice/$(FLAT_SLICE_STAGE).v FLAT_TOP_NETLIST=build/xeng_top/$(FLAT_TOP_STAGE).v \
	FLAT_SLICE_SPEF=build/xeng_slice/$(FLAT_SLICE_STAGE).spef FLAT_TOP_SPEF=build/xeng_top/$(FLAT_TOP_STAGE).spef \
	CLK_PERIOD=$(FLAT_PERIOD)

.PHONY: flat-timing flat-timing-fail flat-timing-eco flat-timing-eco690

# Each ECO revision at its own clock, on its own netlists and slice views. make does not pass its -o
# options to an inner make, so KEEP_OLD carries them (make signoff sets it for its check steps).
KEEP_OLD ?=
flat-timing-eco:
	@$(MAKE) --no-print-directory $(KEEP_OLD) flat-timing FLAT_SLICE_STAGE=$(ECO_STAGE) FLAT_TOP_STAGE=$(ECO_TOP_STAGE) \
		FLAT_VIEWS=build/xeng_slice/views_$(ECO_STAGE) \
		FLAT_PERIOD=$(ECO_PERIOD) FLAT_DIR=build/flat_$(ECO_STAGE)

flat-timing-eco690:
	@$(MAKE) --no-print-directory $(KEEP_OLD) flat-timing FLAT_SLICE_STAGE=$(SPEED_STAGE) FLAT_TOP_STAGE=$(SPEED_TOP_STAGE) \
		FLAT_VIEWS=build/xeng_slice/views_$(SPEED_STAGE) \
		FLAT_PERIOD=$(SPEED_PERIOD) FLAT_DIR=build/flat_$(SPEED_STAGE)

flat-timing: $(flat_inputs) flow/checks/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for view in block flat; do \
		sdc=flow/constraints/xeng_top.sdc; [ $$mode = func ] || sdc=flow/constraints/xeng_top_$$mode.sdc; \
		log=$(FLAT_DIR)/$${view}_$${mode}_$$corner.log; \
		$(flat_env) FLAT_VIEW=$$view FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc \
			FLAT_SLICE_LIB=$(FLAT_VIEWS)/xeng_slice_$$corner.lib FLAT_REPORTS=$(FLAT_DIR) \
			FLAT_PENDING=$(SIGNOFF_DIR)/pending $(PNR) flow/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -aE '^(timing|PASS|LISTED|FAIL)' $$log || tail -5 $$log; \
	done; done; done; \
	exit $$status

# The flat session at a 600 ps clock, with an empty pending list, must fail on setup.
flat-timing-fail: $(flat_inputs) flow/checks/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/bad
	@if $(flat_env) CLK_PERIOD=600 FLAT_VIEW=flat FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=flow/constraints/xeng_top.sdc \
		FLAT_REPORTS=$(FLAT_DIR)/bad FLAT_PENDING=tests/cases/pending_empty $(PNR) flow/checks/flat_timing.tcl \
		> $(FLAT_DIR)/bad/flat_func_SS.log 2>&1; then \
		echo "flat-timing-fail: the session passed a 600 ps clock"; exit 1; fi
	@grep -E '^FAIL flat-setup-func-SS' $(FLAT_DIR)/bad/flat_func_SS.log
	@echo "flat-timing-fail: failed as it should"

# SIGN-OFF
# Every level is built to GDS with its ECO revisions, along with the slice's views of every corner, which
# the top's configurations read. Each sign-off configuration then runs whole, one at a time, and the
# project's own checks follow. The slice's runs go side by side with the top's layout stages, which read
# only the slice's finished files (flow/signoff.sh). A failing step does not stop the steps after it, and
# a layout stage that failed is not tried again by the later steps. Every file that a configuration names
# in build/ is made by SIGNOFF_SLICE_LAYOUTS, or for the top's configurations by SIGNOFF_TOP_LAYOUTS or a
# slice's sign-off run (make check-signoff-inputs): the mended top's synthesis, which the mended
# configurations name, is made there with the layouts. Each level's configurations run base revision first, then
# the ECO revision's (LEVEL-eco), then the speed grade's (LEVEL-eco690), and at the top the forced freeze
# revision's last. One top run held up to 28.4 GB of the machine's 47 GB, 18 GB of it in the sign-off
# command's own process whatever its job count (runs/freeze709.rst), so two top runs do not go side by
# side. flow/signoff.sh records the memory in use over the whole run.
SIGNOFF_SLICE_LAYOUTS ?= gds-slice views-slice eco-slice eco-revision-slice speed-revision-slice
SIGNOFF_TOP_LAYOUTS ?= gds-top eco-top eco-revision-top speed-revision-top engine-synth mend-revisions freeze-revision
SIGNOFF_OWN ?= xcheck scan-shift flat-timing flat-timing-eco flat-timing-eco690 checks checks-eco checks-cells-routed \
	checks-slack checks-slack-eco checks-slack-eco690 checks-route checks-ir checks-ir-eco checks-freeze \
	check-mend-except equiv-mend check-signoff-inputs
SIGNOFF_CONFIGS = $(LEVELS) $(addsuffix -eco,$(LEVELS)) $(addsuffix -$(SPEED_STAGE),$(LEVELS)) xeng_top-$(FREEZE_STAGE)
signoff_configs = $(addprefix signoff-,$(1) $(1)-eco $(1)-$(SPEED_STAGE))
signoff_kept = synth.v floorplan.odb grid.odb place.odb cts.odb groute.odb route.odb final.odb eco.odb final.gds \
	$(ECO_STAGE)_1.odb $(ECO_STAGE)_1.gds $(ECO_STAGE).odb $(ECO_STAGE).gds $(SPEED_STAGE)_1.odb $(SPEED_STAGE).odb \
	$(SPEED_STAGE).gds $(foreach stage,$(MEND_STAGES),$(stage).odb $(stage).gds) $(ECO_TOP_STAGE)_1.odb \
	$(SPEED_TOP_STAGE)_1.odb $(FREEZE_STAGE)_1.odb \
	$(FREEZE_STAGE).odb $(FREEZE_STAGE).gds
signoff_keep = $(foreach level,$(LEVELS),$(foreach file,$(signoff_kept),-o build/$(level)/$(file))) -o $(ENGINE_SYNTH)

.PHONY: signoff signoff-layouts signoff-layouts-slice signoff-layouts-top $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff-layouts: signoff-layouts-slice signoff-layouts-top
signoff-layouts-slice: $(SIGNOFF_SLICE_LAYOUTS)
signoff-layouts-top: $(SIGNOFF_TOP_LAYOUTS)

# SIGNOFF_ARGS passes options such as --record or -j N to every run.
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	$(SIGNOFF) run $(SIGNOFF_DIR)/$*.toml $(SIGNOFF_ARGS)

SIGNOFF_SLICE_RUNS = $(call signoff_configs,xeng_slice)
SIGNOFF_TOP_RUNS = $(call signoff_configs,xeng_top) signoff-xeng_top-$(FREEZE_STAGE)

signoff:
	@LANE_KEEP="$(signoff_keep)" LANE_SLICE_LAYOUTS=signoff-layouts-slice LANE_TOP_LAYOUTS=signoff-layouts-top \
		LANE_SLICE_CONFIGS="$(SIGNOFF_SLICE_RUNS)" LANE_TOP_CONFIGS="$(SIGNOFF_TOP_RUNS)" \
		LANE_OWN_CHECKS="$(SIGNOFF_OWN)" MAKE="$(MAKE)" flow/signoff.sh

# SIGNOFF INPUTS
# Every file that a configuration reads is made by a step of make signoff before the run that reads it,
# by make's own dependencies (make -qp, which runs nothing). The bad input is the top's layout lane without
# the mended top's synthesis, which three of the top's configurations read.
.PHONY: check-signoff-inputs check-fail-signoff-inputs
signoff_steps = make:signoff-layouts-slice $(addprefix config:,$(SIGNOFF_SLICE_RUNS)) \
	make:signoff-layouts-top $(addprefix config:,$(SIGNOFF_TOP_RUNS))
# $(call signoff_inputs,MAKE_ARGUMENTS,NAME)
signoff_inputs = mkdir -p $(CHECK_LOGS) && { $(MAKE) --no-print-directory -qp signoff-layouts $(1) \
	> $(CHECK_LOGS)/$(2)_database.txt 2> $(CHECK_LOGS)/$(2)_database.err; [ $$? -le 1 ] \
	|| { echo "FAIL make -qp could not read the makefiles:"; cat $(CHECK_LOGS)/$(2)_database.err; false; }; } && \
	$(PYTHON) flow/checks/signoff_inputs.py --database $(CHECK_LOGS)/$(2)_database.txt $(signoff_steps)

check-signoff-inputs:
	@$(call signoff_inputs,,signoff_inputs)

check-fail-signoff-inputs:
	$(call expect_failure,$(call signoff_inputs,SIGNOFF_TOP_LAYOUTS="$(filter-out engine-synth,$(SIGNOFF_TOP_LAYOUTS))",fail_signoff_inputs),fail_signoff_inputs)

# HAND-OFF
include flow/handoff.mk

# ENGINE MEND
include flow/engine.mk

# FORCED FREEZE REVISION
include flow/freeze.mk
