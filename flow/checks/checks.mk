XENG_SLICE_LEF ?= build/xeng_slice/views/xeng_slice.lef
CHECK_LOGS = build/checks
SLICE_CHAINS = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}
TOP_CHAINS = {scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}
TOP_BLOCK_CHAINS = $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,{scan_in[$(chain)] scan_out[$(chain)]})

.PHONY: pin-order check-cells-slice check-cells-top check-utilization-slice check-channels-top \
	check-floorplan-slice check-floorplan-top check-scan-slice check-scan-top check-memory-vias-slice \
	check-memory-vias-top check-memory-supply-slice check-memory-supply-top

# $(call layout_check,SCRIPT,DEF,LOG,SETTINGS) runs one check on a layout and shows its verdict lines.
define layout_check
@mkdir -p $(CHECK_LOGS)
@$(4) CHECK_DEF=$(2) $(PNR) flow/checks/$(1).tcl > $(CHECK_LOGS)/$(3).log 2>&1; status=$$?; \
	grep -E '^(FAIL|PASS|channel|chain|utilization|pins|macros|routing|[a-z_]+: )' $(CHECK_LOGS)/$(3).log; exit $$status
endef

# LEVEL CHECKS
checks: checks-slice checks-top
checks-slice: check-cells-slice check-cells-xeng_slice-final check-utilization-slice check-floorplan-slice \
	check-scan-slice check-memory-vias-slice check-memory-supply-slice
checks-top: check-cells-top check-cells-xeng_top-$(BASE_TOP_STAGE) check-channels-top check-floorplan-top check-scan-top \
	check-memory-vias-top check-memory-supply-top check-bump-sources

check-cells-slice: build/xeng_slice/synth.v $(xeng_slice_PLACED)
	$(PYTHON) flow/checks/cell_mix.py build/xeng_slice/synth.v --top xeng_slice
	$(PYTHON) flow/checks/cell_mix.py $(xeng_slice_PLACED)

check-cells-top: build/xeng_top/synth.v $(xeng_top_PLACED)
	$(PYTHON) flow/checks/cell_mix.py build/xeng_top/synth.v --top xeng_top
	$(PYTHON) flow/checks/cell_mix.py $(xeng_top_PLACED)

check-utilization-slice: $(xeng_slice_FLOORPLAN)
	$(call layout_check,utilization,$<,utilization_slice,CHECK_TARGET=62 CHECK_TOLERANCE=1)

check-channels-top: $(xeng_top_PLACED) $(XENG_SLICE_LEF)
	$(call layout_check,channels,$<,channels_top,CHECK_LEFS="$(XENG_SLICE_LEF)" CHECK_MAX_CHANNEL=12)

check-floorplan-slice: $(xeng_slice_PLACED)
	$(call layout_check,floorplan,$<,floorplan_slice,CHECK_LEVEL=xeng_slice CHECK_SETTINGS=flow/layout/xeng_slice.tcl)

check-floorplan-top: $(xeng_top_PLACED) $(XENG_SLICE_LEF)
	$(call layout_check,floorplan,$<,floorplan_top,CHECK_LEVEL=xeng_top CHECK_LEFS="$(XENG_SLICE_LEF)" CHECK_SETTINGS=flow/layout/xeng_top.tcl)

check-scan-slice: $(xeng_slice_PLACED)
	$(call layout_check,scan_chains,$<,scan_slice,CHECK_CHAINS="$(SLICE_CHAINS)" CHECK_SYNCS=build/xeng_slice/synchronizers.txt)

check-scan-top: $(xeng_top_PLACED) $(XENG_SLICE_LEF)
	$(call layout_check,scan_chains,$<,scan_top,CHECK_LEFS="$(XENG_SLICE_LEF)" CHECK_CHAINS="$(TOP_CHAINS)" \
		CHECK_BLOCK_CHAINS="$(TOP_BLOCK_CHAINS)" CHECK_SYNCS=build/xeng_top/synchronizers.txt)

# Supply vias beside memory pins, on the routed layouts.
MEMORY_VIA_CLEARANCE = 0.08

check-memory-vias-slice: build/xeng_slice/final.def
	$(call layout_check,memory_vias,$<,memory_vias_slice,CHECK_CLEARANCE=$(MEMORY_VIA_CLEARANCE))

