# TESTBENCHES
# Needs the tool variables of tools/tools.mk. Runs start from the project root.

BENCH_BUILD   := build/bench
BENCH_PERIOD  := 1.1765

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

# $(call bench_judge,COMMAND,RUNS,LOG_FOLDER)
# A run passes when it exits 0, prints no BENCH FAIL, error or failed assertion, and its
# last line apart from the simulator's own closing lines is BENCH PASS.
define bench_judge
	@mkdir -p $(3); status=0; \
	for run in $(2); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(3)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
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
.PHONY: bench bench-top bench-lane bench-top-4state bench-lane-4state bench-reset bench-reset-bad

bench: bench-top bench-lane bench-reset

bench-top: $(BENCH_BUILD)/top/rgx_top_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(TOP_RUNS),$(BENCH_BUILD)/top/logs)

bench-lane: $(BENCH_BUILD)/lane/rgx_lane_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(LANE_RUNS),$(BENCH_BUILD)/lane/logs)

bench-top-4state: $(BENCH_BUILD)/top.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$<),$(TOP_RUNS),$(BENCH_BUILD)/top/logs4)

bench-lane-4state: $(BENCH_BUILD)/lane.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$<),$(LANE_RUNS),$(BENCH_BUILD)/lane/logs4)

# FOUR-STATE RESET CHECK
# No control output may be unknown once both resets have been held for their minimum
# lengths. bench-reset-bad runs it with no reset at all and passes only if the check fails.
bench-reset: $(BENCH_BUILD)/reset.f
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_reset_check_tb,$<),reset:1,$(BENCH_BUILD)/reset)

bench-reset-bad: $(BENCH_BUILD)/reset.f
	@mkdir -p $(BENCH_BUILD)/reset
	-@$(call SIM_FOUR_STATE,rgx_reset_check_tb,$<) +reset_cycles=0 +apb_reset_cycles=0 \
	  > $(BENCH_BUILD)/reset/bad.log 2>&1
	@grep -m 1 'BENCH FAIL' $(BENCH_BUILD)/reset/bad.log || { echo "the reset check passed with no reset"; exit 1; }

# RELEASE 1.1 BENCH ON THIS RTL
# The 1.1 bench is this bench expecting ID 0x52475802, and on this RTL it must fail at its ID
# reads and nowhere else. Every run reads ID at start-up, but the bench ends a run shortly after
# its first failure, so the copy also stops counting failures: it prints each one and goes on
# to the run's other checks. A run passes here when it reaches its end, printed at least one ID
# failure, and printed no other failure.
BENCH_ID_OLD     := $(BENCH_BUILD)/id-old
ID_OLD_FAILURE   := ^BENCH FAIL cycle [0-9]+ \([^)]*\): (ID reads 52475803, expected 52475802|ID read with rst_n in its cycle [0-9]+ returned 52475803|the ID read right after the clear cut after [0-9]+ apb_clk cycles ended with outcome 0 and 52475803)$$

# Exactly two lines change: the ID and the failure count.
$(BENCH_ID_OLD)/rgx_top_tb.sv: tb/rgx_top_tb.sv | $(BENCH_BUILD)
	mkdir -p $(@D)
	sed -e "s/^\( *localparam bit \[31:0\] DESIGN_ID *= \)32'h5247_5803;/\132'h5247_5802;/" \
	  -e '/^ *fail_count++;$$/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 2

$(BENCH_ID_OLD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) tb/rgx_tb_pkg.sv $(BENCH_ID_OLD)/rgx_top_tb.sv
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) tb/rgx_tb_pkg.sv $(BENCH_ID_OLD)/rgx_top_tb.sv > $@

$(BENCH_ID_OLD)/rgx_top_tb: $(BENCH_ID_OLD)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(BENCH_ID_OLD))

.PHONY: bench-id-old
bench-id-old: $(BENCH_ID_OLD)/rgx_top_tb $(BENCH_CASES)
	@mkdir -p $(BENCH_ID_OLD)/logs; status=0; \
	for run in $(TOP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_ID_OLD)/logs/$$test.log; \
	  $< +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  id_reads=$$(grep -c -E '$(ID_OLD_FAILURE)' $$log); \
	  other=$$(grep -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(ID_OLD_FAILURE)' | head -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$id_reads -gt 0 ] && [ -z "$$other" ]; then \
	    verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %3d ID failures  %s\n' "$$test" "$$verdict" "$$id_reads" "$$other"; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-id-old: the 1.1 bench fails on this RTL at ID alone"; \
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
