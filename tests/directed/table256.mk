# RELEASE 4.0 TABLE STORES
# Needs the tool variables of tools/tools.mk and the sources, bench_judge and BENCH_T256_MODELS
# of tb/bench.mk.

T256_BUILD   := build/directed/table256
T256_MONITOR := tests/directed/rgx_table256_monitor.sv
T256_LANE_TB := tb/rgx_tb_pkg.sv $(T256_MONITOR) tests/directed/rgx_table256_lane_tb.sv
T256_TOP_TB  := tb/rgx_tb_pkg.sv $(T256_MONITOR) tests/directed/rgx_table256_top_tb.sv

T256_HALVES_RUNS  := halves:1 halves:2 halves:3
T256_CLOCKS_RUNS  := clocks:1 clocks:2
T256_SPACING_RUNS := spacing:1 spacing:2 spacing:3
T256_RESET_RUNS   := reset:1 reset:2
T256_TOP_RUNS     := spacing:1 spacing:2

.PHONY: table256-halves table256-clocks table256-spacing table256-reset table256-reset-known \
        table256-halves-bad table256-clocks-bad table256-spacing-bad table256-reset-bad \
        table256-reset-known-bad

# BENCHES ON THE RTL
$(T256_BUILD)/rtl/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(T256_LANE_TB)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(T256_LANE_TB) > $@

$(T256_BUILD)/rtl/top.f: $(BENCH_T256_MODELS) $(BENCH_TOP_RTL) $(T256_TOP_TB)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(BENCH_TOP_RTL) $(T256_TOP_TB) > $@

$(T256_BUILD)/rtl/rgx_table256_lane_tb: $(T256_BUILD)/rtl/lane.f
	$(call SIM_BUILD,rgx_table256_lane_tb,$<,$(@D))

$(T256_BUILD)/rtl/rgx_table256_top_tb: $(T256_BUILD)/rtl/top.f
	$(call SIM_BUILD,rgx_table256_top_tb,$<,$(@D))

# $(call t256_lane,RUNS,LOG_FOLDER) runs a lane test in two states at both clocks, then its
# first seed in four states at 1 GHz.
define t256_lane
	$(call bench_judge,$(T256_BUILD)/rtl/rgx_table256_lane_tb,$(1),$(2)/logs,$(BENCH_PERIOD))
	$(call bench_judge,$(T256_BUILD)/rtl/rgx_table256_lane_tb,$(1),$(2)/logs-ghz,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_table256_lane_tb,$(T256_BUILD)/rtl/lane.f),$(firstword $(1)),$(2)/logs4,$(BENCH_PERIOD_GHZ))
endef

# Words 0 to 3 and 4 to 7 of each state stored alone, in either order, one a cycle or with
# idle gaps. Each store is compared with the macro's row two cycles after its fourth word,
# the written half new and the other half old, and probe pages step through both halves.
table256-halves: $(T256_BUILD)/rtl/rgx_table256_lane_tb
	$(call t256_lane,$(T256_HALVES_RUNS),$(T256_BUILD)/halves)

# Each cycle's edges at u_table.u_macro.clk: one for a step read, one for each cycle of a
# store, one for each cycle of scan shift with ce_in low, and none otherwise.
table256-clocks: $(T256_BUILD)/rtl/rgx_table256_lane_tb
	$(call t256_lane,$(T256_CLOCKS_RUNS),$(T256_BUILD)/clocks)

# Stores at the least spacing. At the lane, a fourth word is followed by the next word in
# the next cycle and a probe page starts in the cycle after the last word. At the top, the
# APB loads run at the benches' fastest apb_clk against clk, and CTRL.enable is written
# right after the last word. Every lane's monitor fails a store whose write meets a row
# write or a step read, and the least spacings are printed as FIGURE lines.
table256-spacing: $(T256_BUILD)/rtl/rgx_table256_lane_tb $(T256_BUILD)/rtl/rgx_table256_top_tb
	$(call t256_lane,$(T256_SPACING_RUNS),$(T256_BUILD)/spacing)
	$(call bench_judge,$(T256_BUILD)/rtl/rgx_table256_top_tb,$(T256_TOP_RUNS),$(T256_BUILD)/spacing/top,$(BENCH_PERIOD))
	$(call bench_judge,$(T256_BUILD)/rtl/rgx_table256_top_tb,$(T256_TOP_RUNS),$(T256_BUILD)/spacing/top-ghz,$(BENCH_PERIOD_GHZ))

