# HAND-OFF
# One folder for each revision, with the routed views of both levels, copied from the build so that the
# folder stands alone. The top's own views are made here. Every input must be there: the sign-off's
# reports and extractions come from whole runs of each configuration (make signoff).
HANDOFF_DIR ?= build/handoff
# Largest difference in ps allowed between the top's model and its netlist.
HANDOFF_BOUND ?= 5
HANDOFF_REVISIONS = base $(ECO_STAGE) $(SPEED_STAGE) $(FREEZE_STAGE)
HANDOFF_CORNERS = SS TT FF
HANDOFF_COMPARED = SS FF
SIGNOFF_OUT ?= build/signoff
HANDOFF_SCRIPTS := flow/handoff

# Revision settings: the top's layout stage, clk period, sign-off configuration and the levels' view
# folders. A level's own stage and configuration, where they are set, take the revision's place.
handoff_stage_base = $(BASE_TOP_STAGE)
handoff_stage_base_xeng_slice = final
handoff_config_base_xeng_slice =
handoff_period_base = $(CLK_PERIOD)
handoff_config_base =
handoff_slice_views_base = $(SLICE_VIEWS)
handoff_top_views_base = $(TOP_DIR)/views
handoff_stage_$(ECO_STAGE) = $(ECO_TOP_STAGE)
handoff_stage_$(ECO_STAGE)_xeng_slice = $(ECO_STAGE)
handoff_config_$(ECO_STAGE)_xeng_slice = -eco
handoff_period_$(ECO_STAGE) = $(ECO_PERIOD)
handoff_config_$(ECO_STAGE) = -eco
handoff_slice_views_$(ECO_STAGE) = $(SLICE_ECO_VIEWS)
handoff_top_views_$(ECO_STAGE) = $(TOP_DIR)/views_$(ECO_STAGE)
handoff_stage_$(SPEED_STAGE) = $(SPEED_TOP_STAGE)
handoff_stage_$(SPEED_STAGE)_xeng_slice = $(SPEED_STAGE)
handoff_config_$(SPEED_STAGE)_xeng_slice = -$(SPEED_STAGE)
handoff_period_$(SPEED_STAGE) = $(SPEED_PERIOD)
handoff_config_$(SPEED_STAGE) = -$(SPEED_STAGE)
handoff_slice_views_$(SPEED_STAGE) = $(SLICE_SPEED_VIEWS)
handoff_top_views_$(SPEED_STAGE) = $(TOP_DIR)/views_$(SPEED_STAGE)
# The forced freeze revision's slice is the ECO revision's, with its layout and sign-off run, and its
# top's constraints in function take the revision's own on top.
handoff_stage_$(FREEZE_STAGE) = $(FREEZE_STAGE)
handoff_period_$(FREEZE_STAGE) = $(ECO_PERIOD)
handoff_config_$(FREEZE_STAGE) = -$(FREEZE_STAGE)
handoff_slice_views_$(FREEZE_STAGE) = $(SLICE_ECO_VIEWS)
handoff_top_views_$(FREEZE_STAGE) = $(TOP_DIR)/views_$(FREEZE_STAGE)
handoff_stage_$(FREEZE_STAGE)_xeng_slice = $(ECO_STAGE)
handoff_config_$(FREEZE_STAGE)_xeng_slice = -eco
handoff_extra_sdc_$(FREEZE_STAGE)_xeng_top = flow/constraints/xeng_top_freeze.sdc

# $(call level_stage,REVISION,LEVEL) and $(call level_config,REVISION,LEVEL)
level_stage = $(or $(handoff_stage_$(1)_$(2)),$(handoff_stage_$(1)))
level_config = $(if $(handoff_stage_$(1)_$(2)),$(handoff_config_$(1)_$(2)),$(handoff_config_$(1)))

handoff_notch = $$(sed -n 's/.*notch from x \([0-9.]*\) and y \([0-9.]*\).*/\1,\2/p' $(TOP_DIR)/floorplan.log)
handoff_copy = cp $< $@.part && mv $@.part $@

