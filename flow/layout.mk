# LAYOUT SETTINGS
LAYOUT_DIR := flow/layout
LAYOUT_BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_HOOKS ?= $(CURDIR)/tools/hooks
PNR ?= openroad -no_splash -exit
# The final parasitics are OpenROAD's extraction, the one that sign-off reads.
EXTRACTOR ?= openroad -no_splash -exit
LAYOUT_PICTURE ?= $(if $(OPENROAD_GUI),$(OPENROAD_GUI),QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit)
LAYOUT_THREADS ?= 8
PICTURE_STAGE ?= place

SLICE_NETLIST ?= $(LAYOUT_BUILD)/xeng_slice/synth.v
TOP_NETLIST ?= $(LAYOUT_BUILD)/xeng_top/synth.v
SLICE_SDC ?= flow/constraints/xeng_slice.sdc
TOP_SDC ?= flow/constraints/xeng_top.sdc

SLICE_DIR := $(LAYOUT_BUILD)/xeng_slice
TOP_DIR := $(LAYOUT_BUILD)/xeng_top
SLICE_VIEWS := $(SLICE_DIR)/views

layout_common := $(LAYOUT_DIR)/setup.tcl $(LAYOUT_DIR)/checks.tcl $(LAYOUT_DIR)/outline.tcl $(LAYOUT_DIR)/round.tcl
slice_settings := $(LAYOUT_DIR)/xeng_slice.tcl $(layout_common)
top_settings := $(LAYOUT_DIR)/xeng_top.tcl $(layout_common)
layout_hooks = $(wildcard $(TOOL_HOOKS)/pnr_$(1)*.tcl)

slice_env = LEVEL=xeng_slice BUILD_DIR=$(SLICE_DIR) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=$(TOOL_HOOKS) EXTRACTOR="$(EXTRACTOR)"
top_env = LEVEL=xeng_top BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TOOL_HOOKS=$(TOOL_HOOKS) SLICE_VIEWS=$(SLICE_VIEWS) \
  EXTRACTOR="$(EXTRACTOR)"

# A stage's log keeps the whole output; a failing stage shows its end.
define run_stage
	@mkdir -p $(dir $(3))
	$(1) $(PNR) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
	@grep -aE '^(core|utilization|tap check|timing|cells|channel|strip|notch|pin channel|note|warning|tree|clock|routing|eco|memory vias)[ :]' $(3) || true
endef

.PHONY: layout-slice layout-top floorplan-slice grid-slice place-slice views-slice picture-slice \
  floorplan-top grid-top place-top picture-top cts-slice groute-slice route-slice final-slice gds-slice eco-slice \
  cts-top groute-top route-top final-top gds-top eco-top

layout-slice: place-slice views-slice picture-slice
layout-top: place-top picture-top

# SLICE
floorplan-slice: $(SLICE_DIR)/floorplan.odb
grid-slice: $(SLICE_DIR)/grid.odb
place-slice: $(SLICE_DIR)/place.odb
views-slice: $(SLICE_VIEWS)/xeng_slice.lef $(SLICE_VIEWS)/xeng_slice_SS.lib $(SLICE_VIEWS)/xeng_slice_TT.lib \
  $(SLICE_VIEWS)/xeng_slice_FF.lib
picture-slice: $(SLICE_DIR)/layout.png

$(SLICE_DIR)/floorplan.odb: $(SLICE_NETLIST) $(LAYOUT_DIR)/floorplan_slice.tcl $(slice_settings) \
  $(call layout_hooks,floorplan)
	$(call run_stage,$(slice_env),$(LAYOUT_DIR)/floorplan_slice.tcl,$(SLICE_DIR)/floorplan.log)

