# MACRO CLOCK GATES
# Needs the tool variables of tools/tools.mk and the sources and bench_judge of tb/bench.mk.

MACRO_CLOCKS_BUILD := build/directed/macro_clocks
MACRO_CLOCKS_PROBE := tests/directed/rgx_macro_activity.sv
MACRO_CLOCKS_BENCH := tb/rgx_tb_pkg.sv $(MACRO_CLOCKS_PROBE) tests/directed/rgx_macro_clock_tb.sv
MACRO_CLOCKS_CASES := tests/cases/tables/tables.hex tests/cases/tables/tables2.hex
MACRO_CLOCKS_RUNS  := macro_clocks:1 map_writes:2

.PHONY: bench-macro-clocks bench-macro-clocks-bad bench-clocks-free-bad macro-activity

# PIN COUNTS ON THE RTL
# The probe is bound into every rgx_lane, and the bench compares its counts at the end.
$(MACRO_CLOCKS_BUILD)/rtl/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(MACRO_CLOCKS_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(MACRO_CLOCKS_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/rtl/rgx_macro_clock_tb: $(MACRO_CLOCKS_BUILD)/rtl/lane.f
	$(call SIM_BUILD,rgx_macro_clock_tb,$<,$(@D))

bench-macro-clocks: $(MACRO_CLOCKS_BUILD)/rtl/rgx_macro_clock_tb $(MACRO_CLOCKS_CASES)
	$(call bench_judge,$<,$(MACRO_CLOCKS_RUNS),$(MACRO_CLOCKS_BUILD)/rtl/logs-ghz,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$<,$(MACRO_CLOCKS_RUNS),$(MACRO_CLOCKS_BUILD)/rtl/logs,$(BENCH_PERIOD))
	@for run in $(MACRO_CLOCKS_RUNS); do \
	  echo "$${run%%:*} at $(BENCH_PERIOD_GHZ) ns:"; \
	  grep '^PIN' $(MACRO_CLOCKS_BUILD)/rtl/logs-ghz/$${run%%:*}.log | sed 's/^PIN /  /'; \
	done

# BROKEN GATE ENABLES
# Each copy of rtl/ changes exactly one line. read-gate holds every register file read
# gate open, table-choice enables both tables for every step, and table-gate holds the
# table gates open. over-read also reads the next word's bank for every copy step, and
# over-write also writes the next word's bank, with an empty mask, for every write that
# fills one word. Both change only the power, so only the pin counts can catch them.
# The bench must fail on each at the pins named and nowhere else.
MACRO_CLOCKS_BAD := read-gate table-choice table-gate over-read over-write

MACRO_CLOCKS_PINS_read-gate    := g_bank\[[0-3]\]\.u_(history|state)\.u_macro\.rclk: [0-9]+ rising edges, [0-9]+ predicted \(copy steps [0-9]+, windows [0-9]+\)$$
MACRO_CLOCKS_PINS_table-choice := g_table\[[01]\]\.u_table\.u_macro\.clk: [0-9]+ rising edges, [0-9]+ predicted \(literal steps
MACRO_CLOCKS_PINS_table-gate   := $(MACRO_CLOCKS_PINS_table-choice)
MACRO_CLOCKS_PINS_over-read    := $(MACRO_CLOCKS_PINS_read-gate)
MACRO_CLOCKS_PINS_over-write   := g_bank\[[0-3]\]\.u_(history|state)\.u_macro\.wclk: [0-9]+ rising edges, [0-9]+ predicted \(steps [0-9]+, windows [0-9]+\)$$
MACRO_CLOCKS_COUNT_read-gate    := 8
MACRO_CLOCKS_COUNT_table-choice := 2
MACRO_CLOCKS_COUNT_table-gate   := 2
MACRO_CLOCKS_COUNT_over-read    := 8
MACRO_CLOCKS_COUNT_over-write   := 8

MACRO_CLOCKS_FILE_read-gate    := rtl/common/rgx_regfile_ram.sv
MACRO_CLOCKS_FILE_table-choice := rtl/lane/rgx_dfa_engine.sv
MACRO_CLOCKS_FILE_table-gate   := rtl/common/rgx_table_ram.sv
MACRO_CLOCKS_FILE_over-read    := rtl/lane/rgx_replay_unit.sv
MACRO_CLOCKS_FILE_over-write   := rtl/lane/rgx_write_aligner.sv
MACRO_CLOCKS_SED_read-gate      = s/^\(    \.enable  \)(read_enable | GATES_OPEN),$$/\1(1'b1),/
MACRO_CLOCKS_SED_table-choice   = /^ *step_tables <= {issue_class_high, ~issue_class_high};$$/s/{issue_class_high, ~issue_class_high}/2'b11/
MACRO_CLOCKS_SED_table-gate     = /^endmodule$$/,\$$s/^\(    \.enable  \)(enable | GATE_OPEN),$$/\1(1'b1),/
MACRO_CLOCKS_SED_over-read      = s/^\( *\)(send_window & (issue_next_word\[1:0\] == 2'(bank))));$$/\1(issue_next_word[1:0] == 2'(bank)));/
MACRO_CLOCKS_SED_over-write     = s/^\( *write_enable\[bank\] *= low_bank\[bank\] | high_bank\[bank\]\);$$/\1 | low_bank[(bank + 3) % 4];/

$(MACRO_CLOCKS_BUILD)/bad-%/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(MACRO_CLOCKS_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i "$(MACRO_CLOCKS_SED_$*)" $(@D)/$(MACRO_CLOCKS_FILE_$*)
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^<')" -eq 1
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^>')" -eq 1
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(MACRO_CLOCKS_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/bad-%/rgx_macro_clock_tb: $(MACRO_CLOCKS_BUILD)/bad-%/lane.f
	$(call SIM_BUILD,rgx_macro_clock_tb,$<,$(@D))

.PRECIOUS: $(MACRO_CLOCKS_BUILD)/bad-%/lane.f

# $(call macro_clocks_killed,COPY) judges one broken copy: the run ends in BENCH FAIL with
# the expected number of pin failures and no failure of another kind.
macro_clocks_killed = \
	folder=$(MACRO_CLOCKS_BUILD)/bad-$(1); log=$$folder/macro_clocks.log; \
	start=$$(date +%s.%N); \
	$$folder/rgx_macro_clock_tb +test=macro_clocks +seed=1 +period_ns=$(BENCH_PERIOD_GHZ) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	pattern='^BENCH FAIL cycle [0-9]+ \([^)]*\): $(MACRO_CLOCKS_PINS_$(1))'; \
	pins=$$(grep -c -E "$$pattern" $$log); \
	other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	  | grep -v -E "$$pattern" | head -n 1); \
	if [ $$pins -eq $(MACRO_CLOCKS_COUNT_$(1)) ] && [ -z "$$other" ] \
	   && [ "$${last\#BENCH FAIL macro_clocks: }" != "$$last" ]; then verdict=killed; \
	else verdict=ALIVE; status=1; fi; \
	printf '%-13s %-6s %6.1f s  %d of %d pins  %s\n' $(1) $$verdict $$seconds $$pins \
	  $(MACRO_CLOCKS_COUNT_$(1)) "$$(grep -m 1 -E "$$pattern" $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): //')$$other";

bench-macro-clocks-bad: $(foreach copy,$(MACRO_CLOCKS_BAD),$(MACRO_CLOCKS_BUILD)/bad-$(copy)/rgx_macro_clock_tb) \
                        $(MACRO_CLOCKS_CASES)
	@status=0; \
	$(foreach copy,$(MACRO_CLOCKS_BAD),$(call macro_clocks_killed,$(copy))) \
	exit $$status

# STALE READ WORD
# Two copies of rtl/ in which a register file port skips a read of the address it read
# last, with its gate and ren_in both off, and passes on the word it still holds.
# stale-read skips every such read. held-read skips it only while that word has not been
# written since, so the held word is always right and the runs with the gates in place
# cannot tell. The four-state lane runs with every macro clock free must fail on both,
# where the model gives X for the skipped read, and must pass on rtl/. The runs with the
# gates in place, and the top's runs for held-read, are shown for comparison.
MACRO_CLOCKS_STALE := stale-read held-read

MACRO_CLOCKS_SKIP_stale-read = repeat_valid   <= 1'b1;
MACRO_CLOCKS_SKIP_held-read  = repeat_valid   <= ~(write_enable \& (write_addr == read_addr));
MACRO_CLOCKS_DROP_stale-read =
MACRO_CLOCKS_DROP_held-read  = end else if (write_enable \& (write_addr == repeat_address)) begin\n      repeat_valid   <= 1'b0;\n    
MACRO_CLOCKS_LINES_stale-read := 14
MACRO_CLOCKS_LINES_held-read  := 16

# $(call macro_clocks_skip_sed,COPY) gives the sed options that make the copy.
macro_clocks_skip_sed = \
  -e "s/^  logic write_clock;$$/&\n  logic read_skip;\n  logic repeat_valid = 1'b0;\n  logic [6:0] repeat_address;\n\n  assign read_skip = repeat_valid \& (read_addr == repeat_address);\n\n  always_ff @(posedge clk) begin\n    if (read_enable \& ~read_skip) begin\n      $(MACRO_CLOCKS_SKIP_$(1))\n      repeat_address <= read_addr;\n    $(MACRO_CLOCKS_DROP_$(1))end\n  end/" \
  -e "s/^    \.enable  (read_enable | GATES_OPEN),$$/    .enable  ((read_enable \& ~read_skip) | GATES_OPEN),/" \
  -e "s/^    \.ren_in    (read_enable \& ~scan_en),$$/    .ren_in    (read_enable \& ~read_skip \& ~scan_en),/"

$(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv: $(BENCH_LANE_RTL) $(BENCH_TOP_RTL)
	rm -rf $(MACRO_CLOCKS_BUILD)/bad-$*
	mkdir -p $(MACRO_CLOCKS_BUILD)/bad-$*
	cp -r rtl $(MACRO_CLOCKS_BUILD)/bad-$*/
	sed -i $(call macro_clocks_skip_sed,$*) $@
	test "$$(diff -r rtl $(MACRO_CLOCKS_BUILD)/bad-$*/rtl | grep -c '^<')" -eq 2
	test "$$(diff -r rtl $(MACRO_CLOCKS_BUILD)/bad-$*/rtl | grep -c '^>')" -eq $(MACRO_CLOCKS_LINES_$*)

$(MACRO_CLOCKS_BUILD)/bad-%/free-lane.f: $(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv $(BENCH_MODELS) $(LANE_BENCH)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) \
	  $(LANE_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/bad-%/free-top.f: $(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv $(BENCH_MODELS) $(TOP_BENCH)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) \
	  $(TOP_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/bad-%/gated-lane.f: $(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv $(BENCH_MODELS) $(LANE_BENCH)
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(LANE_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/bad-%/gated-top.f: $(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv $(BENCH_MODELS) $(TOP_BENCH)
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(TOP_BENCH) > $@

.PRECIOUS: $(MACRO_CLOCKS_BUILD)/bad-%/rtl/common/rgx_regfile_ram.sv

$(MACRO_CLOCKS_BUILD)/free/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) > $@

$(MACRO_CLOCKS_BUILD)/free/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_MACRO_CLOCKS_FREE) $(BENCH_MODELS) $(BENCH_TOP_RTL) $(TOP_BENCH) > $@

# $(call macro_clocks_survey,COMMAND,RUNS,LOG_FOLDER,PERIOD_NS) runs as bench_judge does, and
# never stops. It lists in LOG_FOLDER/failed each run that ended with a BENCH FAIL line. A
# run that fails without one, such as a crash, is shown as BROKEN and listed nowhere.
define macro_clocks_survey
	@mkdir -p $(3); : > $(3)/failed; \
	for run in $(2); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(3)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +seed=$$seed +period_ns=$(4) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log; then \
	    verdict=pass; \
	  elif [ "$${last#BENCH FAIL }" != "$$last" ]; then verdict=FAIL; echo $$test >> $(3)/failed; \
	  else verdict=BROKEN; fi; \
	  printf '%-12s %-6s %6.1f s  %s\n' "$$test" "$$verdict" "$$seconds" \
	    "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' $$log)"; \
	done
endef

MACRO_CLOCKS_STALE_LISTS := $(foreach copy,$(MACRO_CLOCKS_STALE),$(foreach list,free-lane gated-lane, \
                              $(MACRO_CLOCKS_BUILD)/bad-$(copy)/$(list).f)) \
                            $(MACRO_CLOCKS_BUILD)/bad-held-read/free-top.f $(MACRO_CLOCKS_BUILD)/bad-held-read/gated-top.f
MACRO_CLOCKS_HELD := $(MACRO_CLOCKS_BUILD)/bad-held-read

bench-clocks-free-bad: $(MACRO_CLOCKS_BUILD)/free/lane.f $(MACRO_CLOCKS_BUILD)/free/top.f $(MACRO_CLOCKS_STALE_LISTS) \
                       $(BENCH_CASES)
	@echo "clocks free, rtl/:"
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_lane_tb,$(MACRO_CLOCKS_BUILD)/free/lane.f),$(LANE_RUNS),$(MACRO_CLOCKS_BUILD)/free/lane,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$(MACRO_CLOCKS_BUILD)/free/top.f),$(TOP_RUNS),$(MACRO_CLOCKS_BUILD)/free/top,$(BENCH_PERIOD_GHZ))
	@echo "clocks free, stale-read:"
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_lane_tb,$(MACRO_CLOCKS_BUILD)/bad-stale-read/free-lane.f),$(LANE_RUNS),$(MACRO_CLOCKS_BUILD)/bad-stale-read/free-lane,$(BENCH_PERIOD_GHZ))
	@echo "gates in place, stale-read (not judged):"
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_lane_tb,$(MACRO_CLOCKS_BUILD)/bad-stale-read/gated-lane.f),$(LANE_RUNS),$(MACRO_CLOCKS_BUILD)/bad-stale-read/gated-lane,$(BENCH_PERIOD_GHZ))
	@echo "clocks free, held-read:"
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_lane_tb,$(MACRO_CLOCKS_HELD)/free-lane.f),$(LANE_RUNS),$(MACRO_CLOCKS_HELD)/free-lane,$(BENCH_PERIOD_GHZ))
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_top_tb,$(MACRO_CLOCKS_HELD)/free-top.f),$(TOP_RUNS),$(MACRO_CLOCKS_HELD)/free-top,$(BENCH_PERIOD_GHZ))
	@echo "gates in place, held-read (not judged):"
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_lane_tb,$(MACRO_CLOCKS_HELD)/gated-lane.f),$(LANE_RUNS),$(MACRO_CLOCKS_HELD)/gated-lane,$(BENCH_PERIOD_GHZ))
	$(call macro_clocks_survey,$(call SIM_FOUR_STATE,rgx_top_tb,$(MACRO_CLOCKS_HELD)/gated-top.f),$(TOP_RUNS),$(MACRO_CLOCKS_HELD)/gated-top,$(BENCH_PERIOD_GHZ))
	@status=0; \
	for copy in $(MACRO_CLOCKS_STALE); do \
	  failed=$(MACRO_CLOCKS_BUILD)/bad-$$copy/free-lane/failed; \
	  if [ -s $$failed ]; then \
	    echo "bench-clocks-free-bad: $$copy fails the clocks-free lane runs $$(echo $$(cat $$failed))"; \
	  else echo "bench-clocks-free-bad: no clocks-free lane run failed on $$copy"; status=1; fi; \
	done; exit $$status

