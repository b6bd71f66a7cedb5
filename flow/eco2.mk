# RELEASE 1.3
# A metal-only change of the routed 1.2 top. The 1.2 RTL and bench stay in rtl/ and tb/, and
# the patches in eco/ give the 1.3 copy, which is synthesised for the equivalence check only.
ECO2_DIR     := build/rgx_top_eco2
ECO2_SOURCE  := $(ECO2_DIR)/source
ECO2_SYNTH   := $(ECO2_DIR)/synth
ECO2_PATCHES := $(sort $(wildcard eco/rgx_top_eco2_*.patch))
ECO2_TOP_SOURCES = $(addprefix $(ECO2_SOURCE)/,$(TOP_SOURCES))

.PHONY: eco2 eco2-source eco2-synth
eco2-source: $(ECO2_SOURCE)/patched
eco2-synth: $(ECO2_SYNTH)/synth.v

# PATCHED SOURCES
$(ECO2_SOURCE)/patched: $(ECO2_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv tb/*/*.v)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCE) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The 1.2 synthesis script on the patched copy. Its netlist is the reference of the equivalence
# check, never a layout input.
$(ECO2_SYNTH)/files.f: $(ECO2_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_TOP_SOURCES) > $@

$(ECO2_SYNTH)/synth.v: $(ECO2_SYNTH)/files.f $(TOP_SDC) tools/synth.tcl
	$(SYNTH_SCRIPT) -top rgx_top -blackbox rgx_lane -files $< -sdc constraints/rgx_top.func.sdc \
	  -out $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.txt

# START
# The change is made on the routed 1.2 top that run r19 signed off, so the rebuilt DEF must be that one.
ECO2_START_DEF    := $(TOP_LAYOUT)/eco/eco.def
ECO2_START_SHA256 := a359f216f6b37ef99e2a7bc89fee4b5a7179a1d7421bd2fa810a70f088d7c016

.PHONY: eco2-start-check
eco2-start-check:
	@sum=$$(sha256sum $(ECO2_START_DEF) | cut -d' ' -f1); echo "1.2 top DEF $$sum"; \
	if [ "$$sum" != "$(ECO2_START_SHA256)" ]; then echo "eco2-start-check: the rebuilt 1.2 top is not the DEF of run r19"; exit 1; fi

# ECO STAGE
# Patch the netlist on the routed 1.2 database, route the changed nets alone with every other net
# held, put their wires into the 1.2 DEF, and time the result on extracted wires.
ECO2_LAYOUT  := $(ECO2_DIR)/eco
ECO2_CHANGES := flow/rgx_top_eco2_changes.tcl
ECO2_INPUTS  := $(ROUTE_COMMON) flow/rgx_top_settings.tcl flow/rgx_top_route_settings.tcl $(ECO2_CHANGES) \
  flow/metal_eco_patch.tcl flow/metal_eco_route.tcl flow/metal_eco_finish.tcl flow/splice_wires.py \
  flow/metal_eco_before.tcl flow/compare_paths.py \
  constraints/rgx_top.*.sdc
ECO2_ENV      = DESIGN=rgx_top ECO_DIR=$(ECO2_LAYOUT) ECO_CHANGES=$(ECO2_CHANGES) SDC_FILE=$(ROUTE_SDC_rgx_top)

eco2: $(ECO2_LAYOUT)/eco.gds

$(ECO2_LAYOUT)/inputs.sha: $(TOP_LAYOUT)/eco/eco.odb $(LANE_ROUTED_VIEWS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_INPUTS) $(TOP_LAYOUT)/eco/eco.odb $(LANE_ROUTED_VIEWS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rgx_top eco2: inputs changed"; fi

$(ECO2_LAYOUT)/eco.odb: $(ECO2_LAYOUT)/inputs.sha
	$(MAKE) --no-print-directory eco2-start-check
	$(ECO2_ENV) BUILD_DIR=$(TOP_LAYOUT) THREADS=$(THREADS) $(PNR_RUN) flow/metal_eco_patch.tcl \
	  > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)
	@grep "^metal eco:" $(@D)/patch.log
	$(ECO2_ENV) BUILD_DIR=$(ECO2_DIR) THREADS=$(ROUTE_THREADS) $(PNR_RUN) flow/metal_eco_route.tcl \
	  > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	@grep "^metal eco:" $(@D)/route.log
	python3 flow/splice_wires.py --base $(@D)/patched.def --routed $(@D)/routed.def \
	  --nets $(@D)/touched.txt --out $(@D)/spliced.def
	$(ECO2_ENV) BUILD_DIR=$(ECO2_DIR) THREADS=$(THREADS) $(PNR_RUN) flow/metal_eco_finish.tcl \
	  > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	@grep "^metal eco:" $(@D)/finish.log
	@head -1 $(@D)/timing.rpt
	$(ECO2_ENV) BUILD_DIR=$(TOP_LAYOUT) THREADS=$(THREADS) $(PNR_RUN) flow/metal_eco_before.tcl \
	  > $(@D)/before.log 2>&1 || (tail -20 $(@D)/before.log; exit 1)
	python3 flow/compare_paths.py --before $(@D)/before_paths.rpt --after $(@D)/new_paths.rpt \
	  --out $(@D)/paths.tsv

$(ECO2_LAYOUT)/eco.gds: $(ECO2_LAYOUT)/eco.odb $(LANE_LAYOUT)/eco/eco.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(ECO2_LAYOUT)/eco.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(LANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(LANE_LAYOUT)/eco/eco.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO2_LAYOUT)/merge_gds.log 2>&1 \
	  || (tail -5 $(ECO2_LAYOUT)/merge_gds.log; exit 1)

# EQUIVALENCE
# The 1.3 netlist against the 1.3 RTL, and the 1.3 layout's netlist against the same RTL with scan
# held off. The spare flop that holds table_refused has no name in common with the RTL's register,
# and without its RTL name in the job's copy of the netlist the search ends with no answer.
ECO2_REGISTERS := spare_9_flop=u_regs.table_refused$$_DFF_P_

.PHONY: equiv-top-eco2 equiv-top-eco2-layout
equiv-top-eco2: $(ECO2_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_top --files $(ECO2_SYNTH)/files.f --netlist $< \
	  --hints $(ECO2_SYNTH)/stages --job $(ECO2_SYNTH)/equiv --clock clk --clock apb_clk --threads $(THREADS) \
	  $(EQUIV_TWO_CLOCKS) -- --blackbox rgx_lane

equiv-top-eco2-layout: $(ECO2_LAYOUT)/eco.odb
	$(EQUIV_SCRIPT) --top rgx_top --files $(ECO2_SYNTH)/files.f --netlist $(ECO2_LAYOUT)/eco.v \
	  --hints $(ECO2_SYNTH)/stages --job $(ECO2_DIR)/equiv_layout/job --clock clk --clock apb_clk \
	  --threads $(THREADS) $(EQUIV_TWO_CLOCKS) $(EQUIV_SCAN_HELD) --drop-output scan_out \
	  $(foreach pair,$(ECO2_REGISTERS),--rename '$(pair)') -- --blackbox rgx_lane

# OWN CHECKS
# The checks of scripts/checks.mk on the lane and the 1.3 top, and the equivalence of its routed
# netlist. The spare report lists the spares that the change uses and what remains, and must fail
# on a copy with one used input left open.
ECO2_CHECKS_DIR := build/checks/eco2
ECO2_CHECK_VARIABLES = CHECK_TOP_NETLIST=$(ECO2_LAYOUT)/eco.v CHECK_TOP_SPEF=$(ECO2_LAYOUT)/eco.spef \
  CHECK_TOP_DEF=$(ECO2_LAYOUT)/eco.def CHECKS_DIR=$(ECO2_CHECKS_DIR) SPARE_TOP_MORE="--revision-value 0x04 --used"

.PHONY: checks-eco2 checks-eco2-spares-bad
checks-eco2: eco2-synth
	@failed=0; \
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(ECO2_CHECK_VARIABLES) || failed=1; \
	$(MAKE) --no-print-directory checks-eco2-spares-bad || failed=1; \
	$(MAKE) --no-print-directory equiv-top-eco2-layout || failed=1; \
	exit $$failed

checks-eco2-spares-bad:
	@mkdir -p $(ECO2_CHECKS_DIR)/spares
	sed 's/ ( spare_22_aoi22 B2 )//' $(ECO2_LAYOUT)/eco.def > $(ECO2_CHECKS_DIR)/spares/open.def
	! cmp -s $(ECO2_LAYOUT)/eco.def $(ECO2_CHECKS_DIR)/spares/open.def
	python3 scripts/spare_report.py report --kinds $(SPARE_GATES) --lef $(CHECK_LANE_LEF) --used \
	  $(ECO2_CHECKS_DIR)/spares/open.def > $(ECO2_CHECKS_DIR)/spares/open.txt; \
	status=$$?; rm -f $(ECO2_CHECKS_DIR)/spares/open.def; grep "FAIL" $(ECO2_CHECKS_DIR)/spares/open.txt; \
	test $$status -eq 1 && grep -q "spare_22_aoi22 B2 is open" $(ECO2_CHECKS_DIR)/spares/open.txt

# HAND-OFF
# The 1.3 top's views beside those of 1.2, from the 1.3 database.
ECO2_VIEW_ENV = DESIGN=rgx_top BUILD_DIR=$(ECO2_DIR) THREADS=$(THREADS)

$(ECO2_DIR)/views/routed.sha: $(ECO2_LAYOUT)/eco.odb flow/handoff.tcl flow/rgx_top_route_settings.tcl
	@mkdir -p $(@D)
	$(ECO2_VIEW_ENV) SDC_FILE=constraints/rgx_top.func.sdc VIEW=lef \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_lef.log 2>&1 || (tail -20 $(@D)/handoff_lef.log; exit 1)
	$(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEW_ENV) SDC_FILE=constraints/rgx_top.func.sdc VIEW=$(corner) \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_$(corner).log 2>&1 || (tail -20 $(@D)/handoff_$(corner).log; exit 1);)
	sha256sum $(@D)/rgx_top.lef $(foreach corner,$(VIEW_CORNERS),$(@D)/rgx_top_$(corner).lib) > $@

$(ECO2_DIR)/views/rgx_top_%.sdc: $(ECO2_LAYOUT)/eco.odb flow/handoff.tcl constraints/rgx_top.common.sdc constraints/rgx_top.%.sdc
	@mkdir -p $(@D)
	$(ECO2_VIEW_ENV) SDC_FILE=constraints/rgx_top.$*.sdc VIEW=$* \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || (tail -20 $(@D)/handoff_$*.log; exit 1)

.PHONY: handoff-eco2
handoff-eco2: $(ECO2_LAYOUT)/eco.gds $(ECO2_DIR)/views/routed.sha $(foreach mode,$(VIEW_MODES),$(ECO2_DIR)/views/rgx_top_$(mode).sdc)

handoff: handoff-eco2

# SIGN-OFF
# The 1.3 top after the 1.2 top, from the same build folder.
.PHONY: signoff-top-eco2 function-top-eco2
signoff-top-eco2: signoff-top eco2 eco2-synth
	$(MAKE) --no-print-directory eco2-start-check
	$(SIGNOFF) run signoff/rgx_top_eco2.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top-eco2 checks-eco2

# The 1.3 configuration's lock and design groups, which need no layout.
function-top-eco2: eco2-source
	$(SIGNOFF) run signoff/rgx_top_eco2.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/rgx_top_eco2.function

# PICTURES
# The routed 1.3 top, and its spare groups with the ones in use in orange, whole and in the west region.
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_LAYOUT)/rgx_top.png $(ECO2_LAYOUT)/spares.png $(ECO2_LAYOUT)/spares_west.png
pictures: eco2-pictures

$(ECO2_LAYOUT)/rgx_top.png: $(ECO2_LAYOUT)/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.6 BLOCK_LEFS=$(LANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)

$(ECO2_LAYOUT)/spares.png: $(ECO2_LAYOUT)/eco.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(<D)/eco.def \
	  --block rgx_lane=103.68,142.56 --used $(<D)/changes.rpt --width 1000 --out $@

$(ECO2_LAYOUT)/spares_west.png: $(ECO2_LAYOUT)/eco.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(<D)/eco.def \
	  --block rgx_lane=103.68,142.56 --used $(<D)/changes.rpt --window 0,140,60,175 --width 900 --out $@
