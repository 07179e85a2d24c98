# FORCED FREEZE REVISION
# The revision's RTL, model and testbench are the released files with the patches of eco/freeze applied,
# in a copy under FREEZE_DIR. The released files stay as they are.
FREEZE_DIR ?= build/freeze
FREEZE_COPY = $(FREEZE_DIR)/src
FREEZE_PATCHES = eco/freeze/rtl.patch $(wildcard eco/freeze/tb.patch)
FREEZE_RUNS = eco/freeze/runs.txt
FREEZE_DESIGN = $(FREEZE_DIR)/design.json
FREEZE_TOP_RTL = $(addprefix $(FREEZE_COPY)/,$(TOP_RTL))
FREEZE_TRIGGER = $(FREEZE_COPY)/rtl/top/xeng_trigger.sv

.PHONY: freeze-sources freeze-synth freeze-assertions freeze-assertions-fail freeze-xcheck

$(FREEZE_DIR)/sources.inputs: FORCE
	$(call stamp,$@,$(TOP_RTL) $(wildcard tb/*.sv) design.json $(FREEZE_PATCHES) $(FREEZE_RUNS) flow/freeze/design.py,)

# Each patch must apply exactly, without fuzz.
$(FREEZE_DESIGN): $(FREEZE_DIR)/sources.inputs
	@rm -rf $(FREEZE_COPY)
	@mkdir -p $(FREEZE_COPY)
	@cp -r rtl tb $(FREEZE_COPY)/
	@for patch in $(FREEZE_PATCHES); do \
		patch --quiet --fuzz=0 --no-backup-if-mismatch -d $(FREEZE_COPY) -p1 < $$patch || exit 1; \
	done
	$(PYTHON) flow/freeze/design.py design.json $(FREEZE_COPY) --runs $(FREEZE_RUNS) > $@

freeze-sources: $(FREEZE_DESIGN)

# The latency assertions on the patched copy, over the trigger run and the forced freeze runs.
FREEZE_ASSERTION_RUNS ?= trigger $(shell sed -n 's/^+test=\([a-z_]*\).*/\1/p' $(FREEZE_RUNS))

freeze-assertions: $(FREEZE_DESIGN) $(SIM_MEMORIES)
	@printf '%s\n' $(FREEZE_TOP_RTL) $(SIM_MEMORIES) $(CELL_MODELS) $(FREEZE_COPY)/tb/xeng_model.sv \
		$(FREEZE_COPY)/tb/xeng_tb.sv > $(FREEZE_DIR)/bench.f
	@for run in $(FREEZE_ASSERTION_RUNS); do \
		$(ASSERTION_RUN) $(FREEZE_DIR)/bench.f +test=$$run +period_ns=0.709 > $(FREEZE_DIR)/assertions_$$run.log 2>&1 \
			|| { tail -20 $(FREEZE_DIR)/assertions_$$run.log; exit 1; }; \
		echo "$$run: $$(grep -E 'BENCH (PASS|FAIL)' $(FREEZE_DIR)/assertions_$$run.log | tail -1)"; \
		grep -q 'BENCH PASS' $(FREEZE_DIR)/assertions_$$run.log || exit 1; \
	done

# A copy whose pin assertion expects the trigger a cycle early must fail the first forced freeze run.
FREEZE_ASSERTION_BAD = $(FREEZE_DIR)/bad_assertion/xeng_trigger.sv
$(FREEZE_ASSERTION_BAD): $(FREEZE_DESIGN)
	@mkdir -p $(dir $@)
	sed -e 's/!rearm_request, 3))/!rearm_request, 2))/' $(FREEZE_TRIGGER) > $@
	@grep -q '!rearm_request, 2))' $@

freeze-assertions-fail: $(FREEZE_ASSERTION_BAD) $(SIM_MEMORIES)
	@printf '%s\n' $(filter-out $(FREEZE_TRIGGER),$(FREEZE_TOP_RTL)) $(FREEZE_ASSERTION_BAD) $(SIM_MEMORIES) \
		$(CELL_MODELS) $(FREEZE_COPY)/tb/xeng_model.sv $(FREEZE_COPY)/tb/xeng_tb.sv > $(FREEZE_DIR)/bench_bad.f
	@run=$(word 2,$(FREEZE_ASSERTION_RUNS)); \
	if $(ASSERTION_RUN) $(FREEZE_DIR)/bench_bad.f +test=$$run +period_ns=0.709 > $(FREEZE_DIR)/assertions_bad.log 2>&1; then \
		echo "freeze-assertions-fail: the run passed with a wrong latency assertion"; exit 1; fi
	@grep -m2 -iE 'assert|error' $(FREEZE_DIR)/assertions_bad.log
	@echo "freeze-assertions-fail: failed as it should"

# No control output may be unknown once reset has acted, on the patched RTL.
freeze-xcheck: $(FREEZE_DESIGN) $(SIM_MEMORIES)
	@printf '%s\n' $(FREEZE_TOP_RTL) $(SIM_MEMORIES) $(CELL_MODELS) $(FREEZE_COPY)/tb/xeng_xcheck_tb.sv > $(FREEZE_DIR)/xcheck.f
	$(XCHECK) $(FREEZE_DIR)/xcheck.f > $(FREEZE_DIR)/xcheck.log 2>&1 || { tail -20 $(FREEZE_DIR)/xcheck.log; exit 1; }
	@tail -3 $(FREEZE_DIR)/xcheck.log

# SYNTHESIS OF THE PATCHED TOP
# The same script and settings as the released top, on the patched copy.
FREEZE_SYNTH = $(FREEZE_DIR)/xeng_top/synth.v

$(eval $(call top_synthesis,$(FREEZE_DIR),$(FREEZE_TOP_RTL),the patched xeng_top,$(FREEZE_DESIGN)))

freeze-synth: $(FREEZE_SYNTH)

# LAYOUT ROUNDS
# The first round (FREEZE_FIRST) patches the ECO revision's routed top: the cones of the registers that the
# patch changes or adds are copied from the patched netlist, and the gates left without a load are
# removed. The second (FREEZE_STAGE) repairs the first round's routed layout on its extraction, as the
# timing rounds do, with the revision's constraints.
FREEZE_STAGE ?= freeze709
FREEZE_FIRST = $(FREEZE_STAGE)_1
FREEZE_PATCH = $(FREEZE_DIR)/patch.txt
FREEZE_SDC = flow/constraints/xeng_top_freeze.sdc
FREEZE_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib.gz)))

