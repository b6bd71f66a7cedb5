# RELEASE 1.1 ECO
# The 1.0 RTL and scripts stay as they are. The patches in eco/ are applied to
# a copy of rtl/ and tb/, the copy is synthesised, and the changed registers'
# cones are copied into the routed 1.0 top (flow/functional_eco.tcl).
ECO1_DIR     := build/rgx_top_eco1
ECO1_SOURCE  := $(ECO1_DIR)/source
ECO1_SYNTH   := $(ECO1_DIR)/synth
ECO1_PATCHES := $(sort $(wildcard eco/rgx_top_eco1_*.patch))
ECO1_SDC     := constraints/rgx_top.func.sdc
ECO1_TOP_SOURCES = $(addprefix $(ECO1_SOURCE)/,$(TOP_SOURCES))
ECO1_CELL_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_$(if $(filter INVBUF,$(group)),220122,211120).lib.gz))
ECO1_CELL_LEFS = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: eco1 eco1-source eco1-synth eco1-cones eco1-cones-bad eco1-bench eco1-bench-old eco1-bench-4state eco1-bench-cut-bad \
        signoff-top-eco1 checks-eco1 handoff-eco1
eco1: $(ECO1_DIR)/eco/eco.gds
eco1-source: $(ECO1_SOURCE)/patched
eco1-synth: $(ECO1_SYNTH)/synth.v
eco1-cones: $(ECO1_DIR)/eco/cones.tcl

