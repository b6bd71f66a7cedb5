# ENGINE MUTANT TESTS
# Needs the tool variables of tools/tools.mk, the sources and bench_judge of tb/bench.mk, and
# RESYNC_BENCH of tests/directed/directed.mk.

MUTANTS_BUILD := build/directed/mutants

# $(call mutant_copy,FILE,SED) copies rtl/ to the target's folder and changes exactly one
# line of FILE there.
define mutant_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i '$(2)' $(@D)/$(1)
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^<')" -eq 1
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^>')" -eq 1
	test "$$(diff $(1) $(@D)/$(1) | grep -c '^<')" -eq 1
endef

# $(call mutant_judge,EXECUTABLE,TEST,LOG_FOLDER,EXPECTED)
# At each period the run must end in BENCH FAIL, print at least one failure of the expected
# form and no other failure.
define mutant_judge
	@mkdir -p $(3); status=0; \
	for period in $(BENCH_PERIOD) $(BENCH_PERIOD_GHZ); do \
	  log=$(3)/$(2)-$$period.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$(2) +seed=1 +period_ns=$$period > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  expected=$$(grep -c -E '$(4)' $$log); \
	  other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(4)' | head -n 1); \
	  if [ $$expected -gt 0 ] && [ -z "$$other" ] && [ "$${last#BENCH FAIL $(2): }" != "$$last" ]; then \
	    verdict=killed; else verdict=ALIVE; status=1; fi; \
	  printf '%-12s %-8s %-6s %5.1f s %3d  %s\n' $(2) $$period $$verdict $$seconds $$expected \
	    "$$(grep -m 1 -E '$(4)' $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): //')$$other"; \
	done; exit $$status
endef

# COPY FLAG INVERTED AT ITS REGISTER
# The class stage takes the inverse of the copy flag. Its only reader is the resync compare,
# so this is the same fault as the one of bench-resync-mutant, made at the register instead
# of at the compare, and the resync run must fail it the same way: only by the cycle cost.
COPY_FLAG_MUTANT := $(MUTANTS_BUILD)/copy-flag
COPY_FLAG_FILE   := rtl/lane/rgx_dfa_engine.sv
COPY_FLAG_SED    := s/^\( *c_copy *<= \)b_copy;$$/\1~b_copy;/

$(COPY_FLAG_MUTANT)/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(RESYNC_BENCH)
	$(call mutant_copy,$(COPY_FLAG_FILE),$(COPY_FLAG_SED))
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(RESYNC_BENCH) > $@

$(COPY_FLAG_MUTANT)/rgx_resync_tb: $(COPY_FLAG_MUTANT)/lane.f
	$(call SIM_BUILD,rgx_resync_tb,$<,$(@D))

.PHONY: bench-copy-flag-mutant
bench-copy-flag-mutant: $(COPY_FLAG_MUTANT)/rgx_resync_tb
	$(call mutant_judge,$<,resync,$(COPY_FLAG_MUTANT)/logs,$(RESYNC_MUTANT_FAIL))
