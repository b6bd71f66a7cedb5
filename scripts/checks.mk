ifndef PNR_RUN
include tools/tools.mk
endif

# INPUTS
# The checks read one stage of both levels, the routed one by default. Every path can be given on
# the command line, and every target reruns each time, so a result never outlives its inputs.
CHECK_STAGE        ?= eco
CHECK_LANE_NETLIST ?= build/rgx_lane/$(CHECK_STAGE)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST  ?= build/rgx_top/$(CHECK_STAGE)/$(CHECK_STAGE).v
CHECK_LANE_SPEF    ?= build/rgx_lane/$(CHECK_STAGE)/$(CHECK_STAGE).spef
CHECK_TOP_SPEF     ?= build/rgx_top/$(CHECK_STAGE)/$(CHECK_STAGE).spef
CHECK_LANE_LEF     ?= build/rgx_lane/views/rgx_lane.lef
CHECK_CLOCKS       ?= propagated
CHECK_GRADE        ?= ghz
CHECKS_DIR         ?= build/checks/$(CHECK_STAGE)$(if $(filter 850,$(CHECK_GRADE)),-850)
CHECK_MACRO_MODELS ?= tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v
CHECK_MACROS       ?=
CHECK_MACRO_COUNT  ?= 10
CHECK_MACRO_PINS   ?= 18
CHECK_TARGETS      := checks-flat-timing checks-clock checks-hold-share checks-slvt-share checks-spares \
                      checks-scan-shift

.PHONY: checks checks-850 checks-trial checks-placed-spef $(CHECK_TARGETS)

# Every check runs, and the target fails at the end if any of them failed.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# The same layouts timed flat at 850 MHz, beside the 1 GHz run above.
checks-850:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-flat-timing CHECK_GRADE=850

# FLAT TIMING
# One session for each mode and corner, each with both levels' netlists and parasitics.
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
FLAT_TRIAL = $(if $(filter ideal,$(CHECK_CLOCKS)),--trial)

checks-flat-timing: $(addprefix checks-flat-,$(FLAT_RUNS))
	python3 scripts/flat_timing.py $(FLAT_TRIAL) --macros $(CHECK_MACRO_COUNT) --table $(CHECKS_DIR)/flat_timing/lane_ports.tsv \
	  --macro-table $(CHECKS_DIR)/flat_timing/macro_inputs.tsv --lane-table $(CHECKS_DIR)/flat_timing/lanes.tsv \
	  --port-group-table $(CHECKS_DIR)/flat_timing/port_groups.tsv --hold-table $(CHECKS_DIR)/flat_timing/hold_groups.tsv \
	  $(addprefix $(CHECKS_DIR)/flat_timing/,$(FLAT_RUNS)) > $(CHECKS_DIR)/flat_timing/summary.txt; \
	  status=$$?; cat $(CHECKS_DIR)/flat_timing/summary.txt; exit $$status

checks-flat-%:
	rm -rf $(CHECKS_DIR)/flat_timing/$*
	mkdir -p $(CHECKS_DIR)/flat_timing/$*
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CHECK_OUT=$(CHECKS_DIR)/flat_timing/$* CHECK_CLOCKS=$(CHECK_CLOCKS) CHECK_GRADE=$(CHECK_GRADE) \
	  CHECK_MACROS="$(CHECK_MACROS)" \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF) LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1 \
	  || (tail -5 $(CHECKS_DIR)/flat_timing/$*.log; exit 1)

# CLOCK REPORT
# Functional mode only: in shift mode the timer passes no edge through a clock gate held open.
CLOCK_CORNERS := SS FF

CLOCK_PLAN ?=

checks-clock: $(addprefix checks-clock-,$(CLOCK_CORNERS))
	python3 scripts/clock_report.py $(CLOCK_PLAN) --macro-pins $(CHECK_MACRO_PINS) --table $(CHECKS_DIR)/clock/clock_insertion.csv \
	  --lane-table $(CHECKS_DIR)/clock/lanes.tsv --summary-table $(CHECKS_DIR)/clock/summary.tsv \
	  --excerpt $(CHECKS_DIR)/clock/excerpt.tsv \
	  $(addprefix $(CHECKS_DIR)/clock/,$(CLOCK_CORNERS)) > $(CHECKS_DIR)/clock/summary.txt; \
	  status=$$?; cat $(CHECKS_DIR)/clock/summary.txt; exit $$status