build/xeng_top/registers.tsv: build/xeng_top/synth.v ;

$(FREEZE_PATCH): $(FREEZE_SYNTH) build/xeng_top/registers.tsv eco/freeze/points.txt flow/freeze/cone_patch.py
	$(PYTHON) flow/freeze/cone_patch.py --new $(FREEZE_SYNTH) \
		--new-registers $(FREEZE_DIR)/xeng_top/registers.tsv --old-registers build/xeng_top/registers.tsv \
		--liberty $(FREEZE_LIBERTY) --points eco/freeze/points.txt --out $@ > $(FREEZE_DIR)/patch.log
	@head -1 $(FREEZE_DIR)/patch.log

$(TOP_DIR)/$(FREEZE_FIRST).odb: $(TOP_DIR)/$(ECO_TOP_STAGE).odb $(TOP_DIR)/$(ECO_TOP_STAGE).spef $(FREEZE_PATCH) $(FREEZE_SDC) \
  $(LAYOUT_DIR)/patch.tcl $(top_eco_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_ECO_VIEWS) $(call eco_env,$(FREEZE_FIRST),$(ECO_TOP_STAGE)) PATCH_FILE=$(FREEZE_PATCH) EXTRA_SDC=$(FREEZE_SDC),$(LAYOUT_DIR)/patch.tcl,$(TOP_DIR)/$(FREEZE_FIRST).log)

$(TOP_DIR)/$(FREEZE_STAGE).odb: $(TOP_DIR)/$(FREEZE_FIRST).odb $(TOP_DIR)/$(FREEZE_FIRST).spef $(FREEZE_SDC) $(top_eco_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_ECO_VIEWS) $(call eco_env,$(FREEZE_STAGE),$(FREEZE_FIRST)) EXTRA_SDC=$(FREEZE_SDC),$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(FREEZE_STAGE).log)