# Files of each level's folder.
handoff_level_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(1).v $(1)_func.sdc $(1)_shift.sdc pin_order.txt signoff.txt
handoff_files = $(foreach level,$(LEVELS),$(addprefix $(level)/,$(call handoff_level_files,$(level))))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) $(addprefix handoff-views-,$(HANDOFF_REVISIONS)) \
  check-fail-model check-fail-top-lef

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Sign-off's results have no rule here: a missing one ends the target.
$(SIGNOFF_OUT)/%/report.json:
	@echo "handoff: $@ is missing, it comes from a whole sign-off run (make signoff)"; exit 1

$(SIGNOFF_OUT)/%.spef:
	@echo "handoff: $@ is missing, it comes from a whole sign-off run (make signoff)"; exit 1

$(TOP_DIR)/floorplan.log: $(TOP_DIR)/floorplan.odb ;

# $(call handoff_rules,REVISION)
define handoff_rules
handoff_$(1)_stage := $(handoff_stage_$(1))
handoff_$(1)_folder := $(HANDOFF_DIR)/$(1)
handoff_$(1)_views := $(handoff_top_views_$(1))
handoff_$(1)_slice_views := $(handoff_slice_views_$(1))
handoff_$(1)_slice_signoff := $(SIGNOFF_OUT)/xeng_slice$(handoff_config_$(1))
handoff_$(1)_top_signoff := $(SIGNOFF_OUT)/xeng_top$(handoff_config_$(1))
handoff_$(1)_parasitics := $(SIGNOFF_OUT)/xeng_top$(handoff_config_$(1))/parasitics

handoff-$(1): $$(handoff_$(1)_folder)/MANIFEST.tsv

# The top's views alone, without the folder.
handoff-views-$(1): $$(handoff_$(1)_views)/lef_check.txt $$(handoff_$(1)_views)/model_check.txt \
  $$(foreach corner,$(HANDOFF_CORNERS),$$(handoff_$(1)_views)/xeng_top_$$(corner).lib) \
  $$(foreach corner,$(HANDOFF_COMPARED),$$(handoff_$(1)_views)/reference_$$(corner).tsv)

# TOP VIEWS
# One session a corner, on the routed top with sign-off's extraction of that corner and the slice's views
# of the same revision. The abstract comes with the slow corner. The netlist's own port timing, for the
# comparison with the model, is taken in a session of its own on the same inputs.
handoff_$(1)_inputs = $(TOP_DIR)/$$(handoff_$(1)_stage).odb $$(handoff_$(1)_parasitics)/%.spef \
  $$(handoff_$(1)_slice_views)/xeng_slice_%.lib $$(handoff_$(1)_slice_views)/xeng_slice.lef $(TOP_SDC) $(top_settings)
handoff_$(1)_env = $(top_env) SLICE_VIEWS=$$(handoff_$(1)_slice_views) CLK_PERIOD=$(handoff_period_$(1)) \
  STAGE=$$(handoff_$(1)_stage) VIEWS_DIR=$$(handoff_$(1)_views)

$$(handoff_$(1)_views)/xeng_top_%.lib: $(HANDOFF_SCRIPTS)/top_views.tcl $$(handoff_$(1)_inputs)
	$$(call run_stage,$$(handoff_$(1)_env) CORNER=$$* VIEWS_SPEF=$$(handoff_$(1)_parasitics)/$$*.spef,$$<,$$(@D)/views_$$*.log)

$$(handoff_$(1)_views)/reference_%.tsv: $(HANDOFF_SCRIPTS)/top_ports.tcl $$(handoff_$(1)_inputs)
	$$(call run_stage,$$(handoff_$(1)_env) CORNER=$$* VIEWS_SPEF=$$(handoff_$(1)_parasitics)/$$*.spef,$$<,$$(@D)/ports_$$*.log)

$$(handoff_$(1)_views)/xeng_top_abstract.lef: $$(handoff_$(1)_views)/xeng_top_SS.lib ;

