# Oranmore-RGX build. Every result rebuilds from the committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tests/directed/directed.mk
include tests/directed/resets.mk
include tests/directed/macro_clocks.mk
include tests/directed/table256.mk
include tests/directed/throughput.mk
include tests/directed/mutants_engine.mk
include tests/directed/mutants_aligner.mk
include flow/synth.mk
include flow/flow.mk
include flow/route.mk
include flow/compact.mk
include flow/table256.mk
include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: help test ci ci-group cases-check function-lane function-top function-lane-ghz function-top-ghz \
        function-lane-table256 function-top-table256 early

help:
	@echo "make test        the checks that CI runs (model, benches, mutants, lane through global placement, equivalence, early sign-off, floorplan rules)"
	@echo "make bench       both testbenches and the four-state reset check"
	@echo "make synth       both levels' netlists"
	@echo "make layout      both levels through detailed placement"
	@echo "make route       both levels to GDS, with the ECO stage and the lane's routed views"
	@echo "make handoff     GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels"
	@echo "make signoff     both levels from RTL to GDS at 1 GHz, the sign-off command at 1 GHz and at 850 MHz, then the own checks,"
	@echo "                 and release 3.0's and 4.0's levels at 850 MHz with theirs"
	@echo "make layout-compact, route-compact, handoff-compact"
	@echo "                 release 3.0's levels through detailed placement, to GDS, and their hand-off views"
	@echo "make layout-table256, route-table256, handoff-table256"
	@echo "                 release 4.0's levels, the lane with its table in one 256x256 macro, likewise"

# Each step runs even when an earlier one fails, and the last line counts them. The sign-off command's
# function runs take about half of the time, so they run as a group of their own beside the others,
# and both groups' logs are printed once both have ended.
test:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_FUNCTION_STEPS)" > build/ci/function.log 2>&1 & group=$$!; \
	$(MAKE) --no-print-directory ci-group CI_GROUP="$(CI_STEPS)" > build/ci/steps.log 2>&1; \
	wait $$group; \
	cat build/ci/function.log build/ci/steps.log; \
	passed=0; failed=0; \
	for log in build/ci/function.log build/ci/steps.log; do \
	  counts=$$(sed -n 's/^group: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p' $$log); \
	  if [ -z "$$counts" ]; then echo "$$log has no count"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_FUNCTION_STEPS) $(CI_STEPS))

ci-group:
	@passed=0; failed=0; \
	for step in $(CI_GROUP); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "group: $$passed passed, $$failed failed"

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

# Release 4.0's lane: its own RTL, so its own coverage and mutants. The top's bench on that RTL is
# bench-table256.
function-lane-table256:
	$(SIGNOFF) run signoff/rgx_lane_table256.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/rgx_lane_table256.function

function-top-table256:
	$(SIGNOFF) run signoff/rgx_top_table256.toml --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/rgx_top_table256.function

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
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_table256.toml --write $(TBUMP_ARGS)

bump-sources-check:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top.toml --check --def $(BUMP_DEF)
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_ghz.toml --check --def $(BUMP_DEF)

bump-sources-check-compact:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_compact.toml --check $(CBUMP_ARGS) --def $(CBUMP_DEF)

# Release 4.0's top keeps release 3.0's die, so its block is the same.
TBUMP_DEF ?= build/rgx_top_table256/detail_place/detail_place.def
TBUMP_ARGS := --settings flow/rgx_top_table256_settings.tcl --die 457.488 297.54

bump-sources-check-table256:
	$(PYTHON) scripts/bump_sources.py signoff/rgx_top_table256.toml --check $(TBUMP_ARGS) --def $(TBUMP_DEF)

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

.PHONY: bump-sources bump-sources-check bump-sources-check-bad bump-sources-check-compact bump-sources-check-compact-bad \
        bump-sources-check-table256 layouts

# EARLY SIGN-OFF
# Constraints and taps of each placed level, in every mode and corner.
# The four configurations run side by side.
EARLY_CONFIGS := rgx_lane_ghz rgx_top_ghz rgx_lane rgx_top rgx_lane_compact rgx_top_compact rgx_lane_table256 \
                 rgx_top_table256

early-placed: layout layout-compact layout-table256
	$(MAKE) --no-print-directory -j 8 $(addprefix early-placed-,$(EARLY_CONFIGS))

early-placed-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$(patsubst %_ghz,%,$*)/detail_place/detail_place.def \
	  -j 3 --out build/signoff/$*.early

.PHONY: placement-gate-lane placement-gate-top placement-gate-bad early-placed

CI_FUNCTION_STEPS := function-lane function-top function-lane-ghz function-top-ghz function-lane-table256 \
                     function-top-table256
CI_STEPS := model-test cases-check bench-reset bench-reset-bad \
            bench-id-old bench-bad-rtl bench-cut-bad bench-resync bench-resync-mutant \
            bench-clocks-free bench-clocks-free-bad bench-macro-clocks bench-macro-clocks-bad macro-activity \
            bench-reset-probe bench-reset-probe-bad bench-reset-hold bench-reset-hold-bad \
            bench-table256 bench-table256-4state bench-table256-clocks-free \
            table256-halves table256-halves-bad table256-clocks table256-clocks-bad \
            table256-spacing table256-spacing-bad table256-reset table256-reset-bad table256-reset-known \
            table256-reset-known-bad bench-copy-windows bench-copy-windows-bad bench-incompressible \
            bench-incompressible-bad bench-page-start bench-page-start-bad bench-copy-flag-mutant bench-end-write bench-end-write-mutant \
            proof-window-load proof-window-load-bad aligner-mutants-bounded aligner-mutants-proof-bad \
            layouts placement-gate-lane placement-gate-top placement-gate-bad bump-sources-check bump-sources-check-bad \
            bump-sources-check-compact bump-sources-check-compact-bad bump-sources-check-table256 \
            equiv-lane-placed equiv-top-placed equiv-compact-lane-placed equiv-compact-top-placed \
            equiv-table256-lane-placed equiv-table256-top-placed early-placed \
            floorplan-check floorplan-check-bad floorplan-check-compact floorplan-check-compact-bad \
            floorplan-check-table256 floorplan-check-table256-bad \
            spares-placed spares-bad spares-placed-compact spares-placed-table256 metal-spacing-bad