check-memory-vias-top: build/xeng_top/$(BASE_TOP_STAGE).def $(XENG_SLICE_LEF)
	$(call layout_check,memory_vias,$<,memory_vias_top,CHECK_LEFS="$(XENG_SLICE_LEF)" CHECK_CLEARANCE=$(MEMORY_VIA_CLEARANCE))

# Supply vias left on each memory's M4 bars of each rail after those beside its pins are gone. A memory's
# current crosses them in parallel. The largest memory in the settings draws 6 mW, 9.5 mA at 0.63 V, and
# with the platform's 11.8 ohm a cut (5.9 ohm for a via of two cuts) 180 vias hold the drop across them to
# 0.31 mV, a tenth of the slice's 0.5% share, the tighter of the two levels.
MEMORY_SUPPLY_MIN_VIAS = 180

check-memory-supply-slice: build/xeng_slice/final.def
	$(call layout_check,memory_supply,$<,memory_supply_slice,CHECK_MIN_VIAS=$(MEMORY_SUPPLY_MIN_VIAS))

check-memory-supply-top: build/xeng_top/$(BASE_TOP_STAGE).def $(XENG_SLICE_LEF)
	$(call layout_check,memory_supply,$<,memory_supply_top,CHECK_LEFS="$(XENG_SLICE_LEF)" CHECK_MIN_VIAS=$(MEMORY_SUPPLY_MIN_VIAS))

# BAD INPUTS
# Each check must fail on its case in tests/cases; a pass there fails this target.
FAILING_CHECKS = check-fail-cells check-fail-utilization check-fail-channels check-fail-floorplan \
	check-fail-floorplan-top check-fail-scan check-fail-slack check-fail-route \
	check-fail-gate-copies check-fail-ir check-fail-memory-vias check-fail-memory-supply check-fail-bump-sources \
	check-fail-eco-rounds check-fail-frozen-except check-fail-mend-except check-fail-signoff-inputs
.PHONY: $(FAILING_CHECKS)
checks-fail: $(FAILING_CHECKS)

# $(call expect_failure,COMMAND,NAME)
define expect_failure
@mkdir -p $(CHECK_LOGS)
@if $(1) > $(CHECK_LOGS)/$(2).log 2>&1; then echo "$(2): the check passed a bad input"; exit 1; fi
@grep -E '^FAIL' $(CHECK_LOGS)/$(2).log
@echo "$(2): failed as it should"
endef

check-fail-cells:
	$(call expect_failure,$(PYTHON) flow/checks/cell_mix.py tests/cases/slvt_heavy.v --top slvt_heavy,fail_cells)

check-fail-utilization:
	$(call expect_failure,CHECK_DEF=tests/cases/utilization_low.def CHECK_TARGET=62 $(PNR) flow/checks/utilization.tcl,fail_utilization)

check-fail-channels:
	$(call expect_failure,CHECK_DEF=tests/cases/channels_wide.def CHECK_LEFS=tests/cases/block_80x100.lef $(PNR) flow/checks/channels.tcl,fail_channels)

check-fail-floorplan:
	$(call expect_failure,CHECK_DEF=tests/cases/floorplan_bad.def CHECK_LEVEL=xeng_slice $(PNR) flow/checks/floorplan.tcl,fail_floorplan)

check-fail-floorplan-top:
	$(call expect_failure,CHECK_DEF=tests/cases/floorplan_top_bad.def CHECK_LEVEL=xeng_top $(PNR) flow/checks/floorplan.tcl,fail_floorplan_top)

# The slice's routed layout before the finish stage still holds the vias that it removes.
check-fail-memory-vias: build/xeng_slice/route.def
	$(call expect_failure,CHECK_DEF=$< CHECK_CLEARANCE=$(MEMORY_VIA_CLEARANCE) $(PNR) flow/checks/memory_vias.tcl,fail_memory_vias)

