ifndef PNR_RUN
include tools/tools.mk
endif

# LAYOUT STAGES
# Each stage keeps a stamp holding the hash of its inputs: scripts, settings,
# constraints and the stage before it. A stage is redone when that hash
# changes, so a rebuilt stage with the same content stops the chain there.
LANE_NETLIST   ?= build/rgx_lane/synth/synth.v
TOP_NETLIST    ?= build/rgx_top/synth/synth.v
LANE_LAYOUT    := build/rgx_lane
TOP_LAYOUT     := build/rgx_top
LANE_VIEWS     := $(LANE_LAYOUT)/views
VIEW_CORNERS   := SS TT FF
PICTURE_RUN    ?= openroad -no_init -no_splash -exit
FLOW_COMMON    := flow/common.tcl flow/platform.tcl

# LEVELS
# A level is one layout of a design: rgx_lane and rgx_top are release 2.1's outlines, and
# rgx_lane_compact and rgx_top_compact the derivative's (Specification, Release 3.0), which
# lays out the same netlists on smaller outlines at 850 MHz. Each level has a folder under
# build/, its settings and the constraint file its stages time against.
DESIGN_rgx_lane          := rgx_lane
DESIGN_rgx_top           := rgx_top
DESIGN_rgx_lane_compact  := rgx_lane
DESIGN_rgx_top_compact   := rgx_top
LAYOUT_SDC_rgx_lane         := constraints/rgx_lane.ghz.func.sdc
LAYOUT_SDC_rgx_top          := constraints/rgx_top.ghz.func.sdc
LAYOUT_SDC_rgx_lane_compact := constraints/rgx_lane.func.sdc
LAYOUT_SDC_rgx_top_compact  := constraints/rgx_top.func.sdc
# Release 4.0's levels (rgx_lane_table256, rgx_top_table256) lay out the lane synthesised with the
# whole transition table in one 256x256 macro, and the same top netlist, on release 3.0's outlines.
DESIGN_rgx_lane_table256 := rgx_lane
DESIGN_rgx_top_table256  := rgx_top
LAYOUT_SDC_rgx_lane_table256 := constraints/rgx_lane.func.sdc
LAYOUT_SDC_rgx_top_table256  := constraints/rgx_top.func.sdc
# A derivative's floorplan, grid and route settings source those of the levels it derives from, and
# change what differs.
LEVEL_BASE_rgx_lane_compact := rgx_lane
LEVEL_BASE_rgx_top_compact  := rgx_top
LEVEL_BASE_rgx_lane_table256 := rgx_lane_compact rgx_lane
LEVEL_BASE_rgx_top_table256  := rgx_top_compact rgx_top
level_files = flow/$(1)_$(2).tcl $(foreach base,$(LEVEL_BASE_$(1)),flow/$(base)_$(2).tcl)

# Scripts a stage sources besides its own, by level.
STAGE_INPUTS_floorplan    = $(call level_files,$(1),floorplan)
STAGE_INPUTS_global_place = $(call level_files,$(1),floorplan)
STAGE_INPUTS_power_grid   = $(call level_files,$(1),grid)
STAGE_INPUTS_scan_stitch  = flow/buffer_tree.tcl flow/spare_cells.tcl

.PHONY: layout layout-lane layout-top lane-views layout-pictures floorplan-check FORCE
layout: layout-lane layout-top
layout-lane: $(LANE_LAYOUT)/detail_place/detail_place.odb
layout-top: $(TOP_LAYOUT)/detail_place/detail_place.odb
lane-views: lane-routed-views
FORCE:

# One stage of one level: $(1) level, $(2) stage, $(3) stage input, $(4) level's own inputs.
define layout_stage
$(1)-$(2): build/$(1)/$(2)/$(2).odb
.PHONY: $(1)-$(2)

build/$(1)/$(2)/inputs.sha: $(3) $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(FLOW_COMMON) flow/$(1)_settings.tcl flow/$(2).tcl $$(call STAGE_INPUTS_$(2),$(1)) \
	  constraints/$(DESIGN_$(1)).*.sdc $(3) $(4) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