$$(handoff_$(1)_views)/xeng_top.lef: $$(handoff_$(1)_views)/xeng_top_abstract.lef $(HANDOFF_SCRIPTS)/lef_outline.py \
  $(TOP_DIR)/floorplan.log
	$$(PYTHON) $(HANDOFF_SCRIPTS)/lef_outline.py $$< --notch $$(handoff_notch) -o $$@

# The abstract against the routed layout: the L outline, a free notch and the layout's pins.
$$(handoff_$(1)_views)/lef_check.txt: $$(handoff_$(1)_views)/xeng_top.lef $(TOP_DIR)/$$(handoff_$(1)_stage).def \
  $(HANDOFF_SCRIPTS)/check_lef.py $(TOP_DIR)/floorplan.log
	@$$(PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py $$< --def $(TOP_DIR)/$$(handoff_$(1)_stage).def \
	  --notch $$(handoff_notch) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# The model against the netlist's own port timing, at the slow and fast corners.
$$(handoff_$(1)_views)/model_check.txt: $(HANDOFF_SCRIPTS)/compare_model.py \
  $$(foreach corner,$(HANDOFF_COMPARED),$$(handoff_$(1)_views)/xeng_top_$$(corner).lib $$(handoff_$(1)_views)/reference_$$(corner).tsv)
	@$$(PYTHON) $$< --bound $(HANDOFF_BOUND) $$(foreach corner,$(HANDOFF_COMPARED),--corner $$(corner) \
	  $$(handoff_$(1)_views)/xeng_top_$$(corner).lib $$(handoff_$(1)_views)/reference_$$(corner).tsv) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# FOLDER
$$(handoff_$(1)_folder)/MANIFEST.tsv: $$(addprefix $$(handoff_$(1)_folder)/,$$(handoff_files)) $(HANDOFF_SCRIPTS)/manifest.py
	$$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py $$(handoff_$(1)_folder) --expect $$(handoff_files)

$$(handoff_$(1)_folder)/xeng_top/xeng_top.lef: $$(handoff_$(1)_views)/xeng_top.lef $$(handoff_$(1)_views)/lef_check.txt
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)

$$(handoff_$(1)_folder)/xeng_top/xeng_top_%.lib: $$(handoff_$(1)_views)/xeng_top_%.lib $$(handoff_$(1)_views)/model_check.txt
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)

$$(handoff_$(1)_folder)/xeng_slice/xeng_slice.lef: $$(handoff_$(1)_slice_views)/xeng_slice.lef
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)

$$(handoff_$(1)_folder)/xeng_slice/xeng_slice_%.lib: $$(handoff_$(1)_slice_views)/xeng_slice_%.lib
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)
endef

# The files that both levels have, from each level's own layout and sign-off run.
# $(call handoff_level_rules,REVISION,LEVEL)
define handoff_level_rules
handoff_$(1)_$(2) := $(HANDOFF_DIR)/$(1)/$(2)
handoff_$(1)_$(2)_signoff := $(SIGNOFF_OUT)/$(2)$(call level_config,$(1),$(2))
handoff_$(1)_$(2)_layout := build/$(2)/$(call level_stage,$(1),$(2))

$$(handoff_$(1)_$(2))/$(2).gds: $$(handoff_$(1)_$(2)_layout).gds
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)

$$(handoff_$(1)_$(2))/$(2)_%.spef: $$(handoff_$(1)_$(2)_signoff)/parasitics/%.spef
	@mkdir -p $$(dir $$@)
	$$(handoff_copy)

# The netlist without fill cells, counted against the layout's components.
$$(handoff_$(1)_$(2))/$(2).v: $$(handoff_$(1)_$(2)_layout).v $$(handoff_$(1)_$(2)_layout).def $(HANDOFF_SCRIPTS)/netlist.py
	@mkdir -p $$(dir $$@)
	$$(PYTHON) $(HANDOFF_SCRIPTS)/netlist.py $$< --def $$(word 2,$$^) -o $$@.part
	@mv $$@.part $$@

