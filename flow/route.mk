ifndef LANE_LAYOUT
include flow/flow.mk
endif

# STAGES AFTER PLACEMENT
# The same stamps as the placement stages: a stage is redone when the hash of
# its scripts, settings, constraints and the stage before it changes.
ROUTE_COMMON    := flow/common.tcl flow/platform.tcl flow/route_common.tcl flow/clock_trunk.tcl
ROUTE_THREADS   ?= 8
KIT_DIR         := $(FLOW_HOME)/platforms/asap7
PYTHON_RUN      ?= $(PYTHON_EXE)
VIEW_CORNERS    := SS TT FF
LANE_ROUTED_VIEWS := $(LANE_VIEWS)/routed.sha
ROUTE_SDC_rgx_lane ?= $(LAYOUT_SDC_rgx_lane)
ROUTE_SDC_rgx_top  ?= $(LAYOUT_SDC_rgx_top)
ROUTE_SDC_rgx_lane_compact ?= $(LAYOUT_SDC_rgx_lane_compact)
ROUTE_SDC_rgx_top_compact  ?= $(LAYOUT_SDC_rgx_top_compact)
ROUTE_SDC_rgx_lane_table256 ?= $(LAYOUT_SDC_rgx_lane_table256)
ROUTE_SDC_rgx_top_table256  ?= $(LAYOUT_SDC_rgx_top_table256)

KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
  $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS  := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The SRAM macros have an abstract only, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY := fake.*

.PHONY: route route-lane route-top lane-routed-views handoff handoff-lane handoff-top eco
route: route-lane route-top
route-lane: $(LANE_LAYOUT)/final/final.gds $(LANE_LAYOUT)/eco/eco.gds lane-routed-views
route-top: $(TOP_LAYOUT)/final/final.gds $(TOP_LAYOUT)/eco/eco.gds
lane-routed-views: $(LANE_ROUTED_VIEWS)

# One stage of one level: $(1) level, $(2) stage and its folder, $(3) script,
# $(4) stage input, $(5) level's own inputs.
define route_stage
$(1)-$(2): build/$(1)/$(2)/$(2).odb
.PHONY: $(1)-$(2)

build/$(1)/$(2)/inputs.sha: $(4) $(5) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(ROUTE_COMMON) flow/$(1)_settings.tcl $(call level_files,$(1),route_settings) flow/$(3).tcl \
	  constraints/$(DESIGN_$(1)).*.sdc $(4) $(5) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

build/$(1)/$(2)/$(2).odb: build/$(1)/$(2)/inputs.sha
	DESIGN=$(DESIGN_$(1)) LAYOUT=$(1) BUILD_DIR=build/$(1) SDC_FILE=$$(ROUTE_SDC_$(1)) THREADS=$$(THREADS) \
	  $$(PNR_RUN) flow/$(3).tcl > build/$(1)/$(2)/$(2).log 2>&1 \
	  || (tail -20 build/$(1)/$(2)/$(2).log; exit 1)
	@grep -h "^$(2)" build/$(1)/$(2)/timing.rpt | head -1
endef

$(eval $(call route_stage,rgx_lane,cts,cts,$(LANE_LAYOUT)/detail_place/detail_place.odb,))
$(eval $(call route_stage,rgx_lane,global_route,global_route,$(LANE_LAYOUT)/cts/cts.odb,))
$(eval $(call route_stage,rgx_lane,detail_route,detail_route,$(LANE_LAYOUT)/global_route/global_route.odb,))
$(eval $(call route_stage,rgx_lane,final,finish,$(LANE_LAYOUT)/detail_route/detail_route.odb,))

$(eval $(call route_stage,rgx_lane,aim,aim,$(LANE_LAYOUT)/final/final.odb,flow/sram_aim.tcl))
$(eval $(call route_stage,rgx_lane,eco,eco,$(LANE_LAYOUT)/aim/aim.odb,))

$(eval $(call route_stage,rgx_top,cts,cts,$(TOP_LAYOUT)/detail_place/detail_place.odb,$(LANE_ROUTED_VIEWS) $(LANE_VIEWS)/clock.rpt flow/scan_reorder.tcl))
$(eval $(call route_stage,rgx_top,global_route,global_route,$(TOP_LAYOUT)/cts/cts.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top,detail_route,detail_route,$(TOP_LAYOUT)/global_route/global_route.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top,final,finish,$(TOP_LAYOUT)/detail_route/detail_route.odb,$(LANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top,aim,aim,$(TOP_LAYOUT)/final/final.odb,$(LANE_ROUTED_VIEWS) $(LANE_VIEWS)/clock.rpt flow/clock_aim.tcl))
$(eval $(call route_stage,rgx_top,eco,eco,$(TOP_LAYOUT)/aim/aim.odb,$(LANE_ROUTED_VIEWS)))

# Detailed routing takes more threads than the other stages.
build/rgx_lane/detail_route/detail_route.odb build/rgx_lane/aim/aim.odb build/rgx_top/detail_route/detail_route.odb build/rgx_top/aim/aim.odb: private THREADS = $(ROUTE_THREADS)

# GDS
# KLayout streams the final DEF and merges the cells' own layouts, and at the
# top the routed lane's.
$(LANE_LAYOUT)/final/final.gds: $(LANE_LAYOUT)/final/final.odb flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(LANE_LAYOUT)/final/final.def --top rgx_lane \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LANE_LAYOUT)/final/merge_gds.log 2>&1 \
	  || (tail -5 $(LANE_LAYOUT)/final/merge_gds.log; exit 1)

