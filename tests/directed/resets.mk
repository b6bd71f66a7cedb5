# DIRECTED MAIN RESET TESTS
# Needs the tool variables of tools/tools.mk and the sources and bench_judge of tb/bench.mk.

RESETS_BUILD := build/directed/resets
RESETS_BENCH := tb/rgx_tb_pkg.sv tests/directed/rgx_reset_probe_tb.sv

# RESETS ON THE RTL
$(RESETS_BUILD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESETS_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESETS_BENCH) > $@

$(RESETS_BUILD)/rgx_reset_probe_tb: $(RESETS_BUILD)/top.f
	$(call SIM_BUILD,rgx_reset_probe_tb,$<,$(@D))

.PHONY: bench-reset-probe bench-reset-hold bench-reset-probe-bad bench-reset-hold-bad

# rst_n in every clk cycle of a table row's fourth write, from the cycle before its setup
# to the second after its end, each probe followed by a search on all eight lanes.
bench-reset-probe: $(RESETS_BUILD)/rgx_reset_probe_tb
	$(call bench_judge,$<,probe:1,$(RESETS_BUILD)/logs-ghz,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$<,probe:1,$(RESETS_BUILD)/logs,$(BENCH_PERIOD))

# rst_n held for exactly its minimum (34 cycles at 1 GHz, 32 at 850 MHz) from each clk
# cycle of a TBL_ADDR write and of an ID read.
bench-reset-hold: $(RESETS_BUILD)/rgx_reset_probe_tb
	$(call bench_judge,$<,hold:1,$(RESETS_BUILD)/logs-ghz,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$<,hold:1,$(RESETS_BUILD)/logs,$(BENCH_PERIOD))

# $(call resets_bad_judge,EXECUTABLE,TEST,LOG_FOLDER,EXPECTED)
# At each period the run must end in BENCH FAIL, print at least one failure of the
# expected form and no other failure.
define resets_bad_judge
	@status=0; \
	for period in $(BENCH_PERIOD_GHZ) $(BENCH_PERIOD); do \
	  log=$(3)/$(2)-$$period.log; \
	  $(1) +test=$(2) +seed=1 +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  expected=$$(grep -c -E '$(4)' $$log); \
	  other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(4)' | head -n 1); \
	  if [ $$expected -gt 0 ] && [ -z "$$other" ] && [ "$${last#BENCH FAIL $(2): }" != "$$last" ]; then \
	    verdict=killed; else verdict=ALIVE; status=1; fi; \
	  printf '%-6s %-8s %-6s %2d  %s\n' $(2) $$period $$verdict $$expected "$$(grep -m 1 -E '$(4)' $$log)$$other"; \
	done; exit $$status
endef

# PROBE ON A SHORT RESET PIPELINE
# The stage of column 3 takes the reset from column 1, so lanes 6 and 7 enter reset one
# cycle early. A row word decided in the cycle before the synchronised reset falls then
# reaches those lanes in reset: the write is answered as taken, and both lanes keep the
# old row.
RESETS_PROBE_BAD  := $(RESETS_BUILD)/bad-probe
RESETS_PROBE_FAIL := ^BENCH FAIL cycle [0-9]+ \([^)]*\): rst_n in clk cycle -?[0-9]+ of the row write \(taken\): lane [67] holds the old word at [0-9a-f]+, expected the new one$$

$(RESETS_PROBE_BAD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESETS_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i '/u_reset_stage3 (/,/);/s/^\( *\.rst_in_n *\)(rst_column_n\[2\]),$$/\1(rst_column_n[1]),/' \
	  $(@D)/rtl/top/rgx_top.sv
	test "$$(diff rtl/top/rgx_top.sv $(@D)/rtl/top/rgx_top.sv | grep -c '^[<>]')" -eq 2
	diff rtl/top/rgx_top.sv $(@D)/rtl/top/rgx_top.sv | grep -q '^> *\.rst_in_n *(rst_column_n\[1\]),$$'
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(RESETS_BENCH) > $@

$(RESETS_PROBE_BAD)/rgx_reset_probe_tb: $(RESETS_PROBE_BAD)/top.f
	$(call SIM_BUILD,rgx_reset_probe_tb,$<,$(@D))

bench-reset-probe-bad: $(RESETS_PROBE_BAD)/rgx_reset_probe_tb
	$(call resets_bad_judge,$<,probe,$(RESETS_PROBE_BAD),$(RESETS_PROBE_FAIL))

# HOLD ON A BRIDGE THAT ANSWERS DURING THE RESET
# The clk half of the bridge no longer returns an error for an access decided while the
# engine is held, so an access that meets a main reset asserted before its setup is
# answered as taken.
RESETS_HOLD_BAD  := $(RESETS_BUILD)/bad-hold
RESETS_HOLD_FAIL := ^BENCH FAIL cycle [0-9]+ \([^)]*\): the (TBL_ADDR write|ID read) with rst_n from clk cycle -1 of it \(apb_clk [0-9]+ ps after clk\) was answered without apb_pslverr, though rst_n was asserted before its setup$$

$(RESETS_HOLD_BAD)/top.f: $(BENCH_MODELS) $(BENCH_TOP_RTL) $(RESETS_BENCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i 's/^\( *response_error *<= *\)!engine_live | access_error;$$/\1access_error;/' \
	  $(@D)/rtl/top/rgx_apb_bridge.sv
	test "$$(diff rtl/top/rgx_apb_bridge.sv $(@D)/rtl/top/rgx_apb_bridge.sv | grep -c '^[<>]')" -eq 2
	diff rtl/top/rgx_apb_bridge.sv $(@D)/rtl/top/rgx_apb_bridge.sv | grep -q '^> *response_error *<= *access_error;$$'
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_TOP_RTL)) $(RESETS_BENCH) > $@

$(RESETS_HOLD_BAD)/rgx_reset_probe_tb: $(RESETS_HOLD_BAD)/top.f
	$(call SIM_BUILD,rgx_reset_probe_tb,$<,$(@D))

bench-reset-hold-bad: $(RESETS_HOLD_BAD)/rgx_reset_probe_tb
	$(call resets_bad_judge,$<,hold,$(RESETS_HOLD_BAD),$(RESETS_HOLD_FAIL))