$(foreach stage,$(FREEZE_FIRST) $(FREEZE_STAGE),$(foreach file,def v spef,$(eval $(TOP_DIR)/$(stage).$(file): $(TOP_DIR)/$(stage).odb ;)))
$(eval $(call top_gds,$(FREEZE_STAGE),$(ECO_STAGE),$(SLICE_ECO_VIEWS),gds_$(FREEZE_STAGE).log))

.PHONY: freeze-revision
freeze-revision: $(TOP_DIR)/$(FREEZE_STAGE).gds

# CHECKS OF THE ROUND
# The round counts against the ECO limits with the ECO revision's two rounds, and its layout is held to
# 10 um from the base revision's. The frozen check's exceptions in the sign-off configuration must be the
# round's own list of added, removed and moved cells.
FREEZE_CONFIG = $(SIGNOFF_DIR)/xeng_top-$(FREEZE_STAGE).toml

.PHONY: check-eco-rounds-freeze frozen-except check-frozen-except check-fail-frozen-except

check-eco-rounds-freeze: $(TOP_DIR)/$(FREEZE_STAGE).odb check-frozen-except
	$(eco_rounds) --level xeng_top-$(FREEZE_STAGE) $(foreach round,$(ECO_ROUNDS_xeng_top) $(FREEZE_FIRST) $(FREEZE_STAGE),$(TOP_DIR)/$(round).log)
	$(eco_moves) --level xeng_top-$(FREEZE_STAGE) $(TOP_DIR)/final.def $(TOP_DIR)/$(FREEZE_STAGE).def

frozen_except = $(PYTHON) flow/freeze/frozen_except.py

frozen-except: $(TOP_DIR)/$(ECO_TOP_STAGE).def $(TOP_DIR)/$(FREEZE_STAGE).def
	$(frozen_except) $^ $(FREEZE_CONFIG)

check-frozen-except: $(TOP_DIR)/$(ECO_TOP_STAGE).def $(TOP_DIR)/$(FREEZE_STAGE).def
	$(frozen_except) --check $^ $(FREEZE_CONFIG)

# The ECO revision's test layout against a copy with one more flop must fail.
check-fail-frozen-except:
	$(call expect_failure,$(frozen_except) --check tests/cases/eco_moves_base.def tests/cases/freeze_flop_added.def $(FREEZE_CONFIG),fail_frozen_except)

# EQUIVALENCE OF THE ROUND
# The round's netlist against the patched RTL, with the hints of the patched synthesis.
FREEZE_EQUIV = $(FREEZE_DIR)/equiv_$(FREEZE_STAGE)

.PHONY: equiv-freeze
equiv-freeze: $(FREEZE_EQUIV).pass

$(FREEZE_EQUIV).pass: $(TOP_DIR)/$(FREEZE_STAGE)_proof.v $(FREEZE_DESIGN) $(FREEZE_SYNTH)
	@rm -f $@
	@echo "equivalence of $< with the patched RTL"
	@RTL_FILES="$(FREEZE_TOP_RTL)" BLACKBOXES="$(xeng_top_BLACKBOXES)" MEMORIES="$(xeng_top_MEMORIES)" \
		CLOCKS="$(xeng_top_CLOCKS)" HINTS=$(FREEZE_DIR)/xeng_top/hints \
		$(EQUIV) xeng_top $< $(FREEZE_EQUIV) > $(FREEZE_EQUIV).log 2>&1 || { tail -20 $(FREEZE_EQUIV).log; exit 1; }
	@grep -i 'verdict' $(FREEZE_EQUIV).log | tail -1 | tee $@

# SCAN OF THE ROUND
# The round's chains are traced on its layout, and the shift simulation runs through every chain of the
# round's top with the ECO revision's slice.
FREEZE_SCAN = $(SCAN_DIR)/$(FREEZE_STAGE)
FREEZE_CHAINS = $(TOP_DIR)/$(FREEZE_STAGE)_scan_chains.txt

.PHONY: check-scan-freeze scan-shift-freeze
check-scan-freeze: $(FREEZE_CHAINS)