$(TOP_LAYOUT)/final/final.gds: $(TOP_LAYOUT)/final/final.odb $(LANE_LAYOUT)/final/final.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(TOP_LAYOUT)/final/final.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(LANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(LANE_LAYOUT)/final/final.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(TOP_LAYOUT)/final/merge_gds.log 2>&1 \
	  || (tail -5 $(TOP_LAYOUT)/final/merge_gds.log; exit 1)

# ECO
# A repair of the last violations on the final database, on extracted wires
# (sign-off's own when ECO_SPEF_DIR names its parasitics folder). It writes the
# database unchanged when nothing fails.
eco: $(LANE_LAYOUT)/eco/eco.gds $(TOP_LAYOUT)/eco/eco.gds

$(LANE_LAYOUT)/eco/eco.gds: $(LANE_LAYOUT)/eco/eco.odb flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(LANE_LAYOUT)/eco/eco.def --top rgx_lane \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LANE_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(LANE_LAYOUT)/eco/merge_gds.log; exit 1)

$(TOP_LAYOUT)/eco/eco.gds: $(TOP_LAYOUT)/eco/eco.odb $(LANE_LAYOUT)/eco/eco.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(TOP_LAYOUT)/eco/eco.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(LANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(LANE_LAYOUT)/eco/eco.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(TOP_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(TOP_LAYOUT)/eco/merge_gds.log; exit 1)

# VIEWS
# The abstract and one timing view a corner, each in a session of its own,
# from the database after the ECO stage and its extracted parasitics.
# $(1) is the level's folder, build/<level>.
define routed_views
$(2): $(1)/eco/eco.odb flow/handoff.tcl $(call level_files,$(notdir $(1)),route_settings)
	@mkdir -p $(1)/views
	DESIGN=$(3) LAYOUT=$(notdir $(1)) BUILD_DIR=$(1) SDC_FILE=$(LAYOUT_SDC_$(notdir $(1))) VIEW=lef THREADS=$$(THREADS) \
	  $(PNR_RUN) flow/handoff.tcl > $(1)/views/handoff_lef.log 2>&1 || (tail -20 $(1)/views/handoff_lef.log; exit 1)
	$(foreach corner,$(VIEW_CORNERS),DESIGN=$(3) LAYOUT=$(notdir $(1)) BUILD_DIR=$(1) SDC_FILE=$(LAYOUT_SDC_$(notdir $(1))) VIEW=$(corner) THREADS=$$(THREADS) \
	  $(PNR_RUN) flow/handoff.tcl > $(1)/views/handoff_$(corner).log 2>&1 \
	  || (tail -20 $(1)/views/handoff_$(corner).log; exit 1);)
	sha256sum $(1)/views/$(3).lef $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(3)_$(corner).lib) > $$@
endef

$(eval $(call routed_views,$(LANE_LAYOUT),$(LANE_ROUTED_VIEWS),rgx_lane))
$(eval $(call routed_views,$(TOP_LAYOUT),$(TOP_LAYOUT)/views/routed.sha,rgx_top))

# The top's clock aims at the lanes' mean flop arrival in the routed lane.
$(LANE_VIEWS)/clock.rpt: $(LANE_LAYOUT)/eco/eco.odb flow/block_clock.tcl
	@mkdir -p $(@D)
	DESIGN=rgx_lane BUILD_DIR=$(LANE_LAYOUT) SDC_FILE=constraints/rgx_lane.ghz.func.sdc THREADS=$(THREADS) \
	  $(PNR_RUN) flow/block_clock.tcl > $(@D)/block_clock.log 2>&1 || (tail -20 $(@D)/block_clock.log; exit 1)
	@cat $@ | grep flops

# The constraints of each mode, the functional one of each grade, from the same database and parasitics. They
# stay out of routed.sha, which the top's stages take as an input.
VIEW_MODES := ghz.func func shift

define mode_view
$(1)/views/$(2)_$(3).sdc: $(1)/eco/eco.odb flow/handoff.tcl constraints/$(2).common.sdc constraints/$(2).$(3).sdc
	@mkdir -p $(1)/views
	DESIGN=$(2) LAYOUT=$(notdir $(1)) BUILD_DIR=$(1) SDC_FILE=constraints/$(2).$(3).sdc VIEW=$(3) THREADS=$$(THREADS) \
	  $(PNR_RUN) flow/handoff.tcl > $(1)/views/handoff_$(3).log 2>&1 || (tail -20 $(1)/views/handoff_$(3).log; exit 1)
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_view,$(LANE_LAYOUT),rgx_lane,$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_view,$(TOP_LAYOUT),rgx_top,$(mode))))

# HAND-OFF
# GDS, abstract, timing views, netlist, parasitics and constraints of each
# level, from the database after the ECO stage (build/<level>/eco/eco.*).
handoff: handoff-lane handoff-top handoff-compact handoff-table256
handoff-lane: $(LANE_LAYOUT)/eco/eco.gds $(LANE_ROUTED_VIEWS) $(foreach mode,$(VIEW_MODES),$(LANE_LAYOUT)/views/rgx_lane_$(mode).sdc)
handoff-top: $(TOP_LAYOUT)/eco/eco.gds $(TOP_LAYOUT)/views/routed.sha $(foreach mode,$(VIEW_MODES),$(TOP_LAYOUT)/views/rgx_top_$(mode).sdc)