# rst_n from each cycle of a fourth word to two cycles after it. From the cycle after the
# word, the store has read the row and must still write it whole.
table256-reset: $(T256_BUILD)/rtl/rgx_table256_lane_tb
	$(call t256_lane,$(T256_RESET_RUNS),$(T256_BUILD)/reset)

# The reset run from power-up in four states, with u_table.enable, u_table.u_macro.we_in and
# u_table.u_macro.ce_in known in every cycle from the third cycle of the first reset on. The
# cycles are counted by the rising edges of clk with rst_n low. store_write has no reset and is
# cleared at the second edge only, so the same check started in cycle 2 must fail on all three
# pins there and nowhere else.
T256_KNOWN_FROM  := 3
T256_EARLY_FROM  := 2
T256_EARLY_PIN   := ^BENCH FAIL cycle [0-9]+ \([^)]*\): u_table\.(enable|u_macro\.we_in|u_macro\.ce_in) is [xz] in reset cycle $(T256_EARLY_FROM)$$

table256-reset-known: $(T256_BUILD)/rtl/lane.f
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_table256_lane_tb,$<) +known_from=$(T256_KNOWN_FROM),reset:1,$(T256_BUILD)/reset-known/logs4,$(BENCH_PERIOD_GHZ))

table256-reset-known-bad: $(T256_BUILD)/rtl/lane.f
	@folder=$(T256_BUILD)/reset-known/early; log=$$folder/reset.log; mkdir -p $$folder; \
	start=$$(date +%s.%N); \
	$(call SIM_FOUR_STATE,rgx_table256_lane_tb,$<) +test=reset +seed=1 +period_ns=$(BENCH_PERIOD_GHZ) \
	  +known_from=$(T256_EARLY_FROM) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	pins=$$(grep -E "$(T256_EARLY_PIN)" $$log | sed -E 's/.*: (u_table[^ ]*) is .*/\1/' | sort -u | wc -l); \
	other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	  | grep -v -E "$(T256_EARLY_PIN)" | head -n 1); \
	if [ $$pins -eq 3 ] && [ -z "$$other" ] && [ "$$last" = "BENCH FAIL reset: 3 failures" ]; then \
	  verdict=failed; status=0; else verdict=NOT-FAILED; status=1; fi; \
	printf '%-12s %-10s %5.1f s  known from reset cycle $(T256_EARLY_FROM)  %s\n' reset $$verdict $$seconds "$$last$$other"; \
	grep -E "$(T256_EARLY_PIN)" $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): /             /'; \
	exit $$status

# BROKEN RTL
# Each copy of rtl/ changes exactly one line, and runs the first seed of the test named
# with it in four states at 1 GHz. It must end in BENCH FAIL with at least one failure of the expected
# form and no failure outside the allowed ones.
#   merge-half    a high-half store keeps the old high half in place of the low one
#   kept-zero     a high-half store writes the low half as zeros
#   store-half    the store writes the half of the word in the port registers
#   store-word    the store writes the word in the port registers
#   store-state   the store writes the row of the word in the port registers
#   gate-open     the macro's clock gate is held open
#   write-cycle   the store's write cycle is dropped from the enable
#   read-cycle    the store's read cycle is dropped from the enable
#   step-read     the step read is dropped from the enable
#   scan-enable   ce_in follows the enable during scan shift
#   store-reset   the store's write is cancelled by the main reset
T256_RAM    := rtl/common/rgx_table_ram.sv
T256_ENGINE := rtl/lane/rgx_dfa_engine.sv

T256_FILE_merge-half  := $(T256_RAM)
T256_FILE_kept-zero   := $(T256_RAM)
T256_FILE_store-half  := $(T256_ENGINE)
T256_FILE_store-word  := $(T256_ENGINE)
T256_FILE_store-state := $(T256_ENGINE)
T256_FILE_gate-open   := $(T256_RAM)
T256_FILE_write-cycle := $(T256_ENGINE)
T256_FILE_read-cycle  := $(T256_ENGINE)
T256_FILE_step-read   := $(T256_ENGINE)
T256_FILE_scan-enable := $(T256_RAM)
T256_FILE_store-reset := $(T256_ENGINE)