# ECO ROUNDS
# Every round of a revision on a level counts against the specification's ECO limits: 3% of the level's
# instances in total, and 10 um for any move. The base revision's round and each ECO revision's rounds are
# summed apart, from the base revision's routed layout on. The speed grade starts from the 709 ps
# revision, so its sum holds those rounds too. Each round bounds only its own moves, so each revision's
# last layout is also held to 10 um from the base revision's. The rounds are built by make signoff, not
# by the landing checks.
ECO_SHARE = 3
ECO_MOVE = 10
ECO_ROUNDS_xeng_slice = $(ECO_STAGE)
ECO_ROUNDS_xeng_top = $(ECO_STAGE)_1 $(ECO_STAGE) $(ECO_TOP_STAGE)_1 $(ECO_TOP_STAGE)
SPEED_ROUNDS_xeng_slice = $(ECO_ROUNDS_xeng_slice) $(SPEED_STAGE)
SPEED_ROUNDS_xeng_top = $(ECO_STAGE)_1 $(ECO_STAGE) $(TOP_SPEED_FIRST) $(SPEED_STAGE) $(SPEED_TOP_STAGE)_1 $(SPEED_TOP_STAGE)
eco_rounds = $(PYTHON) flow/checks/eco_rounds.py --share $(ECO_SHARE) --move $(ECO_MOVE)
eco_moves = $(PYTHON) flow/checks/eco_moves.py --move $(ECO_MOVE)

.PHONY: checks-eco
checks-eco: check-eco-rounds-xeng_slice check-eco-rounds-xeng_top check-eco-rounds-freeze

define eco_rounds_rule
check-eco-rounds-$(1): build/$(1)/eco.odb build/$(1)/$(3).odb build/$(1)/$(4).odb $(if $(2),build/$(1)/$(2).odb)
	$$(eco_rounds) --level $(1) $$(foreach round,eco $(2),build/$(1)/$$(round).log)
	$$(eco_rounds) --level $(1)-$(ECO_STAGE) $$(foreach round,$$(ECO_ROUNDS_$(1)),build/$(1)/$$(round).log)
	$$(eco_rounds) --level $(1)-$(SPEED_STAGE) $$(foreach round,$$(SPEED_ROUNDS_$(1)),build/$(1)/$$(round).log)
	$$(eco_moves) --level $(1)-$(ECO_STAGE) build/$(1)/final.def build/$(1)/$(3).def
	$$(eco_moves) --level $(1)-$(SPEED_STAGE) build/$(1)/final.def build/$(1)/$(4).def
endef
$(eval $(call eco_rounds_rule,xeng_slice,,$(ECO_STAGE),$(SPEED_STAGE)))
$(eval $(call eco_rounds_rule,xeng_top,$(BASE_TOP_STAGE),$(ECO_TOP_STAGE),$(SPEED_TOP_STAGE)))

check-fail-eco-rounds:
	$(call expect_failure,$(eco_rounds) --level wide tests/cases/eco_round_wide.log,fail_eco_rounds_wide)
	$(call expect_failure,$(eco_rounds) --level far tests/cases/eco_round.log tests/cases/eco_round_far.log,fail_eco_rounds_far)
	$(call expect_failure,$(eco_moves) --level far tests/cases/eco_moves_base.def tests/cases/eco_moves_far.def,fail_eco_moves_far)

# THRESHOLD MIX OF EACH REVISION
# The specification's SLVT share is held on each revision's routed layout, the base revision's in the
# landing checks too.
.PHONY: checks-cells-routed
ROUTED_STAGES_xeng_slice = final $(ECO_STAGE) $(SPEED_STAGE)
ROUTED_STAGES_xeng_top = $(BASE_TOP_STAGE) $(ECO_TOP_STAGE) $(SPEED_TOP_STAGE)
checks-cells-routed: $(foreach level,$(LEVELS),$(foreach stage,$(ROUTED_STAGES_$(level)),check-cells-$(level)-$(stage)))

define routed_cells_rule
check-cells-$(1)-$(2): build/$(1)/$(2).def
	$$(PYTHON) flow/checks/cell_mix.py $$<
endef
$(foreach level,$(LEVELS),$(foreach stage,$(ROUTED_STAGES_$(level)),$(eval $(call routed_cells_rule,$(level),$(stage)))))

