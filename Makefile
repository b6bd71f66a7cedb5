# Oranmore-RGX build. Every result rebuilds from the committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tests/directed/directed.mk
include tests/directed/resets.mk
include tests/directed/macro_clocks.mk
include flow/synth.mk
include flow/flow.mk
include flow/route.mk
include flow/compact.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help test ci cases-check function-lane function-top function-lane-ghz function-top-ghz early

help:
	@echo "make test        the checks that CI runs (model, benches, mutants, lane through global placement, equivalence, early sign-off, floorplan rules)"
	@echo "make bench       both testbenches and the four-state reset check"
	@echo "make synth       both levels' netlists"
	@echo "make layout      both levels through detailed placement"
	@echo "make route       both levels to GDS, with the ECO stage and the lane's routed views"
	@echo "make handoff     GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels"
	@echo "make signoff     both levels from RTL to GDS at 1 GHz, the sign-off command at 1 GHz and at 850 MHz, then the own checks,"
	@echo "                 and release 3.0's levels from the same netlists at 850 MHz with theirs"
	@echo "make layout-compact, route-compact, handoff-compact"
	@echo "                 release 3.0's levels through detailed placement, to GDS, and their hand-off views"

# Each step runs even when an earlier one fails, and the last line counts them.
test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# MODEL AND CASES
# The committed cases must be exactly what the model writes.
cases-check:
	rm -rf build/cases-check
	$(PYTHON) -m model.cases --out build/cases-check
	diff -r -q tests/cases build/cases-check

# FUNCTION
function-lane:
	$(SIGNOFF) run signoff/rgx_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/rgx_lane.function

function-top:
	$(SIGNOFF) run signoff/rgx_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/rgx_top.function

# The 1 GHz grade runs the same RTL, so coverage and mutants are those above.
function-lane-ghz:
	$(SIGNOFF) run signoff/rgx_lane_ghz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/rgx_lane_ghz.function

function-top-ghz:
	$(SIGNOFF) run signoff/rgx_top_ghz.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/rgx_top_ghz.function

# PLACEMENT GATE
# The placed level fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or a supply pin off its net.
define placement_gate
placement-gate-$(1): build/rgx_$(1)/global_place/global_place.odb
	mkdir -p build/rgx_$(1)/placement_gate
	DESIGN=rgx_$(1) BUILD_DIR=build/rgx_$(1) SDC_FILE=constraints/rgx_$(1).ghz.func.sdc THREADS=$(THREADS) \
	  $(PNR_RUN) flow/placement_gate.tcl > build/rgx_$(1)/placement_gate/placement_gate.log 2>&1 \
	  || (grep "placement gate" build/rgx_$(1)/placement_gate/placement_gate.log; exit 1)
	@grep "placement gate" build/rgx_$(1)/placement_gate/placement_gate.log
endef
$(eval $(call placement_gate,lane))
$(eval $(call placement_gate,top))