checks-clock-%:
	rm -rf $(CHECKS_DIR)/clock/$*
	mkdir -p $(CHECKS_DIR)/clock/$*
	CHECK_MODE=func CHECK_CORNER=$* CHECK_OUT=$(CHECKS_DIR)/clock/$* CHECK_CLOCKS=propagated CHECK_GRADE=$(CHECK_GRADE) \
	  CHECK_MACROS="$(CHECK_MACROS)" \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF) LANE_SPEF=$(CHECK_LANE_SPEF) \
	  $(PNR_RUN) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$*.log 2>&1 \
	  || (tail -5 $(CHECKS_DIR)/clock/$*.log; exit 1)

# CELL SHARES
# Hold buffers under 10% of standard-cell area, SLVT at most 28% of cells, at each level.
checks-hold-share:
	@failed=0; \
	python3 scripts/cell_share.py hold --limit 10 --strict --top rgx_lane --netlist $(CHECK_LANE_NETLIST) || failed=1; \
	python3 scripts/cell_share.py hold --limit 10 --strict --top rgx_top --netlist $(CHECK_TOP_NETLIST) \
	  --lef $(CHECK_LANE_LEF) || failed=1; \
	exit $$failed

checks-slvt-share:
	@failed=0; \
	python3 scripts/cell_share.py slvt --limit 28 --top rgx_lane --netlist $(CHECK_LANE_NETLIST) || failed=1; \
	python3 scripts/cell_share.py slvt --limit 28 --top rgx_top --netlist $(CHECK_TOP_NETLIST) \
	  --lef $(CHECK_LANE_LEF) || failed=1; \
	exit $$failed

# SPARE CELLS
# Every logic cell within 20 um of a spare group in the lane and 40 um at the top, spares 1.5 to 3% of
# the logic cells in the lane and 1.5 to 3.5% at the top, whose gate groups also cover the empty rows
# where the repairs put buffers, and the top's eight revision tie pairs whole.
CHECK_LANE_DEF ?= build/rgx_lane/$(CHECK_STAGE)/$(CHECK_STAGE).def
CHECK_TOP_DEF  ?= build/rgx_top/$(CHECK_STAGE)/$(CHECK_STAGE).def
SPARES_DIR     := $(CHECKS_DIR)/spares
SPARE_GATES    := tie_high tie_low inv buf nand2 nor2 aoi21 oai21 aoi22 mux xor2 xnor2
SPARE_REPORT   := python3 scripts/spare_report.py report --min-share 1.5
SPARE_LANE      = $(SPARE_REPORT) --max-share 3.0 --kinds $(SPARE_GATES) flop --max-distance 20
SPARE_TOP_MORE ?= --revision-value 0x04
SPARE_TOP       = $(SPARE_REPORT) --max-share 3.5 --kinds $(SPARE_GATES) --max-distance 40 --lef $(CHECK_LANE_LEF) \
                  --revision-bits 8 $(SPARE_TOP_MORE)

.PHONY: checks-spares-bad

checks-spares:
	@mkdir -p $(SPARES_DIR); failed=0; \
	$(SPARE_LANE) $(CHECK_LANE_DEF) > $(SPARES_DIR)/rgx_lane.txt || failed=1; cat $(SPARES_DIR)/rgx_lane.txt; \
	$(SPARE_TOP) $(CHECK_TOP_DEF) > $(SPARES_DIR)/rgx_top.txt || failed=1; cat $(SPARES_DIR)/rgx_top.txt; \
	exit $$failed

# A copy of the lane without one group near the middle must fail on both distance and group count,
# while the lane itself keeps every cell in reach. The copy is deleted afterwards, being as large as the DEF.
checks-spares-bad:
	@mkdir -p $(SPARES_DIR)/bad
	@$(SPARE_LANE) $(CHECK_LANE_DEF) > $(SPARES_DIR)/bad/whole.txt; \
	if grep -q "FAIL distance\|FAIL group count\|FAIL input" $(SPARES_DIR)/bad/whole.txt; then \
	  grep "FAIL" $(SPARES_DIR)/bad/whole.txt; echo "checks-spares-bad: the lane itself fails"; exit 1; fi
	@python3 scripts/spare_report.py drop $(CHECK_LANE_DEF) --max-distance 20 --out $(SPARES_DIR)/bad/rgx_lane.def
	@$(SPARE_LANE) $(SPARES_DIR)/bad/rgx_lane.def > $(SPARES_DIR)/bad/rgx_lane.txt; \
	status=$$?; rm -f $(SPARES_DIR)/bad/rgx_lane.def; grep "FAIL" $(SPARES_DIR)/bad/rgx_lane.txt; \
	if [ $$status -ne 1 ] || ! grep -q "FAIL distance" $(SPARES_DIR)/bad/rgx_lane.txt \
	  || ! grep -q "FAIL group count" $(SPARES_DIR)/bad/rgx_lane.txt; then \
	  echo "checks-spares-bad: the copy without a group was not failed on distance and group count"; exit 1; fi; \
	echo "checks-spares-bad: the copy without a group fails as it should"

