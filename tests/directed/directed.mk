# DIRECTED LANE TESTS
# Needs the tool variables of tools/tools.mk and the sources and bench_judge of tb/bench.mk.

DIRECTED_BUILD := build/directed
RESYNC_BENCH   := tb/rgx_tb_pkg.sv tests/directed/rgx_resync_tb.sv
RESYNC_RUNS    := resync:1

# RESYNC ON THE RTL
$(DIRECTED_BUILD)/resync/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(RESYNC_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(RESYNC_BENCH) > $@

$(DIRECTED_BUILD)/resync/rgx_resync_tb: $(DIRECTED_BUILD)/resync/lane.f
	$(call SIM_BUILD,rgx_resync_tb,$<,$(@D))

.PHONY: bench-resync bench-resync-mutant

bench-resync: $(DIRECTED_BUILD)/resync/rgx_resync_tb
	$(call bench_judge,$<,$(RESYNC_RUNS),$(DIRECTED_BUILD)/resync/logs,$(BENCH_PERIOD))
	$(call bench_judge,$<,$(RESYNC_RUNS),$(DIRECTED_BUILD)/resync/logs-ghz,$(BENCH_PERIOD_GHZ))

# RESYNC ON A MUTANT
# The copy flag is inverted in the resync compare, so a copy never resynchronises and
# steps every byte. Its records stay right, and a run passes here when the cycle cost is
# its only failure.
RESYNC_MUTANT      := $(DIRECTED_BUILD)/mutant
RESYNC_MUTANT_FAIL := ^BENCH FAIL cycle [0-9]+ \([^)]*\): page c00[0-9]: [0-9]+ cycles from descriptor to page-end record, allowed [0-9]+ for a copy

$(RESYNC_MUTANT)/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(RESYNC_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i 's/^\( *sync_hit <= c_step & \)c_copy & /\1~c_copy \& /' $(@D)/rtl/lane/rgx_dfa_engine.sv
	test "$$(diff rtl/lane/rgx_dfa_engine.sv $(@D)/rtl/lane/rgx_dfa_engine.sv | grep -c '^<')" -eq 1
	test "$$(diff rtl/lane/rgx_dfa_engine.sv $(@D)/rtl/lane/rgx_dfa_engine.sv | grep -c '^>')" -eq 1
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(RESYNC_BENCH) > $@

$(RESYNC_MUTANT)/rgx_resync_tb: $(RESYNC_MUTANT)/lane.f
	$(call SIM_BUILD,rgx_resync_tb,$<,$(@D))

bench-resync-mutant: $(RESYNC_MUTANT)/rgx_resync_tb
	@status=0; \
	for period in $(BENCH_PERIOD) $(BENCH_PERIOD_GHZ); do \
	  log=$(RESYNC_MUTANT)/resync-$$period.log; \
	  $< +test=resync +seed=1 +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  expected=$$(grep -c -E '$(RESYNC_MUTANT_FAIL)' $$log); \
	  other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(RESYNC_MUTANT_FAIL)' | head -n 1); \
	  if [ $$expected -gt 0 ] && [ -z "$$other" ] && [ "$${last#BENCH FAIL resync: }" != "$$last" ]; then \
	    verdict=killed; else verdict=ALIVE; status=1; fi; \
	  printf '%-8s %-6s %2d  %s\n' "$$period" "$$verdict" $$expected \
	    "$$(grep -m 1 -E '$(RESYNC_MUTANT_FAIL)' $$log)$$other"; \
	done; exit $$status
