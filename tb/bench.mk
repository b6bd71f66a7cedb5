# TESTBENCHES
# Needs the tool variables of tools/tools.mk. Runs start from the project root.

BENCH_BUILD   := build/bench
BENCH_PERIOD  := 1.1765
BENCH_PERIOD_GHZ := 1.0

# SOURCES
# Models first, then the RTL by level, then the bench.
BENCH_MODELS  := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_L.v \
                 tb/cells/TIEHIx1_ASAP7_75t_L.v tb/cells/TIELOx1_ASAP7_75t_L.v
BENCH_LANE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
BENCH_TOP_RTL  = $(BENCH_LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
BENCH_CASES    = $(wildcard tests/cases/*/*.hex)

TOP_BENCH     := tb/rgx_tb_pkg.sv tb/rgx_top_tb.sv
LANE_BENCH    := tb/rgx_tb_pkg.sv tb/rgx_lane_tb.sv
RESET_BENCH   := tb/rgx_reset_check_tb.sv

# RUNS
# test:seed, one plusargs entry each.
TOP_RUNS  := workload:1 random:2 offsets:3 malformed:4 flood:5 stalls:6 credit:7 reload:8 \
             resets:9 feedthrough:10 smoke:11 errlanes:12
LANE_RUNS := smoke:1 offsets:2 malformed:3 stalls:4 latency:5

# $(call bench_judge,COMMAND,RUNS,LOG_FOLDER,PERIOD_NS)
# A run passes when it exits 0, prints no BENCH FAIL, error or failed assertion, and its
# last line apart from the simulator's own closing lines is BENCH PASS.
define bench_judge
	@mkdir -p $(3); status=0; \
	for run in $(2); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(3)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +seed=$$seed +period_ns=$(4) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %6.1f s  %s\n' "$$test" "$$verdict" "$$seconds" \
	    "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' $$log)"; \
	  grep '^FIGURE' $$log | sed 's/^/             /'; \
	done; exit $$status
endef

# FILE LISTS
$(BENCH_BUILD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH) | $(BENCH_BUILD)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH) > $@

$(BENCH_BUILD)/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) | $(BENCH_BUILD)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) > $@

$(BENCH_BUILD)/reset.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESET_BENCH) | $(BENCH_BUILD)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESET_BENCH) > $@

$(BENCH_BUILD):
	mkdir -p $@

# TWO-STATE BUILDS
# The same build as sign-off's: the simulator's Verilator-compatible mode.
$(BENCH_BUILD)/top/rgx_top_tb: $(BENCH_BUILD)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(BENCH_BUILD)/top)

$(BENCH_BUILD)/lane/rgx_lane_tb: $(BENCH_BUILD)/lane.f
	$(call SIM_BUILD,rgx_lane_tb,$<,$(BENCH_BUILD)/lane)

# TARGETS
.PHONY: bench bench-top bench-lane bench-top-4state bench-lane-4state bench-reset bench-reset-bad \
        bench-ghz bench-top-ghz bench-lane-ghz

bench: bench-top bench-lane bench-reset

bench-top: $(BENCH_BUILD)/top/rgx_top_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(TOP_RUNS),$(BENCH_BUILD)/top/logs,$(BENCH_PERIOD))

bench-lane: $(BENCH_BUILD)/lane/rgx_lane_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(LANE_RUNS),$(BENCH_BUILD)/lane/logs,$(BENCH_PERIOD))

bench-top-4state: $(BENCH_BUILD)/top.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$<),$(TOP_RUNS),$(BENCH_BUILD)/top/logs4,$(BENCH_PERIOD))

bench-lane-4state: $(BENCH_BUILD)/lane.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$<),$(LANE_RUNS),$(BENCH_BUILD)/lane/logs4,$(BENCH_PERIOD))

# 1 GHZ GRADE
# The same executables at the 1 GHz clock of release 2.0, logged apart from the 850 MHz runs.
bench-ghz: bench-top-ghz bench-lane-ghz

bench-top-ghz: $(BENCH_BUILD)/top/rgx_top_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(TOP_RUNS),$(BENCH_BUILD)/top/logs-ghz,$(BENCH_PERIOD_GHZ))

bench-lane-ghz: $(BENCH_BUILD)/lane/rgx_lane_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(LANE_RUNS),$(BENCH_BUILD)/lane/logs-ghz,$(BENCH_PERIOD_GHZ))

# FOUR-STATE RESET CHECK
# No control output may be unknown once both resets have been held for their minimum
# lengths. bench-reset-bad runs it with no reset at all and passes only if the check fails.
bench-reset: $(BENCH_BUILD)/reset.f
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_reset_check_tb,$<),reset:1,$(BENCH_BUILD)/reset,$(BENCH_PERIOD))

bench-reset-bad: $(BENCH_BUILD)/reset.f
	@mkdir -p $(BENCH_BUILD)/reset
	-@$(call SIM_FOUR_STATE,rgx_reset_check_tb,$<) +reset_cycles=0 +apb_reset_cycles=0 \
	  > $(BENCH_BUILD)/reset/bad.log 2>&1
	@grep -m 1 'BENCH FAIL' $(BENCH_BUILD)/reset/bad.log || { echo "the reset check passed with no reset"; exit 1; }

# RELEASE 1.2 BENCH ON THIS RTL
# The 1.2 bench is kept as a patch to this one. On this RTL it must fail where 1.3 changed the
# register file and nowhere else: ID, and the exact compares of STATUS (bit 9 set) and
# ERR_LANES (bit 8 set, lane bits as expected). The bench ends a run shortly after its first
# failure, so the copy also stops counting failures: it prints each one and goes on to the
# run's other checks. A run passes here when it reaches its end, printed at least one of these
# failures, and printed no other.
BENCH_ID_OLD       := $(BENCH_BUILD)/id-old
ID_OLD_PATCH       := tb/rgx_top_tb_1.2.patch
ID_OLD_ID          := ^BENCH FAIL cycle [0-9]+ \([^)]*\): (ID reads 52475804, expected 52475803|ID read with rst_n in its cycle [0-9]+ returned 52475804|the ID read right after the clear cut after [0-9]+ apb_clk cycles ended with outcome 0 and 52475804)$$
ID_OLD_STATUS      := ^BENCH FAIL cycle [0-9]+ \([^)]*\): STATUS (reads|still reads) 00000(3ff|2[0-9a-e][0-9a-f]|2f[0-9a-e])(: bit 8 must be the AND of bits 7 to 0, bits 31 to 9 zero| after [0-9]+ reads)$$
ID_OLD_ERR_LANES   := ^BENCH FAIL cycle [0-9]+ \([^)]*\): ERR_LANES[^:]* reads 000001([0-9a-f]{2}), expected 000000\1$$

# A hunk that no longer applies exactly stops the build. Patch refuses to write through a
# symbolic link, and build/ is one, so it runs inside the folder.
$(BENCH_ID_OLD)/rgx_top_tb_1.2.sv: tb/rgx_top_tb.sv $(ID_OLD_PATCH) | $(BENCH_BUILD)
	mkdir -p $(@D)
	cd $(@D) && patch --quiet --fuzz=0 -o $(@F).new $(abspath tb/rgx_top_tb.sv $(ID_OLD_PATCH))
	mv $@.new $@

# Exactly one line changes: the failure count.
$(BENCH_ID_OLD)/rgx_top_tb.sv: $(BENCH_ID_OLD)/rgx_top_tb_1.2.sv
	sed -e '/^ *fail_count++;$$/d' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^<')" -eq 1
	mv $@.new $@

$(BENCH_ID_OLD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) tb/rgx_tb_pkg.sv $(BENCH_ID_OLD)/rgx_top_tb.sv
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) tb/rgx_tb_pkg.sv $(BENCH_ID_OLD)/rgx_top_tb.sv > $@

$(BENCH_ID_OLD)/rgx_top_tb: $(BENCH_ID_OLD)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(BENCH_ID_OLD))

.PHONY: bench-id-old
bench-id-old: $(BENCH_ID_OLD)/rgx_top_tb $(BENCH_CASES)
	@mkdir -p $(BENCH_ID_OLD)/logs; status=0; \
	printf '%-12s %-5s %6s %6s %9s\n' run verdict ID STATUS ERR_LANES; \
	for run in $(TOP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_ID_OLD)/logs/$$test.log; \
	  $< +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  id=$$(grep -c -E '$(ID_OLD_ID)' $$log); \
	  status_reads=$$(grep -c -E '$(ID_OLD_STATUS)' $$log); \
	  err_lanes=$$(grep -c -E '$(ID_OLD_ERR_LANES)' $$log); \
	  other=$$(grep -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(ID_OLD_ID)' | grep -v -E '$(ID_OLD_STATUS)' | grep -v -E '$(ID_OLD_ERR_LANES)' \
	    | head -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$((id + status_reads + err_lanes)) -gt 0 ] \
	     && [ -z "$$other" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %6d %6d %9d  %s\n' "$$test" "$$verdict" $$id $$status_reads $$err_lanes "$$other"; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-id-old: the 1.2 bench fails on this RTL at ID, STATUS bit 9 and ERR_LANES bit 8 alone"; \
	else echo "bench-id-old: FAIL"; fi; exit $$status

# CUT CLEAR ON A BAD BRIDGE
# The cut-clear sweep of errlanes must fail on a bridge whose APB half keeps its request
# through the APB reset: a clear cut after its request reached the clk side then leaves
# the clk half waiting for the request to fall, and the ID read after the reset is never
# answered. The rest of the bench meets no request in flight at an APB reset.
BENCH_CUT_BAD    := $(BENCH_BUILD)/cut-bad
BENCH_CUT_BRIDGE := $(BENCH_CUT_BAD)/rgx_apb_bridge.sv

$(BENCH_CUT_BAD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed '/if (!apb_rst_n) begin/,/end else begin/{/request *<= 1.b0;/d}' rtl/top/rgx_apb_bridge.sv > $(BENCH_CUT_BRIDGE)
	! cmp -s $(BENCH_CUT_BRIDGE) rtl/top/rgx_apb_bridge.sv
	printf '%s\n' $(BENCH_MODELS) $(patsubst rtl/top/rgx_apb_bridge.sv,$(BENCH_CUT_BRIDGE),$(BENCH_TOP_RTL)) \
	  $(TOP_BENCH) > $@

$(BENCH_CUT_BAD)/rgx_top_tb: $(BENCH_CUT_BAD)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(BENCH_CUT_BAD))

.PHONY: bench-cut-bad
bench-cut-bad: $(BENCH_CUT_BAD)/rgx_top_tb $(BENCH_CASES)
	$< +test=errlanes +seed=12 +period_ns=$(BENCH_PERIOD) > $(BENCH_CUT_BAD)/errlanes.log 2>&1; \
	  grep -q '^BENCH FAIL errlanes' $(BENCH_CUT_BAD)/errlanes.log
	grep -m 1 'BENCH FAIL.*the ID read right after the clear cut' $(BENCH_CUT_BAD)/errlanes.log
	@echo "the cut-clear sweep fails on a bridge that keeps its request through the APB reset"

# BROKEN RTL
# Each copy of rtl/ breaks one of the 1.3 bits by sed and must fail the run that checks it, at
# the check named. In the first, the APB reset, synchronised to clk, also clears ERR_LANES
# bit 8, so errlanes finds the bit gone after its APB reset alone. In the second, a class-map
# or accept-flag write leaves STATUS bit 9 set, so reload finds it set during its table load.
BENCH_BAD_RTL := $(BENCH_BUILD)/bad-rtl

$(BENCH_BAD_RTL)/apb-reset/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i -e 's/^  input  logic        rst_n,$$/&\n  input  logic        bridge_rst_n,/' \
	  -e '/REFUSED TABLE WRITES/,/^  end$$/s/if (!rst_n) begin/if (!rst_n || !bridge_rst_n) begin/' \
	  $(@D)/rtl/top/rgx_regs.sv
	sed -i '/rgx_regs u_regs (/,/);/s/^    \.rst_n  *(rst_column_n\[0\]),$$/&\n    .bridge_rst_n    (bridge_rst_n),/' \
	  $(@D)/rtl/top/rgx_top.sv
	test "$$(diff rtl/top/rgx_regs.sv $(@D)/rtl/top/rgx_regs.sv | grep -c '^>')" -eq 2
	test "$$(diff rtl/top/rgx_top.sv $(@D)/rtl/top/rgx_top.sv | grep -c '^>')" -eq 1
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(TOP_BENCH) > $@

$(BENCH_BAD_RTL)/class-map/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i 's/assign row_open = previous_valid & (previous_address < CLASS_BASE) &/assign row_open = previous_valid \&/' \
	  $(@D)/rtl/top/rgx_regs.sv
	! cmp -s rtl/top/rgx_regs.sv $(@D)/rtl/top/rgx_regs.sv
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(TOP_BENCH) > $@

$(BENCH_BAD_RTL)/%/rgx_top_tb: $(BENCH_BAD_RTL)/%/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(@D))

.PHONY: bench-bad-rtl
bench-bad-rtl: $(BENCH_BAD_RTL)/apb-reset/rgx_top_tb $(BENCH_BAD_RTL)/class-map/rgx_top_tb $(BENCH_CASES)
	-$(BENCH_BAD_RTL)/apb-reset/rgx_top_tb +test=errlanes +seed=12 +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BAD_RTL)/apb-reset/errlanes.log 2>&1
	grep -q '^BENCH FAIL errlanes' $(BENCH_BAD_RTL)/apb-reset/errlanes.log
	grep -m 1 'BENCH FAIL.*ERR_LANES after apb_rst_n alone in mid-traffic reads 000000\(..\), expected 000001\1$$' \
	  $(BENCH_BAD_RTL)/apb-reset/errlanes.log
	-$(BENCH_BAD_RTL)/class-map/rgx_top_tb +test=reload +seed=8 +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BAD_RTL)/class-map/reload.log 2>&1
	grep -q '^BENCH FAIL reload' $(BENCH_BAD_RTL)/class-map/reload.log
	grep -m 1 'BENCH FAIL.*STATUS reads 000003ff after the table word at 08[0-4][0-9a-f], expected row_open 0$$' \
	  $(BENCH_BAD_RTL)/class-map/reload.log
	@echo "bench-bad-rtl: the bench fails on an ERR_LANES bit 8 cleared by the APB reset and on a STATUS bit 9 kept by a class-map write"

# MACRO CLOCKS HELD OPEN
# The macro clock gates stop a port in a cycle without an access, so a port keeps its last
# word where the macro model gives X. These four-state runs hold every macro gate open
# (RGX_MACRO_CLOCKS_FREE), so that a consumer taking read data in a cycle after no access
# meets the model's X again, at both clocks.
BENCH_FREE := $(BENCH_BUILD)/clocks-free

$(BENCH_FREE)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH) > $@

$(BENCH_FREE)/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) > $@

.PHONY: bench-clocks-free
bench-clocks-free: $(BENCH_FREE)/top.f $(BENCH_FREE)/lane.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$(BENCH_FREE)/lane.f),$(LANE_RUNS),$(BENCH_FREE)/lane,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$(BENCH_FREE)/top.f),$(TOP_RUNS),$(BENCH_FREE)/top,$(BENCH_PERIOD_GHZ))

# RELEASE 4.0 TABLE
# The derivative lane keeps the whole transition table in one 256x256 macro, chosen at
# elaboration by RGX_TABLE256. Its lists take that macro's model in place of the 256x128 one
# and run the unchanged benches.
BENCH_T256        := $(BENCH_BUILD)/table256
BENCH_T256_FREE   := $(BENCH_BUILD)/table256-clocks-free
BENCH_T256_MODELS := $(patsubst tb/macros/fakeram_256x128.v,tb/macros/fakeram7_256x256.v,$(BENCH_MODELS))

$(BENCH_T256)/top.f: $(BENCH_T256_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH) > $@

$(BENCH_T256)/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) > $@

$(BENCH_T256_FREE)/top.f: $(BENCH_T256_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_T256_MODELS) \
	  $(BENCH_TOP_RTL) $(TOP_BENCH) > $@

$(BENCH_T256_FREE)/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_T256_MODELS) \
	  $(BENCH_LANE_RTL) $(LANE_BENCH) > $@

$(BENCH_T256)/top/rgx_top_tb: $(BENCH_T256)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(@D))

$(BENCH_T256)/lane/rgx_lane_tb: $(BENCH_T256)/lane.f
	$(call SIM_BUILD,rgx_lane_tb,$<,$(@D))

$(BENCH_T256_FREE)/top/rgx_top_tb: $(BENCH_T256_FREE)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(@D))

$(BENCH_T256_FREE)/lane/rgx_lane_tb: $(BENCH_T256_FREE)/lane.f
	$(call SIM_BUILD,rgx_lane_tb,$<,$(@D))

.PHONY: bench-table256 bench-table256-4state bench-table256-clocks-free

bench-table256: $(BENCH_T256)/top/rgx_top_tb $(BENCH_T256)/lane/rgx_lane_tb $(BENCH_CASES)
	$(call bench_judge,$(BENCH_T256)/top/rgx_top_tb,$(TOP_RUNS),$(BENCH_T256)/top/logs,$(BENCH_PERIOD))
	$(call bench_judge,$(BENCH_T256)/lane/rgx_lane_tb,$(LANE_RUNS),$(BENCH_T256)/lane/logs,$(BENCH_PERIOD))

bench-table256-4state: $(BENCH_T256)/top.f $(BENCH_T256)/lane.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$(BENCH_T256)/top.f),$(TOP_RUNS),$(BENCH_T256)/top/logs4,$(BENCH_PERIOD))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$(BENCH_T256)/lane.f),$(LANE_RUNS),$(BENCH_T256)/lane/logs4,$(BENCH_PERIOD))

# As bench-clocks-free, at 1 GHz and in both builds: a consumer of read data in a cycle after a
# store's write or after no access meets the model's X.
bench-table256-clocks-free: $(BENCH_T256_FREE)/top/rgx_top_tb $(BENCH_T256_FREE)/lane/rgx_lane_tb $(BENCH_CASES)
	$(call bench_judge,$(BENCH_T256_FREE)/lane/rgx_lane_tb,$(LANE_RUNS),$(BENCH_T256_FREE)/lane/logs,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(BENCH_T256_FREE)/top/rgx_top_tb,$(TOP_RUNS),$(BENCH_T256_FREE)/top/logs,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$(BENCH_T256_FREE)/lane.f),$(LANE_RUNS),$(BENCH_T256_FREE)/lane/logs4,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$(BENCH_T256_FREE)/top.f),$(TOP_RUNS),$(BENCH_T256_FREE)/top/logs4,$(BENCH_PERIOD_GHZ))