T256_SED_merge-half  = s/^\(  assign merged    = write_half ? {write_data, \)kept_low}/\1kept_high}/
T256_SED_kept-zero   = s/^\(  assign kept_low  = read_data\[127:0\] & \){128{write_enable}};$$/\1{128{1'b0}};/
T256_SED_store-half  = s/^\(  assign table_half       = \)store_half;$$/\1tbl_addr_q[2];/
T256_SED_store-word  = s/^\(  assign table_write_data = {\)store_word, /\1tbl_data_q, /
T256_SED_store-state = s/^\(      held = \)store_state;$$/\1tbl_addr_q[10:3];/
T256_SED_gate-open   = /^.ifdef RGX_TABLE256$$/,/^endmodule$$/s/^\(    \.enable  \)(enable | GATE_OPEN),$$/\1(1'b1),/
T256_SED_write-cycle = s/^\(  assign table_enable = step_read | row_write\) | store_write;$$/\1;/
T256_SED_read-cycle  = s/^\(  assign table_enable = step_read | \)row_write | \(store_write;\)$$/\1\2/
T256_SED_step-read   = s/^\(  assign table_enable = \)step_read | \(row_write | store_write;\)$$/\1\2/
T256_SED_scan-enable = /^.ifdef RGX_TABLE256$$/,/^endmodule$$/s/^\(    \.ce_in  (enable\) & ~scan_en),$$/\1),/
T256_SED_store-reset = s/^\(    store_write <= row_write\);$$/\1 \& rst_n;/

# Failure forms
T256_ROW     := row [0-9]+ [^:]*: (kept )?half [01] reads
T256_RECORD  := lane 0 record [0-9]+|record [0-9]+ has unknown bits|records never arrived|no beat or record moved|sts_idle is
T256_EDGES   := u_table\.u_macro\.clk:
T256_PINS    := the store's (read|write) of row [0-9]+ has ce_in|a step read has ce_in
T256_MEETS   := the store's write of row [0-9]+ meets

T256_EXPECT_merge-half  := row [0-9]+ [^:]*: kept half 0 reads
T256_EXPECT_kept-zero   := row [0-9]+ [^:]*: kept half 0 reads
T256_EXPECT_store-half  := $(T256_ROW)
T256_EXPECT_store-word  := row [0-9]+ [^:]*: half [01] reads [0-9a-f]+, expected the new
T256_EXPECT_store-state := $(T256_ROW)
T256_EXPECT_gate-open   := $(T256_EDGES) 1 rising edges in a cycle with no access
T256_EXPECT_write-cycle := $(T256_EDGES) 0 rising edges in a cycle with an access
T256_EXPECT_read-cycle  := $(T256_EDGES) 0 rising edges in a cycle with an access
T256_EXPECT_step-read   := $(T256_EDGES) 0 rising edges in a cycle with an access
T256_EXPECT_scan-enable := u_table\.u_macro\.ce_in is 1 during scan shift
T256_EXPECT_store-reset := row [0-9]+ with rst_n from cycle 1 of its fourth word: half [01] reads [0-9a-f]+, expected the new

T256_ALLOW_merge-half  := $(T256_ROW)|$(T256_RECORD)
T256_ALLOW_kept-zero   := $(T256_ROW)|$(T256_RECORD)
T256_ALLOW_store-half  := $(T256_ROW)|$(T256_RECORD)
T256_ALLOW_store-word  := $(T256_ROW)|$(T256_RECORD)
T256_ALLOW_store-state := $(T256_ROW)|$(T256_PINS)|$(T256_RECORD)
T256_ALLOW_gate-open   := $(T256_EDGES)
T256_ALLOW_write-cycle := $(T256_EDGES)|$(T256_PINS)|$(T256_ROW)|$(T256_RECORD)
T256_ALLOW_read-cycle  := $(T256_EDGES)|$(T256_PINS)|$(T256_ROW)|$(T256_RECORD)
T256_ALLOW_step-read   := $(T256_EDGES)|$(T256_PINS)|$(T256_RECORD)
T256_ALLOW_scan-enable := $(T256_EXPECT_scan-enable)
T256_ALLOW_store-reset := $(T256_ROW)|$(T256_PINS)|$(T256_RECORD)

$(T256_BUILD)/bad-%/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(T256_LANE_TB)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -i "$(T256_SED_$*)" $(@D)/$(T256_FILE_$*)
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^<')" -eq 1
	test "$$(diff -r rtl $(@D)/rtl | grep -c '^>')" -eq 1
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) \
	  $(T256_LANE_TB) > $@

.PRECIOUS: $(T256_BUILD)/bad-%/lane.f

# $(call t256_killed,COPY,TEST) judges one broken copy on one test.
t256_killed = \
	folder=$(T256_BUILD)/bad-$(1); test=$(2); log=$$folder/$$test.log; \
	start=$$(date +%s.%N); \
	$(call SIM_FOUR_STATE,rgx_table256_lane_tb,$$folder/lane.f) +test=$$test +seed=1 +period_ns=$(BENCH_PERIOD_GHZ) \
	  > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	failures='^BENCH FAIL cycle [0-9]+ \([^)]*\): ([^ ]*u_table256_monitor[^ ]*: )?'; \
	expected=$$(grep -c -E "$$failures($(T256_EXPECT_$(1)))" $$log); \
	other=$$(grep -e 'BENCH FAIL cycle' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	  | grep -v -E "$$failures($(T256_ALLOW_$(1)))" | head -n 1); \
	if [ $$expected -gt 0 ] && [ -z "$$other" ] && [ "$${last\#BENCH FAIL $$test: }" != "$$last" ]; then \
	  verdict=killed; else verdict=ALIVE; status=1; fi; \
	printf '%-12s %-8s %-6s %5.1f s  %3d  %s\n' $(1) $$test $$verdict $$seconds $$expected \
	  "$$(grep -m 1 -E "$$failures($(T256_EXPECT_$(1)))" $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): //')$$other";

# $(call t256_bad,COPIES,TEST)
define t256_bad
	@status=0; \
	$(foreach copy,$(1),$(call t256_killed,$(copy),$(2))) \
	exit $$status
endef

T256_HALVES_BAD  := merge-half kept-zero store-half store-word
T256_CLOCKS_BAD  := gate-open write-cycle read-cycle step-read scan-enable
T256_SPACING_BAD := store-word store-state
T256_RESET_BAD   := store-reset

table256-halves-bad: $(foreach copy,$(T256_HALVES_BAD),$(T256_BUILD)/bad-$(copy)/lane.f)
	$(call t256_bad,$(T256_HALVES_BAD),halves)

table256-clocks-bad: $(foreach copy,$(T256_CLOCKS_BAD),$(T256_BUILD)/bad-$(copy)/lane.f)
	$(call t256_bad,$(T256_CLOCKS_BAD),clocks)

table256-reset-bad: $(foreach copy,$(T256_RESET_BAD),$(T256_BUILD)/bad-$(copy)/lane.f)
	$(call t256_bad,$(T256_RESET_BAD),reset)

# store-word and store-state only show when the next word stands in the port registers in
# the store's write cycle. The RTL must also fail a port that breaks the row rule with two
# fourth words in consecutive cycles, where the first store's write meets the second one's
# read, which no legal load can bring about.
T256_BACK_TO_BACK := ^BENCH FAIL cycle [0-9]+ \([^)]*\): [^ ]*u_table256_monitor[^ ]*: $(T256_MEETS) the row write of row 1$$

table256-spacing-bad: $(foreach copy,$(T256_SPACING_BAD),$(T256_BUILD)/bad-$(copy)/lane.f) $(T256_BUILD)/rtl/rgx_table256_lane_tb
	$(call t256_bad,$(T256_SPACING_BAD),spacing)
	@log=$(T256_BUILD)/spacing/back_to_back.log; mkdir -p $(T256_BUILD)/spacing; \
	$(T256_BUILD)/rtl/rgx_table256_lane_tb +test=back_to_back +seed=1 +period_ns=$(BENCH_PERIOD_GHZ) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	if grep -q -E "$(T256_BACK_TO_BACK)" $$log && [ "$$last" = "BENCH FAIL back_to_back: 1 failures" ]; then \
	  echo "back-to-back rtl      killed  $$(grep -m 1 -E "$(T256_BACK_TO_BACK)" $$log | sed 's/^BENCH FAIL cycle [0-9]* ([^)]*): //')"; \
	else echo "back-to-back rtl      ALIVE   $$(grep -m 1 -e 'BENCH FAIL' $$log)"; exit 1; fi