# SCAN SHIFT
# Each level's netlist shifts a random pattern through every chain in four-state simulation, the top
# with the lane's netlist in all eight lanes.
checks-scan-shift: checks-scan-rgx_lane checks-scan-rgx_top

checks-scan-rgx_lane: SCAN_NETLISTS = --netlist $(CHECK_LANE_NETLIST)
checks-scan-rgx_top: SCAN_NETLISTS = --netlist $(CHECK_TOP_NETLIST) --block rgx_lane --block-netlist $(CHECK_LANE_NETLIST)
checks-scan-rgx_top: SCAN_STAGES = --stage-flops 2

checks-scan-%:
	rm -rf $(CHECKS_DIR)/scan_shift/$*
	python3 scripts/scan_shift.py prepare --top $* $(SCAN_NETLISTS) --model $(CHECK_MACRO_MODELS) \
	  --out $(CHECKS_DIR)/scan_shift/$*
	$(call SIM_FOUR_STATE,rgx_scan_tb,$(CHECKS_DIR)/scan_shift/$*/files.f) > $(CHECKS_DIR)/scan_shift/$*/shift.log 2>&1 \
	  || (grep -v '^SHIFT' $(CHECKS_DIR)/scan_shift/$*/shift.log | tail -5; exit 1)
	python3 scripts/scan_shift.py judge --top $* --out $(CHECKS_DIR)/scan_shift/$* $(SCAN_STAGES) \
	  --log $(CHECKS_DIR)/scan_shift/$*/shift.log > $(CHECKS_DIR)/scan_shift/$*/summary.txt; \
	  status=$$?; cat $(CHECKS_DIR)/scan_shift/$*/summary.txt; exit $$status

# RELEASE 3.0
# The same checks on the derivative's layouts, at 850 MHz, with the Clock section's table held as
# limits (Specification, Release 3.0).
COMPACT_VARIABLES = CHECK_GRADE=850 CHECKS_DIR=build/checks/compact CLOCK_PLAN=--hold-plan \
  CHECK_LANE_NETLIST=build/rgx_lane_compact/eco/eco.v CHECK_TOP_NETLIST=build/rgx_top_compact/eco/eco.v \
  CHECK_LANE_SPEF=build/rgx_lane_compact/eco/eco.spef CHECK_TOP_SPEF=build/rgx_top_compact/eco/eco.spef \
  CHECK_LANE_DEF=build/rgx_lane_compact/eco/eco.def CHECK_TOP_DEF=build/rgx_top_compact/eco/eco.def \
  CHECK_LANE_LEF=build/rgx_lane_compact/views/rgx_lane.lef

.PHONY: checks-compact checks-compact-clock-bad
checks-compact:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(COMPACT_VARIABLES)

# The derivative's clock runs with 30 ps added to one lane's flops must fail the table's lane depth.
checks-compact-clock-bad:
	rm -rf build/checks/compact-bad/clock
	mkdir -p build/checks/compact-bad/clock
	for corner in $(CLOCK_CORNERS); do cp -r build/checks/compact/clock/$$corner build/checks/compact-bad/clock/; \
	  awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "flop" && $$2 == "u_lane3" { $$5 += 30 } { print }' \
	    build/checks/compact/clock/$$corner/clock_pins.tsv > build/checks/compact-bad/clock/$$corner/clock_pins.tsv; done
	! python3 scripts/clock_report.py --hold-plan --table build/checks/compact-bad/clock/clock_insertion.csv \
	  $(addprefix build/checks/compact-bad/clock/,$(CLOCK_CORNERS)) > build/checks/compact-bad/clock/summary.txt
	grep "FAIL  SS lanes depth" build/checks/compact-bad/clock/summary.txt