# The three builds' placed levels, side by side.
layouts:
	$(MAKE) --no-print-directory -j 3 layout layout-compact layout-table256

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

.PHONY: spares-placed-table256
spares-placed-table256: layout-table256
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-spares CHECKS_DIR=build/checks/table256-placed \
	  CHECK_LANE_DEF=build/rgx_lane_table256/detail_place/detail_place.def \
	  CHECK_TOP_DEF=build/rgx_top_table256/detail_place/detail_place.def CHECK_LANE_LEF=build/rgx_lane_table256/views/rgx_lane.lef

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, then the own checks.
.PHONY: signoff signoff-lane signoff-top signoff-lane-ghz signoff-top-ghz
# The layouts are built at 1 GHz and signed off at both grades, the two grades side by side.
# Release 3.0's levels are built and signed off beside them at 850 MHz, with their own checks.
# The lanes' runs go four at a time, then the tops' two at a time: three tops' runs side by side took
# more than the machine's 47 GB, and one was killed (run r29).
signoff:
	$(MAKE) --no-print-directory -j 2 route-all
	$(MAKE) --no-print-directory -j 4 signoff-lane-ghz signoff-lane signoff-lane-compact signoff-lane-table256
	$(MAKE) --no-print-directory -j 2 signoff-top-ghz signoff-top signoff-top-compact signoff-top-table256 \
	  TOP_SIGNOFF_ONLY=1
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-850
	$(MAKE) --no-print-directory checks-compact
	$(MAKE) --no-print-directory checks-compact-clock-bad
	$(MAKE) --no-print-directory checks-table256
	$(MAKE) --no-print-directory loop-reports
	$(MAKE) --no-print-directory metal-spacing

.PHONY: route-all signoff-lane-compact signoff-top-compact signoff-lane-table256 signoff-top-table256
route-all: route-lane route-top route-compact route-table256

signoff-lane-table256: route-table256-lane
	$(SIGNOFF) run signoff/rgx_lane_table256.toml -j $(SIGNOFF_JOBS)

signoff-top-table256: route-table256-top $(if $(TOP_SIGNOFF_ONLY),,signoff-lane-table256)
	$(SIGNOFF) run signoff/rgx_top_table256.toml -j $(SIGNOFF_JOBS)

signoff-lane-compact: route-compact-lane
	$(SIGNOFF) run signoff/rgx_lane_compact.toml -j $(SIGNOFF_JOBS)

signoff-top-compact: route-compact-top $(if $(TOP_SIGNOFF_ONLY),,signoff-lane-compact)
	$(SIGNOFF) run signoff/rgx_top_compact.toml -j $(SIGNOFF_JOBS)

signoff-lane-ghz: route-lane
	$(SIGNOFF) run signoff/rgx_lane_ghz.toml -j $(SIGNOFF_JOBS)

signoff-top-ghz: route-top $(if $(TOP_SIGNOFF_ONLY),,signoff-lane-ghz)
	$(SIGNOFF) run signoff/rgx_top_ghz.toml -j $(SIGNOFF_JOBS)

signoff-lane: route-lane
	$(SIGNOFF) run signoff/rgx_lane.toml -j $(SIGNOFF_JOBS)

signoff-top: route-top $(if $(TOP_SIGNOFF_ONLY),,signoff-lane)
	$(SIGNOFF) run signoff/rgx_top.toml -j $(SIGNOFF_JOBS)

# METAL EDGE SPACING
# The kit's M1 to M3 spacing rules over the whole of all six routed layouts, and the deck's failure on
# a layout that breaks each rule (scripts/checks.mk).
.PHONY: metal-spacing metal-spacing-bad
metal-spacing:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-metal-spacing

metal-spacing-bad:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-metal-spacing-bad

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
pictures: build/rgx_lane/eco/rgx_lane.png build/rgx_top/eco/rgx_top.png build/rgx_top/eco/lane_edge.png gate-picture \
  pictures-compact pictures-table256

build/rgx_lane/eco/rgx_lane.png: build/rgx_lane/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.1 BLOCK_LEFS= QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# A 4.5 x 2.5 um window of 2.1's top over lane 2's north edge at y = 147.96 um, where M3 is closed
# over the lane's pad columns (doc/images/rgx_top_lane_edge.png is a copy).
build/rgx_top/eco/lane_edge.png: build/rgx_top/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.005 AREA="210.0 146.8 214.5 149.3" \
	  BLOCK_LEFS=$(LANE_VIEWS)/rgx_lane.lef QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl \
	  > $(@D)/edge_picture.log 2>&1 || (tail -20 $(@D)/edge_picture.log; exit 1)

build/rgx_top/eco/rgx_top.png: build/rgx_top/eco/eco.odb flow/picture.tcl
	DEF_FILE=$(<D)/eco.def IMAGE_FILE=$@ RESOLUTION=0.6 BLOCK_LEFS=$(LANE_VIEWS)/rgx_lane.lef \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || (tail -20 $(@D)/picture.log; exit 1)