# The slice's routed layout with every VDD via of one accumulator memory taken out.
check-fail-memory-supply: build/xeng_slice/final.def
	@mkdir -p $(CHECK_LOGS)
	@CHECK_DEF=$< CUT_DEF=$(CHECK_LOGS)/memory_supply_cut.def $(PNR) tests/cases/memory_supply_cut.tcl \
		> $(CHECK_LOGS)/memory_supply_cut.log 2>&1 || { tail -5 $(CHECK_LOGS)/memory_supply_cut.log; exit 1; }
	$(call expect_failure,CHECK_DEF=$(CHECK_LOGS)/memory_supply_cut.def CHECK_MIN_VIAS=$(MEMORY_SUPPLY_MIN_VIAS) \
		$(PNR) flow/checks/memory_supply.tcl,fail_memory_supply)

check-fail-scan:
	$(call expect_failure,CHECK_DEF=tests/cases/scan_broken.def CHECK_CHAINS="{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}" $(PNR) flow/checks/scan_chains.tcl,fail_scan)

# FLOW SLACK
# Negative setup slack of a flow stage at the base clock must stand in signoff/pending.
check-slack-%: build/%/place.log
	$(PYTHON) flow/checks/flow_slack.py --level $* $(wildcard $(foreach stage,place cts groute route finish eco $(BASE_TOP_STAGE),build/$*/$(stage).log))

check-slack-xeng_top: build/xeng_top/$(BASE_TOP_STAGE).odb

checks-slack: check-slack-xeng_slice check-slack-xeng_top

# Each ECO revision's last round at its own clock.
checks-slack-eco: check-slack-eco-xeng_slice check-slack-eco-xeng_top
checks-slack-eco690: check-slack-eco690-xeng_slice check-slack-eco690-xeng_top

define revision_slack_rule
check-slack-eco-$(1): build/$(1)/$(2).odb
	$$(PYTHON) flow/checks/flow_slack.py --level $(1) --period $(ECO_PERIOD) build/$(1)/$(2).log

check-slack-eco690-$(1): build/$(1)/$(3).odb
	$$(PYTHON) flow/checks/flow_slack.py --level $(1) --period $(SPEED_PERIOD) build/$(1)/$(3).log
endef
$(eval $(call revision_slack_rule,xeng_slice,$(ECO_STAGE),$(SPEED_STAGE)))
$(eval $(call revision_slack_rule,xeng_top,$(ECO_TOP_STAGE),$(SPEED_TOP_STAGE)))

check-fail-slack:
	$(call expect_failure,$(PYTHON) flow/checks/flow_slack.py --level xeng_top --pending tests/cases/pending_empty tests/cases/place_negative.log,check-fail-slack)

# PIN ORDERS
# The hand-off's pin list, by edge and in order along it, from the placed layout. The top's notch
# corner is read from its floorplan log.
pin-order: build/xeng_slice/pin_order.txt build/xeng_top/pin_order.txt

build/xeng_slice/pin_order.txt: $(xeng_slice_PLACED) flow/checks/pin_order.py
	$(PYTHON) flow/checks/pin_order.py $< > $@

build/xeng_top/pin_order.txt: $(xeng_top_PLACED) flow/checks/pin_order.py
	$(PYTHON) flow/checks/pin_order.py $< \
		--notch $$(sed -n 's/.*notch from x \([0-9.]*\) and y \([0-9.]*\).*/\1,\2/p' build/xeng_top/floorplan.log) > $@

# ROUTING
# Router violations, unrouted nets and antenna violations of the last routing stage must be zero or
# stand in signoff/pending.
check-route-%: build/%/route.log
	$(PYTHON) flow/checks/flow_route.py --level $* $(wildcard build/$*/route.log build/$*/finish.log build/$*/$(BASE_TOP_STAGE).log)

check-route-xeng_top: build/xeng_top/$(BASE_TOP_STAGE).odb

checks-route: check-route-xeng_slice check-route-xeng_top

check-fail-route:
	$(call expect_failure,$(PYTHON) flow/checks/flow_route.py --level xeng_top --pending tests/cases/pending_empty tests/cases/route_violations.log,check-fail-route)

# The proof's netlist must refuse a clock gate copy whose enable comes from another net than its gate's.
check-fail-gate-copies: build/xeng_slice/cts.odb
	@mkdir -p $(CHECK_LOGS)
	@if LAYOUT_DB=$< $(PNR) tests/cases/gate_copy_rewired.tcl > $(CHECK_LOGS)/$@.log 2>&1; then \
		echo "$@: the netlist took a rewired copy back"; exit 1; fi
	@grep -oE 'gate copies: pin .*' $(CHECK_LOGS)/$@.log
	@echo "$@: failed as it should"