$(SLICE_DIR)/grid.odb: $(SLICE_DIR)/floorplan.odb $(LAYOUT_DIR)/grid_slice.tcl $(slice_settings) \
  $(call layout_hooks,grid)
	$(call run_stage,$(slice_env),$(LAYOUT_DIR)/grid_slice.tcl,$(SLICE_DIR)/grid.log)

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/grid.odb $(SLICE_SDC) $(LAYOUT_DIR)/place.tcl $(slice_settings) \
  $(wildcard flow/scan/*.tcl) $(call layout_hooks,place)
	$(call run_stage,$(slice_env),$(LAYOUT_DIR)/place.tcl,$(SLICE_DIR)/place.log)

# Each corner's timing model is written in a session of its own. The top is built on the views of the
# routed slice. SLICE_VIEWS_STAGE=place gives early views from the placement.
SLICE_VIEWS_STAGE ?= final

# $(call slice_views,DIR,STAGE,SETTINGS,LOG) writes the views of the slice's database STAGE into DIR, one
# corner a session, with the extra environment SETTINGS; each corner's log is LOG followed by the corner.
define slice_views
$(1)/xeng_slice_%.lib: $(SLICE_DIR)/$(2).odb $(SLICE_SDC) $(LAYOUT_DIR)/views.tcl $(slice_settings)
	$$(call run_stage,$(slice_env) $(3) CORNER=$$* STAGE=$(2),$(LAYOUT_DIR)/views.tcl,$(4)$$*.log)

$(1)/xeng_slice.lef: $(1)/xeng_slice_SS.lib
endef

$(eval $(call slice_views,$(SLICE_VIEWS),$(SLICE_VIEWS_STAGE),,$(SLICE_DIR)/views_))

$(SLICE_DIR)/layout.png: $(SLICE_DIR)/$(PICTURE_STAGE).odb $(LAYOUT_DIR)/picture.tcl
	STAGE=$(PICTURE_STAGE) $(slice_env) $(LAYOUT_PICTURE) $(LAYOUT_DIR)/picture.tcl \
	  > $(SLICE_DIR)/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/picture.log; exit 1; }

# TOP
floorplan-top: $(TOP_DIR)/floorplan.odb
grid-top: $(TOP_DIR)/grid.odb
place-top: $(TOP_DIR)/place.odb
picture-top: $(TOP_DIR)/layout.png

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(SLICE_VIEWS)/xeng_slice.lef $(SLICE_VIEWS)/xeng_slice_SS.lib \
  $(LAYOUT_DIR)/floorplan_top.tcl $(top_settings) $(call layout_hooks,floorplan)
	$(call run_stage,$(top_env),$(LAYOUT_DIR)/floorplan_top.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/grid.odb: $(TOP_DIR)/floorplan.odb $(LAYOUT_DIR)/grid_top.tcl $(top_settings) $(call layout_hooks,grid)
	$(call run_stage,$(top_env),$(LAYOUT_DIR)/grid_top.tcl,$(TOP_DIR)/grid.log)

$(TOP_DIR)/place.odb: $(TOP_DIR)/grid.odb $(TOP_SDC) $(LAYOUT_DIR)/place.tcl $(top_settings) \
  $(wildcard flow/scan/*.tcl) $(call layout_hooks,place)
	$(call run_stage,$(top_env),$(LAYOUT_DIR)/place.tcl,$(TOP_DIR)/place.log)

$(TOP_DIR)/layout.png: $(TOP_DIR)/$(PICTURE_STAGE).odb $(LAYOUT_DIR)/picture.tcl
	STAGE=$(PICTURE_STAGE) $(top_env) $(LAYOUT_PICTURE) $(LAYOUT_DIR)/picture.tcl \
	  > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

# ROUTING STAGES
# Every stage from the clock tree on times hold at the fast corner beside the slow one.
ROUTE_CORNERS ?= SS FF
GDS_SCRIPT := $(LAYOUT_DIR)/gds.py
GDS_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS ?= $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

# $(call routing_stage,DIR,SCRIPT,FROM,TO,ENV,SETTINGS,SDC)
define routing_stage
$(1)/$(4).odb: $(1)/$(3).odb $(7) $(LAYOUT_DIR)/$(2).tcl $(6) $$(call layout_hooks,$(2))
	$$(call run_stage,$(5) CORNERS="$(ROUTE_CORNERS)",$(LAYOUT_DIR)/$(2).tcl,$(1)/$(2).log)

$(1)/$(4).def: $(1)/$(4).odb ;
endef

$(eval $(call routing_stage,$(SLICE_DIR),cts,place,cts,$(slice_env),$(slice_settings),$(SLICE_SDC)))
$(eval $(call routing_stage,$(SLICE_DIR),groute,cts,groute,$(slice_env),$(slice_settings),$(SLICE_SDC)))
$(eval $(call routing_stage,$(SLICE_DIR),route,groute,route,$(slice_env),$(slice_settings),$(SLICE_SDC)))
$(eval $(call routing_stage,$(SLICE_DIR),finish,route,final,$(slice_env),$(slice_settings) $(LAYOUT_DIR)/memory_vias.tcl $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl,$(SLICE_SDC)))
$(eval $(call routing_stage,$(SLICE_DIR),eco,final,eco,$(slice_env),$(slice_settings) $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl,$(SLICE_SDC)))
# From the clock tree on, the top also times the slices at the fast corner.
$(eval $(call routing_stage,$(TOP_DIR),cts,place,cts,$(top_env),$(top_settings),$(TOP_SDC) $(SLICE_VIEWS)/xeng_slice_FF.lib))
$(eval $(call routing_stage,$(TOP_DIR),groute,cts,groute,$(top_env),$(top_settings),$(TOP_SDC)))
$(eval $(call routing_stage,$(TOP_DIR),route,groute,route,$(top_env),$(top_settings),$(TOP_SDC)))
$(eval $(call routing_stage,$(TOP_DIR),finish,route,final,$(top_env),$(top_settings) $(LAYOUT_DIR)/memory_vias.tcl $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl,$(TOP_SDC)))
$(eval $(call routing_stage,$(TOP_DIR),eco,final,eco,$(top_env),$(top_settings) $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl,$(TOP_SDC)))

$(SLICE_DIR)/final.spef $(SLICE_DIR)/final.v: $(SLICE_DIR)/final.odb ;
$(TOP_DIR)/final.spef $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

cts-slice: $(SLICE_DIR)/cts.odb
groute-slice: $(SLICE_DIR)/groute.odb
route-slice: $(SLICE_DIR)/route.odb
final-slice: $(SLICE_DIR)/final.odb
gds-slice: $(SLICE_DIR)/final.gds
eco-slice: $(SLICE_DIR)/eco.odb
cts-top: $(TOP_DIR)/cts.odb
groute-top: $(TOP_DIR)/groute.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds
eco-top: $(TOP_DIR)/eco.odb

# GDS
# Cells stay instances of the kit's layouts. The memories have no layout in the kit and stay empty.
# $(call slice_gds,STAGE,LOG) and $(call top_gds,STAGE,SLICE_STAGE,SLICE_VIEWS_DIR,LOG)
define slice_gds
$(SLICE_DIR)/$(1).gds: $(SLICE_DIR)/$(1).def $(GDS_SCRIPT)
	$$(PYTHON) $(GDS_SCRIPT) --tech $(GDS_TECH) --def $$< --out $$@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(foreach master,$(xeng_slice_MEMORIES),$(PLATFORM_DIR)/lef/$(master).lef) \
	  --gds $(CELL_GDS) > $(SLICE_DIR)/$(2) 2>&1 || { tail -20 $(SLICE_DIR)/$(2); exit 1; }
	@tail -3 $(SLICE_DIR)/$(2)
endef

define top_gds
$(TOP_DIR)/$(1).gds: $(TOP_DIR)/$(1).def $(SLICE_DIR)/$(2).gds $(3)/xeng_slice.lef $(GDS_SCRIPT)
	$$(PYTHON) $(GDS_SCRIPT) --tech $(GDS_TECH) --def $$< --out $$@ \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(foreach master,$(xeng_top_MEMORIES) $(xeng_slice_MEMORIES),$(PLATFORM_DIR)/lef/$(master).lef) $(3)/xeng_slice.lef \
	  --gds $(CELL_GDS) $(SLICE_DIR)/$(2).gds --blocks xeng_slice > $(TOP_DIR)/$(4) 2>&1 || { tail -20 $(TOP_DIR)/$(4); exit 1; }
	@tail -3 $(TOP_DIR)/$(4)
endef

$(eval $(call slice_gds,final,gds.log))
$(eval $(call top_gds,final,final,$(SLICE_VIEWS),gds.log))

# ECO REVISION
# The ECO revision's round (ECO_STAGE, at ECO_PERIOD) starts from each level's routed database of the
# base revision, which stays as it is. The slice's round comes first, and the top's round times the slices
# by the views of the slice's round.
SLICE_ECO_VIEWS := $(SLICE_DIR)/views_$(ECO_STAGE)
# $(call eco_env,STAGE,FROM) sets a round that writes STAGE from the routed database FROM.
eco_env = CLK_PERIOD=$(ECO_PERIOD) ECO_STAGE=$(1) ECO_FROM=$(2) CORNERS="$(ROUTE_CORNERS)"

.PHONY: eco-revision eco-revision-slice eco-revision-top

eco-revision: eco-revision-slice eco-revision-top
eco-revision-slice: $(SLICE_DIR)/$(ECO_STAGE).gds $(SLICE_ECO_VIEWS)/xeng_slice.lef $(SLICE_ECO_VIEWS)/xeng_slice_SS.lib \
  $(SLICE_ECO_VIEWS)/xeng_slice_TT.lib $(SLICE_ECO_VIEWS)/xeng_slice_FF.lib
eco-revision-top: $(TOP_DIR)/$(ECO_STAGE).gds

# The round reads sign-off's own extraction of the base revision's layout, from a run of the sign-off
# command's parasitics check alone.
SLICE_ECO_PARASITICS := $(SLICE_DIR)/eco_parasitics
TOP_ECO_PARASITICS := $(TOP_DIR)/eco_parasitics

# $(call signoff_parasitics,OUT,RUN,LOG) runs the sign-off command's parasitics check alone (RUN: the
# configuration and its options) into OUT, with its output in LOG.
define signoff_parasitics
	$(SIGNOFF) run $(2) --only parasitics --out $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@test -f $(1)/parasitics/FF.spef
endef

$(SLICE_ECO_PARASITICS)/parasitics/SS.spef: $(SLICE_DIR)/final.def $(SLICE_DIR)/final.gds
	$(call signoff_parasitics,$(SLICE_ECO_PARASITICS),$(SIGNOFF_DIR)/xeng_slice.toml,$(SLICE_DIR)/eco_parasitics.log)

$(TOP_ECO_PARASITICS)/parasitics/SS.spef: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(SLICE_DIR)/final.gds \
  $(SLICE_VIEWS)/xeng_slice_SS.lib $(SLICE_VIEWS)/xeng_slice_TT.lib $(SLICE_VIEWS)/xeng_slice_FF.lib
	$(call signoff_parasitics,$(TOP_ECO_PARASITICS),$(SIGNOFF_DIR)/xeng_top.toml -D stage=final,$(TOP_DIR)/eco_parasitics.log)

$(SLICE_DIR)/$(ECO_STAGE).odb: $(SLICE_DIR)/final.odb $(SLICE_ECO_PARASITICS)/parasitics/SS.spef $(SLICE_SDC) \
  $(LAYOUT_DIR)/eco.tcl $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl $(slice_settings) $(call layout_hooks,eco)
	$(call run_stage,$(slice_env) $(call eco_env,$(ECO_STAGE),final) ECO_PARASITICS=$(SLICE_ECO_PARASITICS)/parasitics,$(LAYOUT_DIR)/eco.tcl,$(SLICE_DIR)/$(ECO_STAGE).log)

$(eval $(call slice_views,$(SLICE_ECO_VIEWS),$(ECO_STAGE),CLK_PERIOD=$(ECO_PERIOD) VIEWS_DIR=$(SLICE_ECO_VIEWS),$(SLICE_DIR)/views_$(ECO_STAGE)_))

# The top takes two rounds. The first (TOP_ECO_FIRST) starts from the base revision's routed database and
# reads sign-off's extraction of it. The second starts from the first round's layout and reads sign-off's
# extraction of that, from a run of the ECO configuration's parasitics check on the first round's files.
TOP_ECO_FIRST := $(ECO_STAGE)_1
TOP_ECO_FIRST_PARASITICS := $(TOP_DIR)/eco_parasitics_1
top_eco_inputs = $(SLICE_ECO_VIEWS)/xeng_slice_SS.lib $(SLICE_ECO_VIEWS)/xeng_slice_FF.lib $(TOP_SDC) $(LAYOUT_DIR)/eco.tcl \
  $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl $(top_settings) $(call layout_hooks,eco)

$(TOP_DIR)/$(TOP_ECO_FIRST).odb: $(TOP_DIR)/final.odb $(TOP_ECO_PARASITICS)/parasitics/SS.spef $(top_eco_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_ECO_VIEWS) $(call eco_env,$(TOP_ECO_FIRST),final) ECO_PARASITICS=$(TOP_ECO_PARASITICS)/parasitics,$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(TOP_ECO_FIRST).log)

$(TOP_ECO_FIRST_PARASITICS)/parasitics/SS.spef: $(TOP_DIR)/$(TOP_ECO_FIRST).def $(TOP_DIR)/$(TOP_ECO_FIRST).gds \
  $(SLICE_DIR)/$(ECO_STAGE).gds $(SLICE_ECO_VIEWS)/xeng_slice_SS.lib $(SLICE_ECO_VIEWS)/xeng_slice_TT.lib \
  $(SLICE_ECO_VIEWS)/xeng_slice_FF.lib
	$(call signoff_parasitics,$(TOP_ECO_FIRST_PARASITICS),$(SIGNOFF_DIR)/xeng_top-eco.toml -D eco=$(TOP_ECO_FIRST),$(TOP_DIR)/eco_parasitics_1.log)

$(TOP_DIR)/$(ECO_STAGE).odb: $(TOP_DIR)/$(TOP_ECO_FIRST).odb $(TOP_ECO_FIRST_PARASITICS)/parasitics/SS.spef $(top_eco_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_ECO_VIEWS) $(call eco_env,$(ECO_STAGE),$(TOP_ECO_FIRST)) ECO_PARASITICS=$(TOP_ECO_FIRST_PARASITICS)/parasitics,$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(ECO_STAGE).log)

$(SLICE_DIR)/$(ECO_STAGE).def $(SLICE_DIR)/$(ECO_STAGE).v $(SLICE_DIR)/$(ECO_STAGE).spef: $(SLICE_DIR)/$(ECO_STAGE).odb ;
$(TOP_DIR)/$(ECO_STAGE).def $(TOP_DIR)/$(ECO_STAGE).v $(TOP_DIR)/$(ECO_STAGE).spef: $(TOP_DIR)/$(ECO_STAGE).odb ;
$(TOP_DIR)/$(TOP_ECO_FIRST).def $(TOP_DIR)/$(TOP_ECO_FIRST).v $(TOP_DIR)/$(TOP_ECO_FIRST).spef: $(TOP_DIR)/$(TOP_ECO_FIRST).odb ;

$(eval $(call slice_gds,$(ECO_STAGE),gds_$(ECO_STAGE).log))

# The top's database holds the base revision's slice abstract, whose pins and outline the round keeps.
$(eval $(call top_gds,$(ECO_STAGE),$(ECO_STAGE),$(SLICE_ECO_VIEWS),gds_$(ECO_STAGE).log))
$(eval $(call top_gds,$(TOP_ECO_FIRST),$(ECO_STAGE),$(SLICE_ECO_VIEWS),gds_$(TOP_ECO_FIRST).log))

# SPEED GRADE
# The 690 ps revision (SPEED_STAGE at SPEED_PERIOD) starts from the 709 ps revision's routed databases,
# whose rounds count against its share. Its rounds read OpenROAD's extraction of the layout that they start
# from, the one that sign-off reads, and the slice's views read the same extraction of the slice's round.
SLICE_SPEED_VIEWS := $(SLICE_DIR)/views_$(SPEED_STAGE)
TOP_SPEED_FIRST := $(SPEED_STAGE)_1
speed_env = CLK_PERIOD=$(SPEED_PERIOD) ECO_STAGE=$(1) ECO_FROM=$(2) CORNERS="$(ROUTE_CORNERS)"
speed_inputs = $(LAYOUT_DIR)/eco.tcl $(LAYOUT_DIR)/parasitics.tcl $(LAYOUT_DIR)/extract.tcl $(call layout_hooks,eco)

.PHONY: speed-revision speed-revision-slice speed-revision-top

speed-revision: speed-revision-slice speed-revision-top
speed-revision-slice: $(SLICE_DIR)/$(SPEED_STAGE).gds $(SLICE_SPEED_VIEWS)/xeng_slice.lef $(SLICE_SPEED_VIEWS)/xeng_slice_SS.lib \
  $(SLICE_SPEED_VIEWS)/xeng_slice_TT.lib $(SLICE_SPEED_VIEWS)/xeng_slice_FF.lib
speed-revision-top: $(TOP_DIR)/$(SPEED_STAGE).gds

$(SLICE_DIR)/$(SPEED_STAGE).odb: $(SLICE_DIR)/$(ECO_STAGE).odb $(SLICE_DIR)/$(ECO_STAGE).spef $(SLICE_SDC) $(speed_inputs) \
  $(slice_settings)
	$(call run_stage,$(slice_env) $(call speed_env,$(SPEED_STAGE),$(ECO_STAGE)),$(LAYOUT_DIR)/eco.tcl,$(SLICE_DIR)/$(SPEED_STAGE).log)

$(eval $(call slice_views,$(SLICE_SPEED_VIEWS),$(SPEED_STAGE),CLK_PERIOD=$(SPEED_PERIOD) VIEWS_DIR=$(SLICE_SPEED_VIEWS),$(SLICE_DIR)/views_$(SPEED_STAGE)_))
$(SLICE_SPEED_VIEWS)/xeng_slice_SS.lib $(SLICE_SPEED_VIEWS)/xeng_slice_TT.lib $(SLICE_SPEED_VIEWS)/xeng_slice_FF.lib: \
  $(SLICE_DIR)/$(SPEED_STAGE).spef

# The top takes two rounds on the slice's new views, the second on the first round's layout.
top_speed_inputs = $(SLICE_SPEED_VIEWS)/xeng_slice_SS.lib $(SLICE_SPEED_VIEWS)/xeng_slice_FF.lib \
  $(SLICE_SPEED_VIEWS)/xeng_slice.lef $(TOP_SDC) $(speed_inputs) $(top_settings)

$(TOP_DIR)/$(TOP_SPEED_FIRST).odb: $(TOP_DIR)/$(ECO_STAGE).odb $(TOP_DIR)/$(ECO_STAGE).spef $(top_speed_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_SPEED_VIEWS) $(call speed_env,$(TOP_SPEED_FIRST),$(ECO_STAGE)),$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(TOP_SPEED_FIRST).log)

$(TOP_DIR)/$(SPEED_STAGE).odb: $(TOP_DIR)/$(TOP_SPEED_FIRST).odb $(top_speed_inputs)
	$(call run_stage,$(top_env) SLICE_VIEWS=$(SLICE_SPEED_VIEWS) $(call speed_env,$(SPEED_STAGE),$(TOP_SPEED_FIRST)),$(LAYOUT_DIR)/eco.tcl,$(TOP_DIR)/$(SPEED_STAGE).log)

$(foreach level_dir,$(SLICE_DIR) $(TOP_DIR),$(foreach file,def v spef,$(eval $(level_dir)/$(SPEED_STAGE).$(file): $(level_dir)/$(SPEED_STAGE).odb ;)))
$(foreach file,def v spef,$(eval $(TOP_DIR)/$(TOP_SPEED_FIRST).$(file): $(TOP_DIR)/$(TOP_SPEED_FIRST).odb ;))

$(eval $(call slice_gds,$(SPEED_STAGE),gds_$(SPEED_STAGE).log))
$(eval $(call top_gds,$(SPEED_STAGE),$(SPEED_STAGE),$(SLICE_SPEED_VIEWS),gds_$(SPEED_STAGE).log))