# RELEASE 4.0
# The same checks on the memory derivative's layouts at 850 MHz, with its own macros and the Clock
# section's table held as limits (Specification, Release 4.0).
TABLE256_VARIABLES = CHECK_GRADE=850 CHECKS_DIR=build/checks/table256 CLOCK_PLAN=--hold-plan \
  CHECK_MACROS="fakeregfile_128x64 fakeram7_256x256" CHECK_MACRO_COUNT=9 CHECK_MACRO_PINS=17 \
  CHECK_MACRO_MODELS="tb/macros/fakeram7_256x256.v tb/macros/fakeregfile_128x64.v" \
  CHECK_LANE_NETLIST=build/rgx_lane_table256/eco/eco.v CHECK_TOP_NETLIST=build/rgx_top_table256/eco/eco.v \
  CHECK_LANE_SPEF=build/rgx_lane_table256/eco/eco.spef CHECK_TOP_SPEF=build/rgx_top_table256/eco/eco.spef \
  CHECK_LANE_DEF=build/rgx_lane_table256/eco/eco.def CHECK_TOP_DEF=build/rgx_top_table256/eco/eco.def \
  CHECK_LANE_LEF=build/rgx_lane_table256/views/rgx_lane.lef

.PHONY: checks-table256
checks-table256:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(TABLE256_VARIABLES)

# METAL EDGE SPACING
# The kit's M1 to M3 spacing rules S.1 to S.6, edge pair by edge pair, over the whole of each routed
# layout (scripts/metal_spacing.drc). The sign-off command's deck reads only a draw of windows on a
# large die and measures these rules a polygon at a time, leaving out polygons with a short edge.
# Every layout runs, and the target fails at the end if any of them failed.
SPACING_LAYOUTS ?= rgx_lane rgx_top rgx_lane_compact rgx_top_compact rgx_lane_table256 rgx_top_table256
SPACING_DIR     ?= build/checks/metal_spacing
SPACING_THREADS ?= 4
KLAYOUT         ?= klayout
CASES_PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: checks-metal-spacing checks-metal-spacing-bad
checks-metal-spacing:
	@failed=""; \
	for layout in $(SPACING_LAYOUTS); do \
	  $(MAKE) --no-print-directory -f scripts/checks.mk checks-metal-spacing-$$layout || failed="$$failed $$layout"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal edge spacing failed:$$failed"; exit 1; fi; \
	echo "metal edge spacing passed"

checks-metal-spacing-%:
	rm -rf $(SPACING_DIR)/$*
	mkdir -p $(SPACING_DIR)/$*
	test -s build/$*/eco/eco.gds || (echo "FAIL $*: no routed layout build/$*/eco/eco.gds"; exit 1)
	$(KLAYOUT) -b -r scripts/metal_spacing.drc -rd input=$(abspath build/$*/eco/eco.gds) \
	  -rd report=$(abspath $(SPACING_DIR)/$*/markers.lyrdb) -rd threads=$(SPACING_THREADS) \
	  > $(SPACING_DIR)/$*/deck.log 2>&1 || (tail -5 $(SPACING_DIR)/$*/deck.log; exit 1)
	python3 scripts/metal_spacing.py $(SPACING_DIR)/$*/markers.lyrdb --name $* > $(SPACING_DIR)/$*/summary.txt; \
	  status=$$?; cat $(SPACING_DIR)/$*/summary.txt; exit $$status

# The deck on two small layouts: one that breaks each rule, one that holds each at its gap.
checks-metal-spacing-bad:
	rm -rf build/checks/metal_spacing_bad
	mkdir -p build/checks/metal_spacing_bad
	$(CASES_PYTHON) scripts/metal_spacing_cases.py write $(abspath build/checks/metal_spacing_bad/bad.gds) \
	  $(abspath build/checks/metal_spacing_bad/good.gds)
	for case in bad good; do \
	  $(KLAYOUT) -b -r scripts/metal_spacing.drc -rd input=$(abspath build/checks/metal_spacing_bad)/$$case.gds \
	    -rd report=$(abspath build/checks/metal_spacing_bad)/$$case.lyrdb -rd threads=1 \
	    > build/checks/metal_spacing_bad/$$case.log 2>&1 || exit 1; \
	  python3 scripts/metal_spacing.py build/checks/metal_spacing_bad/$$case.lyrdb --name $$case \
	    > build/checks/metal_spacing_bad/$$case.txt; \
	done
	python3 scripts/metal_spacing_cases.py expect build/checks/metal_spacing_bad/bad.txt \
	  build/checks/metal_spacing_bad/good.txt

