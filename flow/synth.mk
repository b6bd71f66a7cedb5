ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

# SOURCES
# Packages are read first. The top reads the lane's port list alone, because the lane is a black box there.
# Each synthesis reads a copy of its sources, which the equivalence checks of its netlist and of the
# layout's netlists then read too.
COMMON_SOURCES := $(sort $(wildcard rtl/common/*.sv))
LANE_SOURCES   := $(filter %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
                  $(COMMON_SOURCES) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
TOP_SOURCES    := $(filter %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
                  $(COMMON_SOURCES) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
                  rtl/lane/rgx_lane.sv

LANE_SYNTH := build/rgx_lane/synth
TOP_SYNTH  := build/rgx_top/synth

LANE_SDC := constraints/rgx_lane.func.sdc constraints/rgx_lane.ghz.func.sdc constraints/rgx_lane.shift.sdc constraints/rgx_lane.common.sdc
TOP_SDC  := constraints/rgx_top.func.sdc constraints/rgx_top.ghz.func.sdc constraints/rgx_top.shift.sdc constraints/rgx_top.common.sdc

.PHONY: synth synth-lane synth-top equiv-lane equiv-top equiv-lane-placed equiv-top-placed early-lane early-top

synth: synth-lane synth-top
synth-lane: $(LANE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# LANE
$(LANE_SYNTH)/files.f: $(LANE_SOURCES)
	rm -rf $(@D)/source
	mkdir -p $(@D)/source
	cp --parents $(LANE_SOURCES) $(@D)/source/
	printf '%s\n' $(addprefix $(@D)/source/,$(LANE_SOURCES)) > $@

$(LANE_SYNTH)/synth.v: $(LANE_SYNTH)/files.f $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl
	$(SYNTH_SCRIPT) -top rgx_lane -resets rst_n -files $< -sdc constraints/rgx_lane.ghz.func.sdc -out $(@D) \
	  -threads $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.txt

# TOP
$(TOP_SYNTH)/files.f: $(TOP_SOURCES)
	rm -rf $(@D)/source
	mkdir -p $(@D)/source
	cp --parents $(TOP_SOURCES) $(@D)/source/
	printf '%s\n' $(addprefix $(@D)/source/,$(TOP_SOURCES)) > $@

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/files.f $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl
	$(SYNTH_SCRIPT) -top rgx_top -blackbox rgx_lane -files $< -sdc constraints/rgx_top.ghz.func.sdc \
	  -out $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.txt

# EQUIVALENCE
# Each proves the synthesised netlist against the RTL. Only a proof passes.
equiv-lane: $(LANE_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_lane --files $(LANE_SYNTH)/files.f --netlist $< \
	  --hints $(LANE_SYNTH)/stages --job $(LANE_SYNTH)/equiv --clock clk --threads $(THREADS)

# The top has two clocks, so the crossings are left to the crossing check.
equiv-top: $(TOP_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_top --files $(TOP_SYNTH)/files.f --netlist $< \
	  --hints $(TOP_SYNTH)/stages --job $(TOP_SYNTH)/equiv --clock clk --clock apb_clk --threads $(THREADS) \
	  $(EQUIV_TWO_CLOCKS) -- --blackbox rgx_lane

# The placed netlists have stitched scan chains, which the RTL lacks. They are compared with scan_en
# held at 0, and the scan outputs come off both designs.
LANE_PLACED_NETLIST ?= build/rgx_lane/detail_place/detail_place.v
TOP_PLACED_NETLIST  ?= build/rgx_top/detail_place/detail_place.v
LANE_EQUIV_JOB      ?= build/rgx_lane/equiv_placed/job
TOP_EQUIV_JOB       ?= build/rgx_top/equiv_placed/job

equiv-lane-placed: $(LANE_PLACED_NETLIST)
	$(EQUIV_SCRIPT) --top rgx_lane --files $(LANE_SYNTH)/files.f --netlist $< \
	  --hints $(LANE_SYNTH)/stages --job $(LANE_EQUIV_JOB) --clock clk --threads $(THREADS) \
	  $(EQUIV_SCAN_HELD) --drop-output scan_out

equiv-top-placed: $(TOP_PLACED_NETLIST)
	$(EQUIV_SCRIPT) --top rgx_top --files $(TOP_SYNTH)/files.f --netlist $< \
	  --hints $(TOP_SYNTH)/stages --job $(TOP_EQUIV_JOB) --clock clk --clock apb_clk \
	  --threads $(THREADS) $(EQUIV_TWO_CLOCKS) $(EQUIV_SCAN_HELD) --drop-output scan_out -- --blackbox rgx_lane

# Release 3.0's placed netlists against the same RTL.
.PHONY: equiv-compact-lane-placed equiv-compact-top-placed
equiv-compact-lane-placed:
	$(MAKE) --no-print-directory equiv-lane-placed LANE_PLACED_NETLIST=build/rgx_lane_compact/detail_place/detail_place.v \
	  LANE_EQUIV_JOB=build/rgx_lane_compact/equiv_placed/job

equiv-compact-top-placed:
	$(MAKE) --no-print-directory equiv-top-placed TOP_PLACED_NETLIST=build/rgx_top_compact/detail_place/detail_place.v \
	  TOP_EQUIV_JOB=build/rgx_top_compact/equiv_placed/job

# RELEASE 4.0 LANE
# The same sources with the whole transition table in one 256x256 macro (Specification, Release 4.0).
# The top netlist is the same for every memory set, since the lane is a black box there.
TABLE256_DEFINES := RGX_TABLE256
TABLE256_MACROS  := fakeregfile_128x64 fakeram7_256x256
LANE256_SYNTH    := build/rgx_lane_table256/synth

.PHONY: synth-lane-table256 equiv-lane-table256 equiv-table256-lane-placed equiv-table256-top-placed
synth-lane-table256: $(LANE256_SYNTH)/synth.v

$(LANE256_SYNTH)/files.f: $(LANE_SOURCES)
	rm -rf $(@D)/source
	mkdir -p $(@D)/source
	cp --parents $(LANE_SOURCES) $(@D)/source/
	printf '%s\n' $(addprefix $(@D)/source/,$(LANE_SOURCES)) > $@

$(LANE256_SYNTH)/synth.v: $(LANE256_SYNTH)/files.f $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl
	$(SYNTH_SCRIPT) -top rgx_lane -resets rst_n -files $< -sdc constraints/rgx_lane.ghz.func.sdc -out $(@D) \
	  -defines "$(TABLE256_DEFINES)" -macros "$(TABLE256_MACROS)" \
	  -threads $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.txt

equiv-lane-table256: $(LANE256_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_lane --files $(LANE256_SYNTH)/files.f --netlist $< \
	  --hints $(LANE256_SYNTH)/stages --job $(LANE256_SYNTH)/equiv --clock clk --threads $(THREADS) \
	  $(addprefix --define ,$(TABLE256_DEFINES)) $(addprefix --macro ,$(TABLE256_MACROS))

equiv-table256-lane-placed: build/rgx_lane_table256/detail_place/detail_place.v $(LANE256_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_lane --files $(LANE256_SYNTH)/files.f --netlist $< \
	  --hints $(LANE256_SYNTH)/stages --job build/rgx_lane_table256/equiv_placed/job --clock clk --threads $(THREADS) \
	  $(addprefix --define ,$(TABLE256_DEFINES)) $(addprefix --macro ,$(TABLE256_MACROS)) \
	  $(EQUIV_SCAN_HELD) --drop-output scan_out

equiv-table256-top-placed:
	$(MAKE) --no-print-directory equiv-top-placed TOP_PLACED_NETLIST=build/rgx_top_table256/detail_place/detail_place.v \
	  TOP_EQUIV_JOB=build/rgx_top_table256/equiv_placed/job

# CONSTRAINT CHECKS
# Both modes of each level's constraints against the synthesised netlist, with ideal clocks.
early-lane: $(LANE_SYNTH)/synth.v
	signoff run signoff/rgx_lane.toml --early $<

early-top: $(TOP_SYNTH)/synth.v
	signoff run signoff/rgx_top.toml --early $<
