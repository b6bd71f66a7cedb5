ifndef LANE_LAYOUT
include flow/flow.mk
endif
ifndef ROUTE_COMMON
include flow/route.mk
endif

# RELEASE 4.0: THE MEMORY DERIVATIVE
# The lane synthesised with the whole transition table in one 256x256 macro (flow/synth.mk) and
# release 2.1's top netlist, on release 3.0's outlines at 850 MHz (Specification, Release 4.0). The
# stages, their stamps and scripts are the other levels'; the levels' settings are their own.
TLANE_LAYOUT := build/rgx_lane_table256
TTOP_LAYOUT  := build/rgx_top_table256
TLANE_VIEWS  := $(TLANE_LAYOUT)/views
TLANE_ROUTED_VIEWS := $(TLANE_VIEWS)/routed.sha
NETLIST_rgx_lane_table256 := $(LANE256_SYNTH)/synth.v
NETLIST_rgx_top_table256  := $(TOP_NETLIST)
TVIEW_MODES := func shift
TABLE256_LEFS := $(filter-out %/fakeram_256x128.lef,$(KIT_LEFS)) $(KIT_DIR)/lef/fakeram7_256x256.lef

.PHONY: layout-table256 layout-table256-lane layout-table256-top route-table256 route-table256-lane route-table256-top \
        handoff-table256 handoff-table256-lane handoff-table256-top pictures-table256 floorplan-check-table256
layout-table256: layout-table256-lane layout-table256-top
layout-table256-lane: $(TLANE_LAYOUT)/detail_place/detail_place.odb
layout-table256-top: $(TTOP_LAYOUT)/detail_place/detail_place.odb

# PLACEMENT
$(eval $(call layout_stage,rgx_lane_table256,floorplan,$(LANE256_SYNTH)/synth.v,))
$(eval $(call layout_stage,rgx_lane_table256,power_grid,$(TLANE_LAYOUT)/floorplan/floorplan.odb,))
$(eval $(call layout_stage,rgx_lane_table256,scan_swap,$(TLANE_LAYOUT)/power_grid/power_grid.odb,))
$(eval $(call layout_stage,rgx_lane_table256,global_place,$(TLANE_LAYOUT)/scan_swap/scan_swap.odb,))
$(eval $(call layout_stage,rgx_lane_table256,scan_stitch,$(TLANE_LAYOUT)/global_place/global_place.odb,))
$(eval $(call layout_stage,rgx_lane_table256,detail_place,$(TLANE_LAYOUT)/scan_stitch/scan_stitch.odb,))