# MACRO ACTIVITY
# The lane bench of tb/bench.mk with the probe bound into the lane, in the smoke run that
# sets the lane's activity, at both clocks. Every pin's edges must equal its cycles.
MACRO_ACTIVITY_BUILD := $(MACRO_CLOCKS_BUILD)/activity

$(MACRO_ACTIVITY_BUILD)/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) $(MACRO_CLOCKS_PROBE)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(LANE_BENCH) $(MACRO_CLOCKS_PROBE) > $@

$(MACRO_ACTIVITY_BUILD)/rgx_lane_tb: $(MACRO_ACTIVITY_BUILD)/lane.f
	$(call SIM_BUILD,rgx_lane_tb,$<,$(@D))

macro-activity: $(MACRO_ACTIVITY_BUILD)/rgx_lane_tb $(BENCH_CASES)
	@for period in $(BENCH_PERIOD_GHZ) $(BENCH_PERIOD); do \
	  log=$(MACRO_ACTIVITY_BUILD)/smoke-$$period.log; \
	  $< +test=smoke +seed=1 +period_ns=$$period +macro_activity > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS$$' $$log \
	     || grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log; then \
	    echo "macro-activity: the smoke run at $$period ns failed: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' $$log)"; \
	    exit 1; fi; \
	  grep -q '^MACRO ACTIVITY over [0-9]* clk cycles$$' $$log \
	    || { echo "macro-activity: no activity table at $$period ns"; exit 1; }; \
	  sed -n '/^MACRO ACTIVITY/,/^- /p' $$log | grep -v '^- ' > $(MACRO_ACTIVITY_BUILD)/activity-$$period.txt; \
	  awk 'NR > 2 && NF == 5 && $$5 ~ /^[0-9]+$$/ && $$3 != $$5 { print "macro-activity: " $$1 " " $$2 ": " $$3 " cycles, " $$5 " edges"; bad = 1 } \
	       END { exit bad }' $(MACRO_ACTIVITY_BUILD)/activity-$$period.txt || exit 1; \
	  echo "smoke seed 1 at $$period ns"; cat $(MACRO_ACTIVITY_BUILD)/activity-$$period.txt; \
	done
