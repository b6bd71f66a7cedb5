ifndef LANE_LAYOUT
include flow/flow.mk
endif
ifndef ROUTE_COMMON
include flow/route.mk
endif

# RELEASE 3.0: THE DERIVATIVE OUTLINES
# The same netlists as release 2.1 (build/rgx_lane/synth, build/rgx_top/synth) on the
# derivative's lane and die, laid out at 850 MHz (Specification, Release 3.0). The stages,
# their stamps and scripts are release 2.1's; the levels' settings are their own.
CLANE_LAYOUT := build/rgx_lane_compact
CTOP_LAYOUT  := build/rgx_top_compact
CLANE_VIEWS  := $(CLANE_LAYOUT)/views
CLANE_ROUTED_VIEWS := $(CLANE_VIEWS)/routed.sha
NETLIST_rgx_lane_compact := $(LANE_NETLIST)
NETLIST_rgx_top_compact  := $(TOP_NETLIST)
CVIEW_MODES := func shift

.PHONY: layout-compact layout-compact-lane layout-compact-top route-compact route-compact-lane route-compact-top \
        handoff-compact handoff-compact-lane handoff-compact-top pictures-compact floorplan-check-compact
layout-compact: layout-compact-lane layout-compact-top
layout-compact-lane: $(CLANE_LAYOUT)/detail_place/detail_place.odb
layout-compact-top: $(CTOP_LAYOUT)/detail_place/detail_place.odb

# PLACEMENT
$(eval $(call layout_stage,rgx_lane_compact,floorplan,$(LANE_NETLIST),))
$(eval $(call layout_stage,rgx_lane_compact,power_grid,$(CLANE_LAYOUT)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,rgx_lane_compact,scan_swap,$(CLANE_LAYOUT)/power_grid/power_grid.odb,))
$(eval $(call layout_stage,rgx_lane_compact,global_place,$(CLANE_LAYOUT)/scan_swap/scan_swap.odb,))
$(eval $(call layout_stage,rgx_lane_compact,scan_stitch,$(CLANE_LAYOUT)/global_place/global_place.odb,))
$(eval $(call layout_stage,rgx_lane_compact,detail_place,$(CLANE_LAYOUT)/scan_stitch/scan_stitch.odb,))