$(eval $(call layout_stage,rgx_top_table256,floorplan,$(TOP_NETLIST),$(TLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_table256,power_grid,$(TTOP_LAYOUT)/floorplan/floorplan.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_table256,scan_swap,$(TTOP_LAYOUT)/power_grid/power_grid.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_table256,global_place,$(TTOP_LAYOUT)/scan_swap/scan_swap.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_table256,scan_stitch,$(TTOP_LAYOUT)/global_place/global_place.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call layout_stage,rgx_top_table256,detail_place,$(TTOP_LAYOUT)/scan_stitch/scan_stitch.odb,$(TLANE_ROUTED_VIEWS)))

# AFTER PLACEMENT
route-table256: route-table256-lane route-table256-top
route-table256-lane: $(TLANE_LAYOUT)/eco/eco.gds $(TLANE_ROUTED_VIEWS)
route-table256-top: $(TTOP_LAYOUT)/eco/eco.gds

$(eval $(call route_stage,rgx_lane_table256,cts,cts,$(TLANE_LAYOUT)/detail_place/detail_place.odb,))
$(eval $(call route_stage,rgx_lane_table256,global_route,global_route,$(TLANE_LAYOUT)/cts/cts.odb,))
$(eval $(call route_stage,rgx_lane_table256,detail_route,detail_route,$(TLANE_LAYOUT)/global_route/global_route.odb,))
$(eval $(call route_stage,rgx_lane_table256,final,finish,$(TLANE_LAYOUT)/detail_route/detail_route.odb,))
$(eval $(call route_stage,rgx_lane_table256,aim,aim,$(TLANE_LAYOUT)/final/final.odb,flow/sram_aim.tcl))
$(eval $(call route_stage,rgx_lane_table256,eco,eco,$(TLANE_LAYOUT)/aim/aim.odb,))

$(eval $(call route_stage,rgx_top_table256,cts,cts,$(TTOP_LAYOUT)/detail_place/detail_place.odb,$(TLANE_ROUTED_VIEWS) $(TLANE_VIEWS)/clock.rpt flow/scan_reorder.tcl))
$(eval $(call route_stage,rgx_top_table256,global_route,global_route,$(TTOP_LAYOUT)/cts/cts.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_table256,detail_route,detail_route,$(TTOP_LAYOUT)/global_route/global_route.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_table256,final,finish,$(TTOP_LAYOUT)/detail_route/detail_route.odb,$(TLANE_ROUTED_VIEWS)))
$(eval $(call route_stage,rgx_top_table256,aim,aim,$(TTOP_LAYOUT)/final/final.odb,$(TLANE_ROUTED_VIEWS) $(TLANE_VIEWS)/clock.rpt flow/clock_aim.tcl))
$(eval $(call route_stage,rgx_top_table256,eco,eco,$(TTOP_LAYOUT)/aim/aim.odb,$(TLANE_ROUTED_VIEWS)))

build/rgx_lane_table256/detail_route/detail_route.odb build/rgx_lane_table256/aim/aim.odb build/rgx_top_table256/detail_route/detail_route.odb build/rgx_top_table256/aim/aim.odb: private THREADS = $(ROUTE_THREADS)

# GDS, after the ECO stage, with the derivative lane's layout in the top's.
$(TLANE_LAYOUT)/eco/eco.gds: $(TLANE_LAYOUT)/eco/eco.odb flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(TLANE_LAYOUT)/eco/eco.def --top rgx_lane \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TABLE256_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(TLANE_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(TLANE_LAYOUT)/eco/merge_gds.log; exit 1)

$(TTOP_LAYOUT)/eco/eco.gds: $(TTOP_LAYOUT)/eco/eco.odb $(TLANE_LAYOUT)/eco/eco.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(TTOP_LAYOUT)/eco/eco.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TABLE256_LEFS) $(TLANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(TLANE_LAYOUT)/eco/eco.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(TTOP_LAYOUT)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(TTOP_LAYOUT)/eco/merge_gds.log; exit 1)

# VIEWS
$(eval $(call routed_views,$(TLANE_LAYOUT),$(TLANE_ROUTED_VIEWS),rgx_lane))
$(eval $(call routed_views,$(TTOP_LAYOUT),$(TTOP_LAYOUT)/views/routed.sha,rgx_top))

$(TLANE_VIEWS)/clock.rpt: $(TLANE_LAYOUT)/eco/eco.odb flow/block_clock.tcl
	@mkdir -p $(@D)
	DESIGN=rgx_lane LAYOUT=rgx_lane_table256 BUILD_DIR=$(TLANE_LAYOUT) SDC_FILE=$(LAYOUT_SDC_rgx_lane_table256) \
	  THREADS=$(THREADS) $(PNR_RUN) flow/block_clock.tcl > $(@D)/block_clock.log 2>&1 \
	  || (tail -20 $(@D)/block_clock.log; exit 1)
	@cat $@ | grep flops

$(foreach mode,$(TVIEW_MODES),$(eval $(call mode_view,$(TLANE_LAYOUT),rgx_lane,$(mode))))
$(foreach mode,$(TVIEW_MODES),$(eval $(call mode_view,$(TTOP_LAYOUT),rgx_top,$(mode))))

# HAND-OFF
handoff-table256: handoff-table256-lane handoff-table256-top
handoff-table256-lane: $(TLANE_LAYOUT)/eco/eco.gds $(TLANE_ROUTED_VIEWS) $(foreach mode,$(TVIEW_MODES),$(TLANE_LAYOUT)/views/rgx_lane_$(mode).sdc)
handoff-table256-top: $(TTOP_LAYOUT)/eco/eco.gds $(TTOP_LAYOUT)/views/routed.sha $(foreach mode,$(TVIEW_MODES),$(TTOP_LAYOUT)/views/rgx_top_$(mode).sdc)