$(FREEZE_CHAINS): $(TOP_DIR)/$(FREEZE_STAGE).def $(SLICE_ECO_VIEWS)/xeng_slice.lef
	$(call layout_check,scan_chains,$<,scan_$(FREEZE_STAGE),CHECK_LEFS="$(SLICE_ECO_VIEWS)/xeng_slice.lef" \
		CHECK_CHAINS="$(TOP_CHAINS)" CHECK_BLOCK_CHAINS="$(TOP_BLOCK_CHAINS)" CHECK_SYNCS=$(FREEZE_DIR)/xeng_top/synchronizers.txt)
	sed -n 's/^chain \(scan_in\[[0-9]*\]\) -> \(scan_out\[[0-9]*\]\): \([0-9]*\) flops on \(.*\)$$/\1 -> \2 on \4: \3 flops/p' \
		$(CHECK_LOGS)/scan_$(FREEZE_STAGE).log > $@
	@test "$$(wc -l < $@)" = 4

$(FREEZE_SCAN)/xeng_top.v: $(TOP_DIR)/$(FREEZE_STAGE).v
	@mkdir -p $(dir $@)
	grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@

$(FREEZE_SCAN)/xeng_slice.v: $(SLICE_DIR)/$(ECO_STAGE).v
	@mkdir -p $(dir $@)
	grep -vE '^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@

$(FREEZE_SCAN)/xeng_top.f: $(SCAN_DIR)/models.f $(SIM_MEMORIES) $(FREEZE_SCAN)/xeng_slice.v $(FREEZE_SCAN)/xeng_top.v \
		build/xeng_slice/scan_chains.txt $(FREEZE_CHAINS)
	@{ cat $(SCAN_DIR)/models.f; \
		printf '%s\n' $(SIM_MEMORIES) $(FREEZE_SCAN)/xeng_slice.v $(FREEZE_SCAN)/xeng_top.v tb/xeng_scan_check.sv \
			tb/xeng_scan_top_tb.sv; \
		$(call scan_lengths,build/xeng_slice/scan_chains.txt) \
			| awk '{for (k = 0; k < 4; k++) print "+length" 4 * k + $$1 "=" $$2}'; \
		$(call scan_lengths,$(FREEZE_CHAINS)) | awk '{print "+length" $$1 "=" $$2}'; \
		slices=$$(grep -c '^ *xeng_slice ' $(FREEZE_SCAN)/xeng_top.v); \
		echo "+scan_flops=$$(( $$($(call scan_flops,$(FREEZE_SCAN)/xeng_top.v)) \
			+ slices * $$($(call scan_flops,$(FREEZE_SCAN)/xeng_slice.v)) ))"; } > $@

scan-shift-freeze: $(FREEZE_SCAN)/xeng_top.f
	$(call scan_run,$(SCAN_SHIFT_TOP),$<,$(FREEZE_SCAN)/xeng_top.log)

# FLAT TIMING OF THE ROUND
# Both levels at 709 ps on the round's top and the ECO revision's slice, with the revision's constraints
# in function.
FREEZE_FLAT = build/flat_$(FREEZE_STAGE)
freeze_flat_env = FLAT_SLICE_NETLIST=$(SLICE_DIR)/$(ECO_STAGE).v FLAT_TOP_NETLIST=$(TOP_DIR)/$(FREEZE_STAGE).v \
	FLAT_SLICE_SPEF=$(SLICE_DIR)/$(ECO_STAGE).spef FLAT_TOP_SPEF=$(TOP_DIR)/$(FREEZE_STAGE).spef CLK_PERIOD=$(ECO_PERIOD)

.PHONY: flat-timing-freeze
flat-timing-freeze: $(TOP_DIR)/$(FREEZE_STAGE).v $(TOP_DIR)/$(FREEZE_STAGE).spef $(SLICE_DIR)/$(ECO_STAGE).v \
		$(SLICE_DIR)/$(ECO_STAGE).spef flow/checks/flat_timing.tcl $(FREEZE_SDC)
	@mkdir -p $(FREEZE_FLAT)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do for view in block flat; do \
		sdc="flow/constraints/xeng_top.sdc $(FREEZE_SDC)"; [ $$mode = func ] || sdc=flow/constraints/xeng_top_$$mode.sdc; \
		log=$(FREEZE_FLAT)/$${view}_$${mode}_$$corner.log; \
		$(freeze_flat_env) FLAT_VIEW=$$view FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC="$$sdc" \
			FLAT_SLICE_LIB=$(SLICE_ECO_VIEWS)/xeng_slice_$$corner.lib FLAT_REPORTS=$(FREEZE_FLAT) \
			FLAT_PENDING=$(SIGNOFF_DIR)/pending $(PNR) flow/checks/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -aE '^(timing|PASS|LISTED|FAIL)' $$log || tail -5 $$log; \
	done; done; done; \
	exit $$status

