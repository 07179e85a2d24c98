# ENGINE MEND
# The engine mend (eco/engine/rtl.patch) drops a power stream's head of the current dump from a slice that
# is done with that dump. rtl/ holds it. Every revision's top was laid out from the RTL before it, so a
# round on each revision's routed top (MEND_STAGES) adds the logic of the new drop term beside the power
# links and builds the M8 and M9 mesh again at the round's pitch. Its netlist is proved equal to the
# synthesis of rtl/.
ENGINE_DIR ?= build/engine
ENGINE_SYNTH = $(ENGINE_DIR)/xeng_top/synth.v
MEND_STAGES = $(BASE_TOP_STAGE) $(ECO_TOP_STAGE) $(SPEED_TOP_STAGE)
MEND_PATCHES = $(BASE_TOP_STAGE) $(ECO_TOP_STAGE)_1 $(SPEED_TOP_STAGE)_1

$(eval $(call top_synthesis,$(ENGINE_DIR),$(TOP_RTL),the mended xeng_top,))

.PHONY: engine-synth mend-revisions
engine-synth: $(ENGINE_SYNTH)
mend-revisions: $(foreach stage,$(MEND_STAGES),$(TOP_DIR)/$(stage).gds)

# LAYOUT ROUNDS
# $(call mend_round,STAGE,FROM,PERIOD,SLICE_VIEWS_DIR,SLICE_STAGE) writes STAGE from the routed top FROM at
# PERIOD ps, with the slice's views and layout of its revision.
define mend_round
# The patch is rewritten only when its content changes, so that a new generator alone does not start the
# round again.
$(TOP_DIR)/$(1)_patch.txt: $(TOP_DIR)/$(2).v flow/engine/link_patch.py
	$$(PYTHON) flow/engine/link_patch.py --netlist $(TOP_DIR)/$(2).v --out $$@.new \
		--registers $(TOP_DIR)/$(1)_registers.txt > $(TOP_DIR)/$(1)_patch.log
	@cat $(TOP_DIR)/$(1)_patch.log
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(2).odb $(TOP_DIR)/$(2).spef $(TOP_DIR)/$(1)_patch.txt $(LAYOUT_DIR)/patch.tcl \
  $(LAYOUT_DIR)/top_grid.tcl $(LAYOUT_DIR)/memory_vias.tcl $(4)/xeng_slice_SS.lib $(4)/xeng_slice_FF.lib $(TOP_SDC) \
  $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl $(top_settings) $$(call layout_hooks,patch)
	$$(call run_stage,$$(top_env) SLICE_VIEWS=$(4) CLK_PERIOD=$(3) ECO_STAGE=$(1) ECO_FROM=$(2) CORNERS="$$(ROUTE_CORNERS)" PATCH_FILE=$(TOP_DIR)/$(1)_patch.txt,$(LAYOUT_DIR)/patch.tcl,$(TOP_DIR)/$(1).log)

$(TOP_DIR)/$(1).def $(TOP_DIR)/$(1).v $(TOP_DIR)/$(1).spef: $(TOP_DIR)/$(1).odb ;
$$(eval $$(call top_gds,$(1),$(5),$(4),gds_$(1).log))
endef

# $(call mend_repair,STAGE,FROM,PERIOD,SLICE_VIEWS_DIR,SLICE_STAGE) repairs the patch round FROM on its
# extraction, as the timing rounds do.
define mend_repair
$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(2).odb $(TOP_DIR)/$(2).spef $(4)/xeng_slice_SS.lib $(4)/xeng_slice_FF.lib $(TOP_SDC) \
  $(LAYOUT_DIR)/eco.tcl $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl $(top_settings) $$(call layout_hooks,eco)
	$$(call run_stage,$$(top_env) SLICE_VIEWS=$(4) CLK_PERIOD=$(3) ECO_STAGE=$(1) ECO_FROM=$(2) CORNERS="$$(ROUTE_CORNERS)",$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(1).log)