# FLOORPLAN CHECK
# The derivative's own targets (scripts/check_floorplan.py, --level).
floorplan-check-table256: $(TLANE_LAYOUT)/detail_place/detail_place.odb $(TTOP_LAYOUT)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --level rgx_lane_table256 --settings flow/rgx_lane_table256_settings.tcl \
	  --def $(TLANE_LAYOUT)/detail_place/detail_place.def
	python3 scripts/check_floorplan.py --level rgx_top_table256 --settings flow/rgx_top_table256_settings.tcl \
	  --def $(TTOP_LAYOUT)/detail_place/detail_place.def --block-lef $(TLANE_VIEWS)/rgx_lane.lef

# A copy of the placed lane with the table mirrored and a copy of the placed top 30 um wider must
# fail: the table's pins then face east, away from the DFA core, and the die breaks its aspect and area.
.PHONY: floorplan-check-table256-bad
floorplan-check-table256-bad: $(TLANE_LAYOUT)/detail_place/detail_place.odb $(TTOP_LAYOUT)/detail_place/detail_place.odb
	sed -e '/u_table\.u_macro fakeram7_256x256/s/\(FIXED ( [0-9-]* [0-9-]* )\) N ;/\1 FN ;/' \
	  $(TLANE_LAYOUT)/detail_place/detail_place.def > $(TLANE_LAYOUT)/detail_place/bad.def
	! python3 scripts/check_floorplan.py --level rgx_lane_table256 --settings flow/rgx_lane_table256_settings.tcl \
	  --def $(TLANE_LAYOUT)/detail_place/bad.def > $(TLANE_LAYOUT)/detail_place/bad.txt
	grep "FAIL  the table faces the DFA core unmirrored, pins west" $(TLANE_LAYOUT)/detail_place/bad.txt
	awk '/^DIEAREA/ { $$7 = $$7 + 30000 } { print }' $(TTOP_LAYOUT)/detail_place/detail_place.def \
	  > $(TTOP_LAYOUT)/detail_place/bad.def
	! python3 scripts/check_floorplan.py --level rgx_top_table256 --settings flow/rgx_top_table256_settings.tcl \
	  --def $(TTOP_LAYOUT)/detail_place/bad.def --block-lef $(TLANE_VIEWS)/rgx_lane.lef > $(TTOP_LAYOUT)/detail_place/bad.txt
	grep "FAIL  aspect" $(TTOP_LAYOUT)/detail_place/bad.txt
	grep "FAIL  outline" $(TTOP_LAYOUT)/detail_place/bad.txt

# PICTURES
pictures-table256: $(TLANE_LAYOUT)/eco/rgx_lane.png $(TTOP_LAYOUT)/eco/rgx_top.png $(TLANE_LAYOUT)/eco/wall.png

$(TLANE_LAYOUT)/detail_place/rgx_lane.png: $(TLANE_LAYOUT)/detail_place/detail_place.odb flow/picture.tcl
	DEF_FILE=$(<D)/detail_place.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS=$(KIT_DIR)/lef/fakeram7_256x256.lef QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(TLANE_LAYOUT)/eco/rgx_lane.png: $(TLANE_LAYOUT)/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS=$(KIT_DIR)/lef/fakeram7_256x256.lef QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

$(TTOP_LAYOUT)/eco/rgx_top.png: $(TTOP_LAYOUT)/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.6 BLOCK_LEFS=$(TLANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)

# The table's pin wall where the read-data pins end and the write-data pins begin, at 10 nm a pixel.
$(TLANE_LAYOUT)/eco/wall.png: $(TLANE_LAYOUT)/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.01 AREA="54.0 33.0 63.0 43.0" \
	  BLOCK_LEFS=$(KIT_DIR)/lef/fakeram7_256x256.lef QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/wall_picture.log 2>&1 || (tail -20 $(@D)/wall_picture.log; exit 1)

# NEXT-STATE LOOP
# The loop's slack at SS on release 3.0's and 4.0's routed lanes, side by side.
.PHONY: loop-reports
loop-reports: $(TLANE_LAYOUT)/eco/loop.rpt build/rgx_lane_compact/eco/loop.rpt
	@head -2 -q $^

build/rgx_lane_table256/eco/loop.rpt build/rgx_lane_compact/eco/loop.rpt: build/%/eco/loop.rpt: build/%/eco/eco.odb flow/loop_report.tcl
	DESIGN=rgx_lane LAYOUT=$* BUILD_DIR=build/$* SDC_FILE=$(LAYOUT_SDC_$*) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/loop_report.tcl > $(@D)/loop_report.log 2>&1 || (tail -20 $(@D)/loop_report.log; exit 1)