build/$(1)/$(2)/$(2).odb: build/$(1)/$(2)/inputs.sha
	DESIGN=$(DESIGN_$(1)) LAYOUT=$(1) BUILD_DIR=build/$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(LAYOUT_SDC_$(1)) \
	  THREADS=$(THREADS) $(PNR_RUN) flow/$(2).tcl > build/$(1)/$(2)/$(2).log 2>&1 \
	  || (tail -20 build/$(1)/$(2)/$(2).log; exit 1)
	@grep -h "^$(2):" build/$(1)/$(2)/timing.rpt 2>/dev/null || true
endef

NETLIST_rgx_lane := $(LANE_NETLIST)
NETLIST_rgx_top  := $(TOP_NETLIST)
TOP_BLOCK_VIEWS  := $(LANE_VIEWS)/routed.sha

$(eval $(call layout_stage,rgx_lane,floorplan,$(LANE_NETLIST),))
$(eval $(call layout_stage,rgx_lane,power_grid,$(LANE_LAYOUT)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,rgx_lane,scan_swap,$(LANE_LAYOUT)/power_grid/power_grid.odb,))
$(eval $(call layout_stage,rgx_lane,global_place,$(LANE_LAYOUT)/scan_swap/scan_swap.odb,))
$(eval $(call layout_stage,rgx_lane,scan_stitch,$(LANE_LAYOUT)/global_place/global_place.odb,))
$(eval $(call layout_stage,rgx_lane,detail_place,$(LANE_LAYOUT)/scan_stitch/scan_stitch.odb,))

$(eval $(call layout_stage,rgx_top,floorplan,$(TOP_NETLIST),$(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,rgx_top,power_grid,$(TOP_LAYOUT)/floorplan/floorplan.odb,$(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,rgx_top,scan_swap,$(TOP_LAYOUT)/power_grid/power_grid.odb,$(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,rgx_top,global_place,$(TOP_LAYOUT)/scan_swap/scan_swap.odb,$(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,rgx_top,scan_stitch,$(TOP_LAYOUT)/global_place/global_place.odb,$(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,rgx_top,detail_place,$(TOP_LAYOUT)/scan_stitch/scan_stitch.odb,$(TOP_BLOCK_VIEWS)))

# LANE VIEWS
# The top is placed against the routed lane's abstract and timing views, so its
# tree balances to the lane's real clock latency. They are written after the
# lane's ECO stage (flow/route.mk).

# PICTURES
layout-pictures: $(LANE_LAYOUT)/detail_place/rgx_lane.png $(TOP_LAYOUT)/detail_place/rgx_top.png

$(LANE_LAYOUT)/detail_place/rgx_lane.png: $(LANE_LAYOUT)/detail_place/detail_place.odb flow/picture.tcl
	DEF_FILE=$(<D)/detail_place.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(TOP_LAYOUT)/detail_place/rgx_top.png: $(TOP_LAYOUT)/detail_place/detail_place.odb flow/picture.tcl
	DEF_FILE=$(<D)/detail_place.def IMAGE_FILE=$@ RESOLUTION=0.4 BLOCK_LEFS=$(LANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)

# FLOORPLAN CHECK
# The check is also run once on a copy of the placed lane with table T1
# mirrored and one scan input cut, and must fail there.
.PHONY: floorplan-check-bad
floorplan-check-bad: $(LANE_LAYOUT)/detail_place/detail_place.odb
	sed -e 's/\(fakeram_256x128 + FIXED ( [0-9-]* [0-9-]* )\) N ;/\1 FN ;/' -e '0,/ SI )/s// D )/' \
	  $(LANE_LAYOUT)/detail_place/detail_place.def > $(LANE_LAYOUT)/detail_place/bad.def
	! python3 scripts/check_floorplan.py --settings flow/rgx_lane_settings.tcl \
	  --def $(LANE_LAYOUT)/detail_place/bad.def

floorplan-check: $(LANE_LAYOUT)/detail_place/detail_place.odb $(TOP_LAYOUT)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --settings flow/rgx_lane_settings.tcl \
	  --def $(LANE_LAYOUT)/detail_place/detail_place.def
	python3 scripts/check_floorplan.py --settings flow/rgx_top_settings.tcl \
	  --def $(TOP_LAYOUT)/detail_place/detail_place.def --block-lef $(LANE_VIEWS)/rgx_lane.lef