# STATIC DROP
# The flow's own drop analysis of the routed layout, fed at the bump sites (the top) or over the supply
# pins (the slice), against each level's share: 0.5% in the slice and 2.0% at the top.
IR_LIMIT_xeng_slice = 0.5
IR_LIMIT_xeng_top = 2.0

checks-ir: check-ir-xeng_slice check-ir-xeng_top

check-ir-xeng_slice: build/xeng_slice/final.odb
	$(PYTHON) flow/checks/flow_ir.py --level xeng_slice --limit $(IR_LIMIT_xeng_slice) build/xeng_slice/finish.log

check-ir-xeng_top: build/xeng_top/$(BASE_TOP_STAGE).odb
	$(PYTHON) flow/checks/flow_ir.py --level xeng_top --limit $(IR_LIMIT_xeng_top) build/xeng_top/$(BASE_TOP_STAGE).log

# Each ECO revision's last round analyses the drop of its own layout at its own clock, with the slice's
# power from the slice's views of the same revision.
.PHONY: checks-ir-eco
checks-ir-eco: check-ir-xeng_slice-$(ECO_STAGE) check-ir-xeng_slice-$(SPEED_STAGE) check-ir-xeng_top-$(ECO_TOP_STAGE) \
	check-ir-xeng_top-$(SPEED_TOP_STAGE)

define revision_ir_rule
check-ir-$(1)-$(2): build/$(1)/$(2).odb
	$$(PYTHON) flow/checks/flow_ir.py --level $(1)-$(2) --limit $$(IR_LIMIT_$(1)) build/$(1)/$(2).log
endef
$(foreach stage,$(ECO_STAGE) $(SPEED_STAGE),$(eval $(call revision_ir_rule,xeng_slice,$(stage))))
$(foreach stage,$(ECO_TOP_STAGE) $(SPEED_TOP_STAGE),$(eval $(call revision_ir_rule,xeng_top,$(stage))))

check-fail-ir:
	$(call expect_failure,$(PYTHON) flow/checks/flow_ir.py --level xeng_top --limit 2.0 tests/cases/ir_high.log,check-fail-ir)

# BUMP SOURCES
# Sign-off's drop check is fed where the bumps that the finish stage placed meet the M9 straps, in both top
# configurations, each 16 um pad as boxes along its strap. bump-sources writes them into the marked block of
# each configuration, and check-bump-sources compares that block with the layout.
BUMP_FILES = build/xeng_top/reports/$(BASE_TOP_STAGE)_bumps_VDD.loc build/xeng_top/reports/$(BASE_TOP_STAGE)_bumps_VSS.loc
BUMP_CONFIGS = $(SIGNOFF_DIR)/xeng_top.toml $(SIGNOFF_DIR)/xeng_top-eco.toml $(SIGNOFF_DIR)/xeng_top-eco690.toml \
	$(SIGNOFF_DIR)/xeng_top-freeze709.toml
bump_sources = $(PYTHON) flow/checks/bump_sources.py --settings flow/layout/xeng_top.tcl

.PHONY: bump-sources check-bump-sources check-fail-bump-sources
$(BUMP_FILES): build/xeng_top/$(BASE_TOP_STAGE).odb ;

bump-sources: $(BUMP_FILES) build/xeng_top/$(BASE_TOP_STAGE).def
	$(bump_sources) --def build/xeng_top/$(BASE_TOP_STAGE).def $(addprefix --bumps ,$(BUMP_FILES)) $(BUMP_CONFIGS)

check-bump-sources: $(BUMP_FILES) build/xeng_top/$(BASE_TOP_STAGE).def
	$(bump_sources) --check --def build/xeng_top/$(BASE_TOP_STAGE).def $(addprefix --bumps ,$(BUMP_FILES)) $(BUMP_CONFIGS)

check-fail-bump-sources:
	$(call expect_failure,$(bump_sources) --check --def tests/cases/bump_straps.def --bumps tests/cases/bumps_VDD.loc \
		--bumps tests/cases/bumps_VSS.loc tests/cases/bump_sources_moved.toml,fail_bump_sources)
