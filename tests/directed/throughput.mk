# DIRECTED THROUGHPUT TESTS
# Needs the tool variables of tools/tools.mk and the sources and bench_judge of tb/bench.mk.

THROUGHPUT_BUILD     := build/directed/throughput
COPY_WINDOWS_BENCH   := tb/rgx_tb_pkg.sv tests/directed/rgx_copy_windows_tb.sv
INCOMPRESSIBLE_BENCH := tb/rgx_tb_pkg.sv tests/directed/rgx_incompressible_tb.sv
PAGE_START_BENCH     := tb/rgx_tb_pkg.sv tests/directed/rgx_page_start_tb.sv
COPY_WINDOWS_RUNS    := windows:1 accepts:2
INCOMPRESSIBLE_RUNS  := incompressible:1
PAGE_START_RUNS      := starts:1

# BENCHES ON THE RTL
$(THROUGHPUT_BUILD)/copy-windows/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(COPY_WINDOWS_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(COPY_WINDOWS_BENCH) > $@

$(THROUGHPUT_BUILD)/incompressible/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(INCOMPRESSIBLE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) $(INCOMPRESSIBLE_BENCH) > $@

$(THROUGHPUT_BUILD)/page-start/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(PAGE_START_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(PAGE_START_BENCH) > $@

$(THROUGHPUT_BUILD)/copy-windows/rgx_copy_windows_tb: $(THROUGHPUT_BUILD)/copy-windows/lane.f
	$(call SIM_BUILD,rgx_copy_windows_tb,$<,$(@D))

$(THROUGHPUT_BUILD)/incompressible/rgx_incompressible_tb: $(THROUGHPUT_BUILD)/incompressible/top.f
	$(call SIM_BUILD,rgx_incompressible_tb,$<,$(@D))

$(THROUGHPUT_BUILD)/page-start/rgx_page_start_tb: $(THROUGHPUT_BUILD)/page-start/lane.f
	$(call SIM_BUILD,rgx_page_start_tb,$<,$(@D))

.PHONY: bench-copy-windows bench-incompressible bench-copy-windows-bad bench-incompressible-bad
.PHONY: bench-page-start bench-page-start-bad

# Pages of copies of 16, 64 and 120 at offsets 1, 2 and 4, every copy in sync ahead of its
# first step, each timed against the same page at offset 30 and failed if it takes longer.
bench-copy-windows: $(THROUGHPUT_BUILD)/copy-windows/rgx_copy_windows_tb
	$(call bench_judge,$<,$(COPY_WINDOWS_RUNS),$(THROUGHPUT_BUILD)/copy-windows/logs,$(BENCH_PERIOD))
	$(call bench_judge,$<,$(COPY_WINDOWS_RUNS),$(THROUGHPUT_BUILD)/copy-windows/logs-ghz,$(BENCH_PERIOD_GHZ))

# Pages of 4,096 random literals on all eight lanes, fed whenever a lane has credit. Each
# lane must end a page every 4,096 cycles or sooner while all eight are busy, and the block
# must search 8.0 bytes a cycle or more.
bench-incompressible: $(THROUGHPUT_BUILD)/incompressible/rgx_incompressible_tb
	$(call bench_judge,$<,$(INCOMPRESSIBLE_RUNS),$(THROUGHPUT_BUILD)/incompressible/logs,$(BENCH_PERIOD))
	$(call bench_judge,$<,$(INCOMPRESSIBLE_RUNS),$(THROUGHPUT_BUILD)/incompressible/logs-ghz,$(BENCH_PERIOD_GHZ))

# Pages of literals back to back on one lane, after a page of 4,096 literals, after a page of 2
# and after eight pages of 1. Every page must cost at most six cycles more than its literals,
# and a page whose extension follows a copy no more than the same page with no extension.
bench-page-start: $(THROUGHPUT_BUILD)/page-start/rgx_page_start_tb
	$(call bench_judge,$<,$(PAGE_START_RUNS),$(THROUGHPUT_BUILD)/page-start/logs,$(BENCH_PERIOD))
	$(call bench_judge,$<,$(PAGE_START_RUNS),$(THROUGHPUT_BUILD)/page-start/logs-ghz,$(BENCH_PERIOD_GHZ))

# $(call throughput_bad_judge,EXECUTABLE,TEST,LOG_FOLDER,EXPECTED)
# At each period the run must end in BENCH FAIL, print at least one failure of the
# expected form and no other failure.
define throughput_bad_judge
	@status=0; \
	for period in $(BENCH_PERIOD) $(BENCH_PERIOD_GHZ); do \
	  log=$(3)/$(2)-$$period.log; \
	  $(1) +test=$(2) +seed=1 +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  expected=$$(grep -c -E '$(4)' $$log); \
	  other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(4)' | head -n 1); \
	  if [ $$expected -gt 0 ] && [ -z "$$other" ] && [ "$${last#BENCH FAIL $(2): }" != "$$last" ]; then \
	    verdict=killed; else verdict=ALIVE; status=1; fi; \
	  printf '%-14s %-8s %-6s %2d  %s\n' $(2) $$period $$verdict $$expected "$$(grep -m 1 -E '$(4)' $$log)$$other"; \
	done; exit $$status
endef

COPY_WINDOWS_FAIL   := ^BENCH FAIL cycle [0-9]+ \([^)]*\): page c[0-9a-f]{3}: (text [abcd]+, [0-9]+ copies of [0-9]+ at offset [124] took [0-9]+ cycles from descriptor to page-end record, the same page at offset 30 took [0-9]+|[0-9]+ cycles from descriptor to page-end record, allowed [0-9]+ for [0-9]+ copies of [0-9]+ in sync)$$
PAGE_START_FAIL     := ^BENCH FAIL cycle [0-9]+ \([^)]*\): page a[0-9a-f]{3}, [a-z0-9 ,]+: ([0-9]+ literals cost [0-9]+ cycles, above [0-9]+ \+ 6|one literal, a copy of 4 and [0-9]+ literals cost [0-9]+ cycles, above [0-9]+ \+ [0-9]+)$$
INCOMPRESSIBLE_FAIL := ^BENCH FAIL cycle [0-9]+ \([^)]*\): (lane [0-7] took [0-9.]+ cycles a page over [0-9]+ pages while all eight lanes were busy, above 4096|the block searched [0-9.]+ bytes a cycle while all eight lanes were busy, below 8\.0)$$