$(TOP_DIR)/$(1).def $(TOP_DIR)/$(1).v $(TOP_DIR)/$(1).spef: $(TOP_DIR)/$(1).odb ;
$$(eval $$(call top_gds,$(1),$(5),$(4),gds_$(1).log))
endef

# The base revision's patch round meets 735 ps. The patch loads the engine's dump register, whose compare
# paths are the ECO revisions' tightest, so at 709 and 690 ps a repair round follows the patch round.
$(eval $(call mend_round,$(BASE_TOP_STAGE),final,$(CLK_PERIOD),$(SLICE_VIEWS),final))
$(eval $(call mend_round,$(ECO_TOP_STAGE)_1,$(ECO_STAGE),$(ECO_PERIOD),$(SLICE_ECO_VIEWS),$(ECO_STAGE)))
$(eval $(call mend_repair,$(ECO_TOP_STAGE),$(ECO_TOP_STAGE)_1,$(ECO_PERIOD),$(SLICE_ECO_VIEWS),$(ECO_STAGE)))
$(eval $(call mend_round,$(SPEED_TOP_STAGE)_1,$(SPEED_STAGE),$(SPEED_PERIOD),$(SLICE_SPEED_VIEWS),$(SPEED_STAGE)))
$(eval $(call mend_repair,$(SPEED_TOP_STAGE),$(SPEED_TOP_STAGE)_1,$(SPEED_PERIOD),$(SLICE_SPEED_VIEWS),$(SPEED_STAGE)))

# FROZEN CHECK
# Each mended configuration's frozen check lists the registers whose next state its round changes, which
# are the same in every revision.
MEND_CONFIGS = $(SIGNOFF_DIR)/xeng_top.toml $(SIGNOFF_DIR)/xeng_top-eco.toml $(SIGNOFF_DIR)/xeng_top-eco690.toml
mend_except = $(PYTHON) flow/engine/frozen_except.py

.PHONY: mend-except check-mend-except check-fail-mend-except
$(foreach stage,$(MEND_PATCHES),$(eval $(TOP_DIR)/$(stage)_registers.txt: $(TOP_DIR)/$(stage)_patch.txt ;))

mend-except: $(TOP_DIR)/$(BASE_TOP_STAGE)_registers.txt
	$(mend_except) $< $(MEND_CONFIGS)

check-mend-except: $(foreach stage,$(MEND_PATCHES),$(TOP_DIR)/$(stage)_registers.txt)
	@for list in $^; do $(mend_except) --check $$list $(MEND_CONFIGS) || exit 1; done

# A list with one register more must fail.
check-fail-mend-except: $(TOP_DIR)/$(BASE_TOP_STAGE)_registers.txt
	@mkdir -p $(CHECK_LOGS)
	@{ cat $<; echo u_dedisp.slice_done[0]; } > $(CHECK_LOGS)/mend_registers_more.txt
	$(call expect_failure,$(mend_except) --check $(CHECK_LOGS)/mend_registers_more.txt $(MEND_CONFIGS),fail_mend_except)

# EQUIVALENCE OF THE ROUNDS
# Each round's netlist against rtl/, with the hints of its synthesis.
.PHONY: equiv-mend
equiv-mend: $(foreach stage,$(MEND_STAGES),$(ENGINE_DIR)/equiv_$(stage).pass)

$(ENGINE_DIR)/equiv_%.pass: $(TOP_DIR)/%_proof.v $(ENGINE_SYNTH)
	@rm -f $@
	@echo "equivalence of $< with the RTL"
	@RTL_FILES="$(TOP_RTL)" BLACKBOXES="$(xeng_top_BLACKBOXES)" MEMORIES="$(xeng_top_MEMORIES)" \
		CLOCKS="$(xeng_top_CLOCKS)" HINTS=$(ENGINE_DIR)/xeng_top/hints \
		$(EQUIV) xeng_top $< $(ENGINE_DIR)/equiv_$* > $(ENGINE_DIR)/equiv_$*.log 2>&1 \
		|| { tail -20 $(ENGINE_DIR)/equiv_$*.log; exit 1; }
	@grep -i 'verdict' $(ENGINE_DIR)/equiv_$*.log | tail -1 | tee $@