# TRIAL BEFORE ROUTING
# The same checks on the placed levels, with parasitics estimated from placement and, for flat
# timing, ideal clocks. The clock report still propagates the clocks, so it fails until a tree is built.
TRIAL_STAGE ?= detail_place
TRIAL_DIR   := build/checks/$(TRIAL_STAGE)

TRIAL_VARIABLES = CHECK_STAGE=$(TRIAL_STAGE) CHECK_CLOCKS=ideal \
  CHECK_LANE_SPEF=$(TRIAL_DIR)/rgx_lane.spef CHECK_TOP_SPEF=$(TRIAL_DIR)/rgx_top.spef

checks-trial:
	$(MAKE) --no-print-directory -f scripts/checks.mk checks-placed-spef $(TRIAL_VARIABLES)
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(TRIAL_VARIABLES)

checks-placed-spef:
	mkdir -p $(CHECKS_DIR)
	DESIGN=rgx_lane BUILD_DIR=build/rgx_lane CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_LANE_SPEF) \
	  THREADS=$(THREADS) $(PNR_RUN) scripts/placed_spef.tcl > $(CHECKS_DIR)/rgx_lane_spef.log 2>&1 \
	  || (tail -5 $(CHECKS_DIR)/rgx_lane_spef.log; exit 1)
	DESIGN=rgx_top BUILD_DIR=build/rgx_top CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_TOP_SPEF) \
	  THREADS=$(THREADS) $(PNR_RUN) scripts/placed_spef.tcl > $(CHECKS_DIR)/rgx_top_spef.log 2>&1 \
	  || (tail -5 $(CHECKS_DIR)/rgx_top_spef.log; exit 1)

# INTEGRATION TABLES
# The figure tables of the integration notes, from the flat timing and clock report runs, named after
# the run whose layouts they read (make integration-tables RUN=r07). The tables are deleted first, so
# a run that stops leaves none behind, and they are written whatever the checks' verdict.
TABLES_DIR   := doc/tables
FLAT_TABLES  := $(addprefix $(CHECKS_DIR)/flat_timing/,lanes.tsv port_groups.tsv hold_groups.tsv)
CLOCK_TABLES := $(addprefix $(CHECKS_DIR)/clock/,lanes.tsv summary.tsv excerpt.tsv)
RST_TABLE     = python3 scripts/rst_table.py --run $(RUN)

.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" || (echo "name the run of the layouts, as in RUN=r07"; exit 1)
	rm -f $(FLAT_TABLES) $(CLOCK_TABLES)
	-$(MAKE) --no-print-directory -f scripts/checks.mk checks-flat-timing
	-$(MAKE) --no-print-directory -f scripts/checks.mk checks-clock
	$(RST_TABLE) $(CHECKS_DIR)/flat_timing/lanes.tsv --rows 8 --out $(TABLES_DIR)/flat_lanes.rst \
	  --title "Each lane's clock pin and port paths, flat, functional mode"
	$(RST_TABLE) $(CHECKS_DIR)/flat_timing/port_groups.tsv --rows 18 --out $(TABLES_DIR)/port_groups.rst \
	  --title "Worst path of each lane port group in all eight lanes, flat, functional mode"
	$(RST_TABLE) $(CHECKS_DIR)/flat_timing/hold_groups.tsv --rows 5 --out $(TABLES_DIR)/hold_groups.rst \
	  --title "Worst hold path of each group at FF, flat, functional mode"
	$(RST_TABLE) $(CHECKS_DIR)/clock/lanes.tsv --rows 8 --out $(TABLES_DIR)/clock_lanes.rst \
	  --title "clk at each lane, flat, late arrivals"
	$(RST_TABLE) $(CHECKS_DIR)/clock/summary.tsv --rows 10 --out $(TABLES_DIR)/clock_summary.rst \
	  --title "clk insertion and skew, flat, late arrivals"
	$(RST_TABLE) $(CHECKS_DIR)/clock/excerpt.tsv --rows 19 --out $(TABLES_DIR)/clock_excerpt.rst \
	  --title "clk at u_lane0's clock pin and macro clock pins, flat, late arrivals"