# MUTANT LINES
# The window mutant cuts every window to the offset while the offset is below the replay width,
# so the copy stays right and only slows down.
COPY_WINDOWS_BAD_FILE   := rtl/lane/rgx_replay_unit.sv
COPY_WINDOWS_BAD_SED    := s/^\( *assign window_count = (copy_left < WIDTH) ? copy_left : \)WIDTH;$$/\1(copy_period ? copy_period : WIDTH);/
# The parser mutant never takes two literals in a cycle, so its byte cycles come out of the search.
INCOMPRESSIBLE_BAD_FILE := rtl/lane/rgx_token_parser.sv
INCOMPRESSIBLE_BAD_SED  := s/^\( *if (\)literal_count != 14.d1 && two_ready\() begin\)$$/\1two_ready \&\& !two_ready\2/
# The extension mutant reads every byte of a length extension alone that is not in a half of 255s.
PAGE_START_BAD_FILE     := rtl/lane/rgx_token_parser.sv
PAGE_START_BAD_SED      := s/^\( *assign extend_two *= high_byte\[byte_index\] & two_ready\);$$/\1 \& !two_ready;/

# BROKEN COPIES
# Each copy must fail its test at the check named above, at both periods, and nowhere else.

# $(call throughput_bad_copy,FILE,SED) copies rtl/ to the target's folder and changes
# exactly one line of FILE there.
define throughput_bad_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i '$(2)' $(@D)/$(1)
	test "$$(diff $(1) $(@D)/$(1) | grep -c '^<')" -eq 1
	test "$$(diff $(1) $(@D)/$(1) | grep -c '^>')" -eq 1
endef

$(THROUGHPUT_BUILD)/bad-copy-windows/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(COPY_WINDOWS_BENCH)
	$(call throughput_bad_copy,$(COPY_WINDOWS_BAD_FILE),$(COPY_WINDOWS_BAD_SED))
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(COPY_WINDOWS_BENCH) > $@

$(THROUGHPUT_BUILD)/bad-incompressible/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(INCOMPRESSIBLE_BENCH)
	$(call throughput_bad_copy,$(INCOMPRESSIBLE_BAD_FILE),$(INCOMPRESSIBLE_BAD_SED))
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(INCOMPRESSIBLE_BENCH) > $@

$(THROUGHPUT_BUILD)/bad-page-start/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(PAGE_START_BENCH)
	$(call throughput_bad_copy,$(PAGE_START_BAD_FILE),$(PAGE_START_BAD_SED))
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(PAGE_START_BENCH) > $@

$(THROUGHPUT_BUILD)/bad-copy-windows/rgx_copy_windows_tb: $(THROUGHPUT_BUILD)/bad-copy-windows/lane.f
	$(call SIM_BUILD,rgx_copy_windows_tb,$<,$(@D))

$(THROUGHPUT_BUILD)/bad-incompressible/rgx_incompressible_tb: $(THROUGHPUT_BUILD)/bad-incompressible/top.f
	$(call SIM_BUILD,rgx_incompressible_tb,$<,$(@D))

bench-copy-windows-bad: $(THROUGHPUT_BUILD)/bad-copy-windows/rgx_copy_windows_tb
	$(call throughput_bad_judge,$<,windows,$(THROUGHPUT_BUILD)/bad-copy-windows,$(COPY_WINDOWS_FAIL))

$(THROUGHPUT_BUILD)/bad-page-start/rgx_page_start_tb: $(THROUGHPUT_BUILD)/bad-page-start/lane.f
	$(call SIM_BUILD,rgx_page_start_tb,$<,$(@D))

bench-page-start-bad: $(THROUGHPUT_BUILD)/bad-page-start/rgx_page_start_tb
	$(call throughput_bad_judge,$<,starts,$(THROUGHPUT_BUILD)/bad-page-start,$(PAGE_START_FAIL))

bench-incompressible-bad: $(THROUGHPUT_BUILD)/bad-incompressible/rgx_incompressible_tb
	$(call throughput_bad_judge,$<,incompressible,$(THROUGHPUT_BUILD)/bad-incompressible,$(INCOMPRESSIBLE_FAIL))