$(eval $(call layout_stage,rgx_top_compact,floorplan,$(TOP_NETLIST),$(CLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_compact,power_grid,$(CTOP_LAYOUT)/floorplan/floorplan.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_compact,scan_swap,$(CTOP_LAYOUT)/power_grid/power_grid.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_compact,global_place,$(CTOP_LAYOUT)/scan_swap/scan_swap.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_compact,scan_stitch,$(CTOP_LAYOUT)/global_place/global_place.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_compact,detail_place,$(CTOP_LAYOUT)/scan_stitch/scan_stitch.odb,$(CLANE_ROUTED_VIEWS)))

# AFTER PLACEMENT
route-compact: route-compact-lane route-compact-top
route-compact-lane: $(CLANE_LAYOUT)/eco/eco.gds $(CLANE_ROUTED_VIEWS)
route-compact-top: $(CTOP_LAYOUT)/eco/eco.gds

$(eval $(call route_stage,rgx_lane_compact,cts,cts,$(CLANE_LAYOUT)/detail_place/detail_place.odb,))
$(eval $(call route_stage,rgx_lane_compact,global_route,global_route,$(CLANE_LAYOUT)/cts/cts.odb,))
$(eval $(call route_stage,rgx_lane_compact,detail_route,detail_route,$(CLANE_LAYOUT)/global_route/global_route.odb,))
$(eval $(call route_stage,rgx_lane_compact,final,finish,$(CLANE_LAYOUT)/detail_route/detail_route.odb,))
$(eval $(call route_stage,rgx_lane_compact,aim,aim,$(CLANE_LAYOUT)/final/final.odb,flow/sram_aim.tcl))
$(eval $(call route_stage,rgx_lane_compact,eco,eco,$(CLANE_LAYOUT)/aim/aim.odb,))

$(eval $(call route_stage,rgx_top_compact,cts,cts,$(CTOP_LAYOUT)/detail_place/detail_place.odb,$(CLANE_ROUTED_VIEWS) $(CLANE_VIEWS)/clock.rpt flow/scan_reorder.tcl))
$(eval $(call route_stage,rgx_top_compact,global_route,global_route,$(CTOP_LAYOUT)/cts/cts.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_compact,detail_route,detail_route,$(CTOP_LAYOUT)/global_route/global_route.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_compact,final,finish,$(CTOP_LAYOUT)/detail_route/detail_route.odb,$(CLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_compact,aim,aim,$(CTOP_LAYOUT)/final/final.odb,$(CLANE_ROUTED_VIEWS) $(CLANE_VIEWS)/clock.rpt flow/clock_aim.tcl))
$(eval $(call route_stage,rgx_top_compact,eco,eco,$(CTOP_LAYOUT)/aim/aim.odb,$(CLANE_ROUTED_VIEWS)))

build/rgx_lane_compact/detail_route/detail_route.odb build/rgx_lane_compact/aim/aim.odb build/rgx_top_compact/detail_route/detail_route.odb build/rgx_top_compact/aim/aim.odb: private THREADS = $(ROUTE_THREADS)

# GDS, after the ECO stage, with the derivative lane's layout in the top's.
$(CLANE_LAYOUT)/eco/eco.gds: $(CLANE_LAYOUT)/eco/eco.odb flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(CLANE_LAYOUT)/eco/eco.def --top rgx_lane \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(CLANE_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(CLANE_LAYOUT)/eco/merge_gds.log; exit 1)

$(CTOP_LAYOUT)/eco/eco.gds: $(CTOP_LAYOUT)/eco/eco.odb $(CLANE_LAYOUT)/eco/eco.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(CTOP_LAYOUT)/eco/eco.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(CLANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(CLANE_LAYOUT)/eco/eco.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(CTOP_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(CTOP_LAYOUT)/eco/merge_gds.log; exit 1)

# VIEWS
$(eval $(call routed_views,$(CLANE_LAYOUT),$(CLANE_ROUTED_VIEWS),rgx_lane))
$(eval $(call routed_views,$(CTOP_LAYOUT),$(CTOP_LAYOUT)/views/routed.sha,rgx_top))

$(CLANE_VIEWS)/clock.rpt: $(CLANE_LAYOUT)/eco/eco.odb flow/block_clock.tcl
	@mkdir -p $(@D)
	DESIGN=rgx_lane LAYOUT=rgx_lane_compact BUILD_DIR=$(CLANE_LAYOUT) SDC_FILE=$(LAYOUT_SDC_rgx_lane_compact) \
	  THREADS=$(THREADS) $(PNR_RUN) flow/block_clock.tcl > $(@D)/block_clock.log 2>&1 \
	  || (tail -20 $(@D)/block_clock.log; exit 1)
	@cat $@ | grep flops

$(foreach mode,$(CVIEW_MODES),$(eval $(call mode_view,$(CLANE_LAYOUT),rgx_lane,$(mode))))
$(foreach mode,$(CVIEW_MODES),$(eval $(call mode_view,$(CTOP_LAYOUT),rgx_top,$(mode))))

# HAND-OFF
handoff-compact: handoff-compact-lane handoff-compact-top
handoff-compact-lane: $(CLANE_LAYOUT)/eco/eco.gds $(CLANE_ROUTED_VIEWS) $(foreach mode,$(CVIEW_MODES),$(CLANE_LAYOUT)/views/rgx_lane_$(mode).sdc)
handoff-compact-top: $(CTOP_LAYOUT)/eco/eco.gds $(CTOP_LAYOUT)/views/routed.sha $(foreach mode,$(CVIEW_MODES),$(CTOP_LAYOUT)/views/rgx_top_$(mode).sdc)

# FLOORPLAN CHECK
# The derivative's own targets (scripts/check_floorplan.py, --level).
floorplan-check-compact: $(CLANE_LAYOUT)/detail_place/detail_place.odb $(CTOP_LAYOUT)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --level rgx_lane_compact --settings flow/rgx_lane_compact_settings.tcl \
	  --def $(CLANE_LAYOUT)/detail_place/detail_place.def
	python3 scripts/check_floorplan.py --level rgx_top_compact --settings flow/rgx_top_compact_settings.tcl \
	  --def $(CTOP_LAYOUT)/detail_place/detail_place.def --block-lef $(CLANE_VIEWS)/rgx_lane.lef

# A copy of the placed lane with state bank 3 mirrored and a copy of the placed top 30 um wider must
# fail: the bank no longer faces its history bank, and the die breaks its aspect and area.
.PHONY: floorplan-check-compact-bad
floorplan-check-compact-bad: $(CLANE_LAYOUT)/detail_place/detail_place.odb $(CTOP_LAYOUT)/detail_place/detail_place.odb
	sed -e '/g_bank\\\[3\\\]\.u_state\.u_macro fakeregfile_128x64/s/\(FIXED ( [0-9-]* [0-9-]* )\) N ;/\1 FN ;/' \
	  $(CLANE_LAYOUT)/detail_place/detail_place.def > $(CLANE_LAYOUT)/detail_place/bad.def
	! python3 scripts/check_floorplan.py --level rgx_lane_compact --settings flow/rgx_lane_compact_settings.tcl \
	  --def $(CLANE_LAYOUT)/detail_place/bad.def > $(CLANE_LAYOUT)/detail_place/bad.txt
	grep "FAIL  each history bank faces its state bank" $(CLANE_LAYOUT)/detail_place/bad.txt
	awk '/^DIEAREA/ { $$7 = $$7 + 30000 } { print }' $(CTOP_LAYOUT)/detail_place/detail_place.def \
	  > $(CTOP_LAYOUT)/detail_place/bad.def
	! python3 scripts/check_floorplan.py --level rgx_top_compact --settings flow/rgx_top_compact_settings.tcl \
	  --def $(CTOP_LAYOUT)/detail_place/bad.def --block-lef $(CLANE_VIEWS)/rgx_lane.lef > $(CTOP_LAYOUT)/detail_place/bad.txt
	grep "FAIL  aspect" $(CTOP_LAYOUT)/detail_place/bad.txt
	grep "FAIL  outline" $(CTOP_LAYOUT)/detail_place/bad.txt

# PICTURES
pictures-compact: $(CLANE_LAYOUT)/eco/rgx_lane.png $(CTOP_LAYOUT)/eco/rgx_top.png

$(CLANE_LAYOUT)/detail_place/rgx_lane.png: $(CLANE_LAYOUT)/detail_place/detail_place.odb flow/picture.tcl
	DEF_FILE=$(<D)/detail_place.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(CLANE_LAYOUT)/eco/rgx_lane.png: $(CLANE_LAYOUT)/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(CTOP_LAYOUT)/eco/rgx_top.png: $(CTOP_LAYOUT)/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.6 BLOCK_LEFS=$(CLANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)