# PATCHED SOURCES
$(ECO1_SOURCE)/patched: $(ECO1_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv tb/*/*.v)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
# The 1.0 synthesis script on the patched copy.
$(ECO1_SYNTH)/files.f: $(ECO1_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_TOP_SOURCES) > $@

$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/files.f $(TOP_SDC) tools/synth.tcl
	$(SYNTH_SCRIPT) -top rgx_top -blackbox rgx_lane -files $< -sdc $(ECO1_SDC) \
	  -out $(@D) -threads $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/counts.txt

# CHANGED CONES
$(ECO1_DIR)/eco/cones.tcl: $(TOP_SYNTH)/synth.v $(ECO1_SYNTH)/synth.v $(TOP_LAYOUT)/eco/eco.odb flow/eco_cones.py \
  scripts/scan_shift.py $(LANE_ROUTED_VIEWS)
	mkdir -p $(@D)
	$(ECO1_COMPARE) --old $(TOP_SYNTH)/synth.v --new $(ECO1_SYNTH)/synth.v --layout $(TOP_LAYOUT)/eco/eco.v \
	  --tcl $@ --report $(@D)/cones.rpt

# The comparison must find the one register that a changed copy of the 1.0 RTL moves: an ID of
# 0x52475803 changes bit 1 of the read data alone. The 1.0 netlist against itself changes nothing.
ECO1_BAD := build/eco1-cones-bad
ECO1_COMPARE = python3 flow/eco_cones.py $(addprefix --lef ,$(ECO1_CELL_LEFS) $(LANE_VIEWS)/rgx_lane.lef) \
  --block rgx_lane $(addprefix --liberty ,$(ECO1_CELL_LIBS))

eco1-cones-bad: $(TOP_SYNTH)/synth.v $(LANE_ROUTED_VIEWS)
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)/source
	cp -r rtl $(ECO1_BAD)/source/
	sed -i "s/32'h5247_5801/32'h5247_5803/" $(ECO1_BAD)/source/rtl/top/rgx_regs.sv
	printf '%s\n' $(addprefix $(ECO1_BAD)/source/,$(TOP_SOURCES)) > $(ECO1_BAD)/files.f
	$(SYNTH_SCRIPT) -top rgx_top -blackbox rgx_lane -files $(ECO1_BAD)/files.f -sdc $(ECO1_SDC) \
	  -out $(ECO1_BAD)/synth -threads $(THREADS) > $(ECO1_BAD)/synth.log 2>&1 || (tail -20 $(ECO1_BAD)/synth.log; exit 1)
	$(ECO1_COMPARE) --old $(TOP_SYNTH)/synth.v --new $(TOP_SYNTH)/synth.v \
	  --tcl $(ECO1_BAD)/same.tcl --report $(ECO1_BAD)/same.rpt > /dev/null
	grep -q "^changed          0$$" $(ECO1_BAD)/same.rpt
	$(ECO1_COMPARE) --old $(TOP_SYNTH)/synth.v --new $(ECO1_BAD)/synth/synth.v \
	  --tcl $(ECO1_BAD)/bad.tcl --report $(ECO1_BAD)/bad.rpt > /dev/null
	grep -q "^changed          1$$" $(ECO1_BAD)/bad.rpt
	grep -F 'response_rdata[1]' $(ECO1_BAD)/bad.rpt

# ECO STAGE
# Redone when its scripts, settings, cones or the routed 1.0 database change.
ECO1_INPUTS := $(ROUTE_COMMON) flow/rgx_top_settings.tcl flow/rgx_top_route_settings.tcl \
  flow/rgx_top_eco1_settings.tcl flow/functional_eco.tcl constraints/rgx_top.*.sdc

$(ECO1_DIR)/eco/inputs.sha: $(ECO1_DIR)/eco/cones.tcl $(TOP_LAYOUT)/eco/eco.odb $(LANE_ROUTED_VIEWS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS) $(ECO1_DIR)/eco/cones.tcl $(TOP_LAYOUT)/eco/eco.odb $(LANE_ROUTED_VIEWS) \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "rgx_top eco1: inputs changed"; fi

# Like detailed routing, the ECO stage takes the routing threads.
$(ECO1_DIR)/eco/eco.odb: private THREADS = $(ROUTE_THREADS)
$(ECO1_DIR)/eco/eco.odb: $(ECO1_DIR)/eco/inputs.sha
	DESIGN=rgx_top BUILD_DIR=$(TOP_LAYOUT) ECO_DIR=$(ECO1_DIR) ECO_CONES=$(ECO1_DIR)/eco/cones.tcl \
	  SDC_FILE=$(ROUTE_SDC_rgx_top) THREADS=$(THREADS) \
	  $(PNR_RUN) flow/functional_eco.tcl > $(ECO1_DIR)/eco/eco.log 2>&1 \
	  || (tail -20 $(ECO1_DIR)/eco/eco.log; exit 1)
	@grep "^functional eco:" $(ECO1_DIR)/eco/eco.log
	@grep -h "^eco" $(ECO1_DIR)/eco/timing.rpt | head -1

$(ECO1_DIR)/eco/eco.gds: $(ECO1_DIR)/eco/eco.odb $(LANE_LAYOUT)/eco/eco.gds flow/merge_gds.py
	$(PYTHON_RUN) flow/merge_gds.py --def $(ECO1_DIR)/eco/eco.def --top rgx_top \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(LANE_VIEWS)/rgx_lane.lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(LANE_LAYOUT)/eco/eco.gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(ECO1_DIR)/eco/merge_gds.log 2>&1 \
	  || (tail -5 $(ECO1_DIR)/eco/merge_gds.log; exit 1)

# TESTBENCH
# The patched bench on the patched RTL passes, and on the 1.0 RTL it must fail.
ECO1_BENCH    := $(ECO1_DIR)/bench
ECO1_RUNS     := $(TOP_RUNS) errlanes:12
ECO1_BENCH_FILES = $(BENCH_MODELS) $(addprefix $(ECO1_SOURCE)/,$(BENCH_TOP_RTL) $(TOP_BENCH))
ECO1_OLD_FILES   = $(BENCH_MODELS) $(BENCH_TOP_RTL) $(addprefix $(ECO1_SOURCE)/,$(TOP_BENCH))

$(ECO1_BENCH)/top.f: $(ECO1_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_BENCH_FILES) > $@

$(ECO1_BENCH)/old.f: $(ECO1_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO1_OLD_FILES) > $@

$(ECO1_BENCH)/top/rgx_top_tb: $(ECO1_BENCH)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO1_BENCH)/top)

$(ECO1_BENCH)/old/rgx_top_tb: $(ECO1_BENCH)/old.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO1_BENCH)/old)

eco1-bench: $(ECO1_BENCH)/top/rgx_top_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(ECO1_RUNS),$(ECO1_BENCH)/top/logs)

eco1-bench-4state: $(ECO1_BENCH)/top.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$<),$(ECO1_RUNS),$(ECO1_BENCH)/top/logs4)

eco1-bench-old: $(ECO1_BENCH)/old/rgx_top_tb $(BENCH_CASES)
	! $(MAKE) --no-print-directory eco1-bench-old-runs
	@echo "the 1.1 bench fails on the 1.0 RTL"

.PHONY: eco1-bench-old-runs
eco1-bench-old-runs: $(ECO1_BENCH)/old/rgx_top_tb
	$(call bench_judge,$<,errlanes:12 smoke:11,$(ECO1_BENCH)/old/logs)

# The cut-clear sweep of errlanes must fail on a bridge whose APB half keeps its request
# through the APB reset: a clear cut after its request reached the clk side then leaves
# the clk half waiting for the request to fall, and the ID read after the reset is never
# answered. The rest of the bench meets no request in flight at an APB reset.
ECO1_CUT_BAD := $(ECO1_BENCH)/cut-bad
ECO1_CUT_BRIDGE := $(ECO1_CUT_BAD)/source/rtl/top/rgx_apb_bridge.sv

$(ECO1_CUT_BAD)/top.f: $(ECO1_SOURCE)/patched
	rm -rf $(@D)
	mkdir -p $(@D)/source
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb $(@D)/source/
	sed -i '/if (!apb_rst_n) begin/,/end else begin/{/request *<= 1.b0;/d}' $(ECO1_CUT_BRIDGE)
	! cmp -s $(ECO1_CUT_BRIDGE) $(ECO1_SOURCE)/rtl/top/rgx_apb_bridge.sv
	printf '%s\n' $(subst $(ECO1_SOURCE)/,$(@D)/source/,$(ECO1_BENCH_FILES)) > $@

$(ECO1_CUT_BAD)/rgx_top_tb: $(ECO1_CUT_BAD)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO1_CUT_BAD))

eco1-bench-cut-bad: $(ECO1_CUT_BAD)/rgx_top_tb $(BENCH_CASES)
	$< +test=errlanes +seed=12 +period_ns=$(BENCH_PERIOD) > $(ECO1_CUT_BAD)/errlanes.log 2>&1; \
	  grep -q '^BENCH FAIL errlanes' $(ECO1_CUT_BAD)/errlanes.log
	grep -m 1 'BENCH FAIL.*the ID read right after the clear cut' $(ECO1_CUT_BAD)/errlanes.log
	@echo "the cut-clear sweep fails on a bridge that keeps its request through the APB reset"

# SIGN-OFF AND OWN CHECKS
signoff-top-eco1: $(ECO1_DIR)/eco/eco.gds $(ECO1_SOURCE)/patched signoff-lane
	$(SIGNOFF) run signoff/rgx_top_eco1.toml -j $(SIGNOFF_JOBS)

ECO1_CHECKS = CHECK_TOP_NETLIST=$(ECO1_DIR)/eco/eco.v CHECK_TOP_SPEF=$(ECO1_DIR)/eco/eco.spef \
  CHECKS_DIR=build/checks/eco1

checks-eco1: $(ECO1_DIR)/eco/eco.odb
	$(MAKE) --no-print-directory -f scripts/checks.mk checks $(ECO1_CHECKS)

# HAND-OFF
# The 1.1 top's views beside those of 1.0, from the ECO database.
ECO1_VIEW_ENV = DESIGN=rgx_top BUILD_DIR=$(ECO1_DIR) THREADS=$(THREADS)

$(ECO1_DIR)/views/routed.sha: $(ECO1_DIR)/eco/eco.odb flow/handoff.tcl flow/rgx_top_route_settings.tcl
	@mkdir -p $(@D)
	$(ECO1_VIEW_ENV) SDC_FILE=constraints/rgx_top.func.sdc VIEW=lef \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_lef.log 2>&1 || (tail -20 $(@D)/handoff_lef.log; exit 1)
	$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEW_ENV) SDC_FILE=constraints/rgx_top.func.sdc VIEW=$(corner) \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_$(corner).log 2>&1 || (tail -20 $(@D)/handoff_$(corner).log; exit 1);)
	sha256sum $(@D)/rgx_top.lef $(foreach corner,$(VIEW_CORNERS),$(@D)/rgx_top_$(corner).lib) > $@

$(ECO1_DIR)/views/rgx_top_%.sdc: $(ECO1_DIR)/eco/eco.odb flow/handoff.tcl constraints/rgx_top.common.sdc constraints/rgx_top.%.sdc
	@mkdir -p $(@D)
	$(ECO1_VIEW_ENV) SDC_FILE=constraints/rgx_top.$*.sdc VIEW=$* \
	  $(PNR_RUN) flow/handoff.tcl > $(@D)/handoff_$*.log 2>&1 || (tail -20 $(@D)/handoff_$*.log; exit 1)

handoff-eco1: $(ECO1_DIR)/eco/eco.gds $(ECO1_DIR)/views/routed.sha $(foreach mode,$(VIEW_MODES),$(ECO1_DIR)/views/rgx_top_$(mode).sdc)

handoff: handoff-eco1

# EARLY SIGN-OFF
# The 1.1 top's constraints on its synthesised netlist.
.PHONY: early-eco1
early-eco1: $(ECO1_SYNTH)/synth.v
	$(SIGNOFF) run signoff/rgx_top_eco1.toml --early $< --out build/signoff/rgx_top_eco1.early

# EQUIVALENCE
# The 1.1 netlist against the patched RTL.
.PHONY: equiv-top-eco1
equiv-top-eco1: $(ECO1_SYNTH)/synth.v
	$(EQUIV_SCRIPT) --top rgx_top --files $(ECO1_SYNTH)/files.f --netlist $< \
	  --hints $(ECO1_SYNTH)/stages --job $(ECO1_SYNTH)/equiv --clock clk --clock apb_clk --threads $(THREADS) \
	  $(EQUIV_TWO_CLOCKS) -- --blackbox rgx_lane