# The same gate on a constraint file with one object that doesn't exist must fail.
placement-gate-bad: build/rgx_lane/global_place/global_place.odb
	mkdir -p build/placement-gate-bad/placement_gate
	cp build/rgx_lane/global_place/global_place.odb build/placement-gate-bad/placement_gate/
	mkdir -p build/placement-gate-bad/global_place
	cp build/rgx_lane/global_place/global_place.odb build/placement-gate-bad/global_place/
	cp constraints/rgx_lane.common.sdc build/placement-gate-bad/
	{ cat constraints/rgx_lane.ghz.func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > build/placement-gate-bad/bad.sdc
	! DESIGN=rgx_lane BUILD_DIR=build/placement-gate-bad SDC_FILE=build/placement-gate-bad/bad.sdc \
	  THREADS=$(THREADS) $(PNR_RUN) flow/placement_gate.tcl > build/placement-gate-bad/gate.log 2>&1
	grep "placement gate: constraints:.*no_such_port" build/placement-gate-bad/gate.log

# BUMP SOURCES
# The top's drop analysis feeds each rail at its bump sites, which follow the die and the M8 and M9
# mesh. The block in the top's sign-off configuration is generated, and the check fails when it is
# stale or when a point misses the M9 straps of its net in the placed layout.
BUMP_DEF ?= build/rgx_top/detail_place/detail_place.def

# Release 3.0's die is the derivative top's outline (Specification, Release 3.0).
CBUMP_DEF ?= build/rgx_top_compact/detail_place/detail_place.def
CBUMP_ARGS := --settings flow/rgx_top_compact_settings.tcl --die 457.488 297.54

bump-sources:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top.toml --write
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_ghz.toml --write
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_compact.toml --write $(CBUMP_ARGS)

bump-sources-check:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top.toml --check --def $(BUMP_DEF)
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_ghz.toml --check --def $(BUMP_DEF)

bump-sources-check-compact:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_compact.toml --check $(CBUMP_ARGS) --def $(CBUMP_DEF)

# The derivative's block checked against release 2.1's placed top must fail on the die.
bump-sources-check-compact-bad:
	! $(PYTHON) scripts/bump_sources.py signoff/rgx_top_compact.toml --check $(CBUMP_ARGS) --def $(BUMP_DEF) \
	  > build/bump-sources-compact-bad.log
	cat build/bump-sources-compact-bad.log
	grep -q "the die of" build/bump-sources-compact-bad.log

# A block written for a mesh moved by 1 um must fail both parts of the check.
bump-sources-check-bad:
	mkdir -p build/bump-sources-bad
	sed 's/^set mesh_offset .*/set mesh_offset 6.0/' flow/rgx_top_settings.tcl > build/bump-sources-bad/settings.tcl
	cp signoff/rgx_top.toml build/bump-sources-bad/rgx_top.toml
	$(PYTHON) scripts/bump_sources.py build/bump-sources-bad/rgx_top.toml --write --settings build/bump-sources-bad/settings.tcl
	! $(PYTHON) scripts/bump_sources.py build/bump-sources-bad/rgx_top.toml --check --def $(BUMP_DEF) \
	  > build/bump-sources-bad/check.log
	cat build/bump-sources-bad/check.log
	grep -q "is not what" build/bump-sources-bad/check.log
	grep -q "is on no VDD strap" build/bump-sources-bad/check.log

.PHONY: bump-sources bump-sources-check bump-sources-check-bad bump-sources-check-compact bump-sources-check-compact-bad layouts

# EARLY SIGN-OFF
# Constraints and taps of each placed level, in every mode and corner.
# The four configurations run side by side.
EARLY_CONFIGS := rgx_lane_ghz rgx_top_ghz rgx_lane rgx_top rgx_lane_compact rgx_top_compact

early-placed: layout layout-compact
	$(MAKE) --no-print-directory -j 6 $(addprefix early-placed-,$(EARLY_CONFIGS))

early-placed-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$(patsubst %_ghz,%,$*)/detail_place/detail_place.def \
	  -j 3 --out build/signoff/$*.early

.PHONY: placement-gate-lane placement-gate-top placement-gate-bad early-placed

CI_STEPS := model-test cases-check bench-reset bench-reset-bad function-lane function-top function-lane-ghz function-top-ghz \
            bench-id-old bench-bad-rtl bench-cut-bad bench-resync bench-resync-mutant \
            bench-clocks-free bench-clocks-free-bad bench-macro-clocks bench-macro-clocks-bad macro-activity \
            bench-reset-probe bench-reset-probe-bad bench-reset-hold bench-reset-hold-bad \
            layouts placement-gate-lane placement-gate-top placement-gate-bad bump-sources-check bump-sources-check-bad \
            bump-sources-check-compact bump-sources-check-compact-bad \
            equiv-lane-placed equiv-top-placed equiv-compact-lane-placed equiv-compact-top-placed early-placed \
            floorplan-check floorplan-check-bad floorplan-check-compact floorplan-check-compact-bad \
            spares-placed spares-bad spares-placed-compact

# Both outlines' placed levels, side by side.
layouts:
	$(MAKE) --no-print-directory -j 2 layout layout-compact

ci: test

# SPARE CELLS ON THE PLACED LEVELS
# The report on both placed levels, and its failure on a lane without one group.
.PHONY: spares-placed spares-bad
spares-placed: layout
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-spares CHECK_STAGE=detail_place

spares-bad: layout
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-spares-bad CHECK_STAGE=detail_place

.PHONY: spares-placed-compact
spares-placed-compact: layout-compact
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-spares CHECKS_DIR=build/checks/compact-placed \
	  CHECK_LANE_DEF=build/rgx_lane_compact/detail_place/detail_place.def \
	  CHECK_TOP_DEF=build/rgx_top_compact/detail_place/detail_place.def CHECK_LANE_LEF=build/rgx_lane_compact/views/rgx_lane.lef

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, then the own checks.
.PHONY: signoff signoff-lane signoff-top signoff-lane-ghz signoff-top-ghz
# The layouts are built at 1 GHz and signed off at both grades, the two grades side by side.
# Release 3.0's levels are built and signed off beside them at 850 MHz, with their own checks.
signoff:
	$(MAKE) --no-print-directory -j 2 route-all
	$(MAKE) --no-print-directory -j 3 signoff-lane-ghz signoff-top-ghz signoff-lane signoff-top \
	  signoff-lane-compact signoff-top-compact
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-850
	$(MAKE) --no-print-directory checks-compact
	$(MAKE) --no-print-directory checks-compact-clock-bad

.PHONY: route-all signoff-lane-compact signoff-top-compact
route-all: route-lane route-top route-compact

signoff-lane-compact: route-compact-lane
	$(SIGNOFF) run signoff/rgx_lane_compact.toml -j $(SIGNOFF_JOBS)

signoff-top-compact: route-compact-top signoff-lane-compact
	$(SIGNOFF) run signoff/rgx_top_compact.toml -j $(SIGNOFF_JOBS)

signoff-lane-ghz: route-lane
	$(SIGNOFF) run signoff/rgx_lane_ghz.toml -j $(SIGNOFF_JOBS)

signoff-top-ghz: route-top signoff-lane-ghz
	$(SIGNOFF) run signoff/rgx_top_ghz.toml -j $(SIGNOFF_JOBS)

signoff-lane: route-lane
	$(SIGNOFF) run signoff/rgx_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: route-top signoff-lane
	$(SIGNOFF) run signoff/rgx_top.toml -j $(SIGNOFF_JOBS)

# SPARE PICTURES
# Each level's outline, blocks, logic cells (blue), spare groups (red) and revision cells (green),
# drawn from the routed DEF. doc/images/ holds copies.
.PHONY: spare-pictures
spare-pictures: build/rgx_lane/eco/spares.png build/rgx_top/eco/spares.png

build/rgx_lane/eco/spares.png: build/rgx_lane/eco/eco.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def build/rgx_lane/eco/eco.def \
	  --block fakeram_256x128=16.72,84.0 --block fakeregfile_128x64=8.36,33.6 --width 500 --out $@

build/rgx_top/eco/spares.png: build/rgx_top/eco/eco.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def build/rgx_top/eco/eco.def \
	  --block rgx_lane=103.68,142.56 --width 1000 --out $@

# Lane picture with the macro clock gates and feed buffer marked
.PHONY: gate-picture
gate-picture: build/rgx_lane/eco/gates.png

build/rgx_lane/eco/gates.png: build/rgx_lane/eco/eco.odb scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def build/rgx_lane/eco/eco.def \
	  --block fakeram_256x128=16.72,84.0 --block fakeregfile_128x64=8.36,33.6 --width 500 \
	  --mark 'u_read_gate\.u_icg$$' --mark 'u_write_gate\.u_icg$$' --mark 'u_table\.u_gate\.u_icg$$' \
	  --mark '^sram_clock_buffer' --out $@

# PICTURES OF THE ROUTED LEVELS
# doc/images/rgx_top_routed.png and rgx_lane_routed.png are copied from here.
.PHONY: pictures
pictures: build/rgx_lane/eco/rgx_lane.png build/rgx_top/eco/rgx_top.png gate-picture pictures-compact

build/rgx_lane/eco/rgx_lane.png: build/rgx_lane/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

build/rgx_top/eco/rgx_top.png: build/rgx_top/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.6 BLOCK_LEFS=$(LANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)