# Each mode's constraints as the timer reads them on the routed layout with sign-off's slow extraction,
# with the period of the revision and every port budget written out.
handoff_$(1)_$(2)_env = $(if $(filter xeng_top,$(2)),$(top_env) SLICE_VIEWS=$(handoff_slice_views_$(1)),$(slice_env)) \
  CLK_PERIOD=$(handoff_period_$(1)) STAGE=$(call level_stage,$(1),$(2)) HANDOFF_SPEF=$$(handoff_$(1)_$(2)_signoff)/parasitics/SS.spef

$$(handoff_$(1)_$(2))/$(2)_func.sdc: flow/constraints/$(2).sdc $(HANDOFF_SCRIPTS)/constraints.tcl \
  $$(handoff_$(1)_$(2)_layout).odb $$(handoff_$(1)_$(2)_signoff)/parasitics/SS.spef
	@mkdir -p $$(dir $$@)
	$$(call run_stage,$$(handoff_$(1)_$(2)_env) SDC_FILE=$$< HANDOFF_EXTRA_SDC="$(handoff_extra_sdc_$(1)_$(2))" HANDOFF_SDC=$$@.part,$(HANDOFF_SCRIPTS)/constraints.tcl,$(HANDOFF_DIR)/logs/$(1)_$$(notdir $$@).log)
	@mv $$@.part $$@

$$(handoff_$(1)_$(2))/$(2)_shift.sdc: flow/constraints/$(2)_shift.sdc $(HANDOFF_SCRIPTS)/constraints.tcl \
  $$(handoff_$(1)_$(2)_layout).odb $$(handoff_$(1)_$(2)_signoff)/parasitics/SS.spef
	@mkdir -p $$(dir $$@)
	$$(call run_stage,$$(handoff_$(1)_$(2)_env) SDC_FILE=$$< HANDOFF_SDC=$$@.part,$(HANDOFF_SCRIPTS)/constraints.tcl,$(HANDOFF_DIR)/logs/$(1)_$$(notdir $$@).log)
	@mv $$@.part $$@

$$(handoff_$(1)_$(2))/pin_order.txt: $$(handoff_$(1)_$(2)_layout).def flow/checks/pin_order.py \
  $(if $(filter xeng_top,$(2)),$(TOP_DIR)/floorplan.log)
	@mkdir -p $$(dir $$@)
	$$(PYTHON) flow/checks/pin_order.py $$< $(if $(filter xeng_top,$(2)),--notch $$(handoff_notch)) > $$@.part
	@mv $$@.part $$@

# The verdict and figures of the revision's whole run, which must have read the layout handed off here,
# and at the top the slice's views too.
$$(handoff_$(1)_$(2))/signoff.txt: $$(handoff_$(1)_$(2)_signoff)/report.json $(HANDOFF_SCRIPTS)/signoff_record.py \
  $$(handoff_$(1)_$(2)_layout).def $$(handoff_$(1)_$(2)_layout).gds \
  $(if $(filter xeng_top,$(2)),$(SLICE_DIR)/$(call level_stage,$(1),xeng_slice).gds $(handoff_slice_views_$(1))/xeng_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_slice_views_$(1))/xeng_slice_$(corner).lib))
	@mkdir -p $$(dir $$@)
	$$(PYTHON) $(HANDOFF_SCRIPTS)/signoff_record.py $$< --judged $$(wordlist 3,$$(words $$^),$$^) -o $$@.part
	@mv $$@.part $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))) \
  $(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(revision),$(level)))))

# BAD INPUTS
# A model with one setup arc 20 ps late, and an abstract whose notch is obstructed, must fail their checks.
checks-fail: check-fail-model check-fail-top-lef
lef_case_notch = 6.0,5.0

check-fail-model:
	$(call expect_failure,$(PYTHON) $(HANDOFF_SCRIPTS)/compare_model.py --corner SS tests/cases/model_shifted.lib \
	  tests/cases/model_reference.tsv,fail_model)

check-fail-top-lef:
	$(call expect_failure,$(PYTHON) $(HANDOFF_SCRIPTS)/check_lef.py tests/cases/lef_notch_obstructed.lef \
	  --def tests/cases/lef_l_block.def --notch $(lef_case_notch),fail_top_lef)