# FOUR-STATE RESET CHECK OF THE ROUND
# The reset check's testbench on the round's netlist, with the ECO revision's slice and the cells' models.
.PHONY: freeze-xcheck-netlist
freeze-xcheck-netlist: $(SCAN_DIR)/models.f $(SIM_MEMORIES) $(FREEZE_SCAN)/xeng_slice.v $(FREEZE_SCAN)/xeng_top.v
	@{ cat $(SCAN_DIR)/models.f; printf '%s\n' $(SIM_MEMORIES) $(FREEZE_SCAN)/xeng_slice.v $(FREEZE_SCAN)/xeng_top.v \
		tb/xeng_xcheck_tb.sv; } > $(FREEZE_SCAN)/xcheck.f
	$(XCHECK_NETLIST) $(FREEZE_SCAN)/xcheck.f > $(FREEZE_SCAN)/xcheck.log 2>&1 \
		|| { tail -20 $(FREEZE_SCAN)/xcheck.log; exit 1; }
	@grep -E '^XCHECK' $(FREEZE_SCAN)/xcheck.log

# SLACK, DROP AND THRESHOLD MIX OF THE ROUND
.PHONY: check-slack-freeze check-ir-freeze check-cells-freeze checks-freeze
check-slack-freeze: $(TOP_DIR)/$(FREEZE_STAGE).odb
	$(PYTHON) flow/checks/flow_slack.py --level xeng_top --period $(ECO_PERIOD) $(TOP_DIR)/$(FREEZE_STAGE).log

check-ir-freeze: $(TOP_DIR)/$(FREEZE_STAGE).odb
	$(PYTHON) flow/checks/flow_ir.py --level xeng_top-$(FREEZE_STAGE) --limit $(IR_LIMIT_xeng_top) $(TOP_DIR)/$(FREEZE_STAGE).log

check-cells-freeze: $(TOP_DIR)/$(FREEZE_STAGE).def
	$(PYTHON) flow/checks/cell_mix.py $<

# The round's own checks, a step of make signoff.
checks-freeze: freeze-xcheck freeze-xcheck-netlist freeze-assertions equiv-freeze scan-shift-freeze flat-timing-freeze \
	check-slack-freeze check-ir-freeze check-cells-freeze

# A copy that takes the forced record a cycle early, while the reports may still change, must fail the
# reset run on the assertion that holds the multicycle path.
FREEZE_STEADY_BAD = $(FREEZE_DIR)/bad_steady/xeng_trigger.sv
$(FREEZE_STEADY_BAD): $(FREEZE_DESIGN)
	@mkdir -p $(dir $@)
	sed -e "s/assign force_capture = force_count == 4'd8;/assign force_capture = force_count == 4'd7;/" $(FREEZE_TRIGGER) > $@
	@grep -q "force_count == 4'd7;" $@

.PHONY: freeze-steady-fail
freeze-steady-fail: $(FREEZE_STEADY_BAD) $(SIM_MEMORIES)
	@printf '%s\n' $(filter-out $(FREEZE_TRIGGER),$(FREEZE_TOP_RTL)) $(FREEZE_STEADY_BAD) $(SIM_MEMORIES) \
		$(CELL_MODELS) $(FREEZE_COPY)/tb/xeng_model.sv $(FREEZE_COPY)/tb/xeng_tb.sv > $(FREEZE_DIR)/bench_steady.f
	@if $(ASSERTION_RUN) $(FREEZE_DIR)/bench_steady.f +test=freezereset +period_ns=0.709 > $(FREEZE_DIR)/steady_bad.log 2>&1; then \
		echo "freeze-steady-fail: the run passed with the record a cycle early"; exit 1; fi
	@grep -m2 -iE 'reports_steady|assert' $(FREEZE_DIR)/steady_bad.log
	@echo "freeze-steady-fail: failed as it should"
