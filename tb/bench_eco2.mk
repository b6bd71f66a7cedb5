# RELEASE 1.3 TESTBENCH
# Included after tb/bench.mk and flow/eco2.mk, whose variables it uses. The patched copy
# holds the 1.3 bench beside the 1.3 RTL, and rtl/ and tb/ stay the 1.2 ones.
ECO2_BENCH       := $(ECO2_DIR)/bench
ECO2_BENCH_FILES  = $(BENCH_MODELS) $(addprefix $(ECO2_SOURCE)/,$(BENCH_TOP_RTL) $(TOP_BENCH))
ECO2_OLD_FILES    = $(BENCH_MODELS) $(BENCH_TOP_RTL) $(addprefix $(ECO2_SOURCE)/,$(TOP_BENCH))

.PHONY: eco2-bench eco2-bench-4state eco2-bench-old eco2-bench-new-rtl eco2-bench-bad

$(ECO2_BENCH)/top.f: $(ECO2_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_BENCH_FILES) > $@

$(ECO2_BENCH)/old.f: $(ECO2_SOURCE)/patched
	mkdir -p $(@D)
	printf '%s\n' $(ECO2_OLD_FILES) > $@

$(ECO2_BENCH)/top/rgx_top_tb: $(ECO2_BENCH)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO2_BENCH)/top)

$(ECO2_BENCH)/old/rgx_top_tb: $(ECO2_BENCH)/old.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO2_BENCH)/old)

eco2-bench: $(ECO2_BENCH)/top/rgx_top_tb $(BENCH_CASES)
	$(call bench_judge,$<,$(TOP_RUNS),$(ECO2_BENCH)/top/logs)

eco2-bench-4state: $(ECO2_BENCH)/top.f $(BENCH_CASES)
	$(call bench_judge,$(call SIM_FOUR_STATE,rgx_top_tb,$<),$(TOP_RUNS),$(ECO2_BENCH)/top/logs4)

# 1.3 BENCH ON THE 1.2 RTL
# Every run reads ID at start-up, so every run must fail. The first failure of each is shown.
eco2-bench-old: $(ECO2_BENCH)/old/rgx_top_tb $(BENCH_CASES)
	@mkdir -p $(ECO2_BENCH)/old/logs; status=0; \
	for run in $(TOP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(ECO2_BENCH)/old/logs/$$test.log; \
	  $< +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  first=$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' $$log); \
	  if [ -n "$$first" ]; then verdict=fails; else verdict=PASSES; status=1; fi; \
	  printf '%-12s %-6s %s\n' "$$test" "$$verdict" "$$first"; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco2-bench-old: the 1.3 bench fails on the 1.2 RTL in every run"; \
	else echo "eco2-bench-old: FAIL"; fi; exit $$status

# 1.2 BENCH ON THE 1.3 RTL
# The committed bench must fail on the 1.3 RTL only where the change shows: ID, and the exact
# compares of STATUS (bit 9 set) and ERR_LANES (bit 8 set, lane bits as expected). As in
# bench-id-old, the copy prints every failure and goes on. A run passes here when it reaches
# its end, printed at least one of these failures, and printed no other.
ECO2_NEW_RTL      := $(ECO2_BENCH)/new-rtl
ECO2_NEW_ID       := ^BENCH FAIL cycle [0-9]+ \([^)]*\): (ID reads 52475804, expected 52475803|ID read with rst_n in its cycle [0-9]+ returned 52475804|the ID read right after the clear cut after [0-9]+ apb_clk cycles ended with outcome 0 and 52475804)$$
ECO2_NEW_STATUS   := ^BENCH FAIL cycle [0-9]+ \([^)]*\): STATUS (reads|still reads) 00000(3ff|2[0-9a-e][0-9a-f]|2f[0-9a-e])(: bit 8 must be the AND of bits 7 to 0, bits 31 to 9 zero| after [0-9]+ reads)$$
ECO2_NEW_ERRLANES := ^BENCH FAIL cycle [0-9]+ \([^)]*\): ERR_LANES[^:]* reads 000001([0-9a-f]{2}), expected 000000\1$$

$(ECO2_NEW_RTL)/rgx_top_tb.sv: tb/rgx_top_tb.sv
	mkdir -p $(@D)
	sed -e '/^ *fail_count++;$$/d' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 1

$(ECO2_NEW_RTL)/top.f: $(ECO2_SOURCE)/patched $(ECO2_NEW_RTL)/rgx_top_tb.sv
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(ECO2_SOURCE)/,$(BENCH_TOP_RTL)) tb/rgx_tb_pkg.sv \
	  $(ECO2_NEW_RTL)/rgx_top_tb.sv > $@

$(ECO2_NEW_RTL)/rgx_top_tb: $(ECO2_NEW_RTL)/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(ECO2_NEW_RTL))

eco2-bench-new-rtl: $(ECO2_NEW_RTL)/rgx_top_tb $(BENCH_CASES)
	@mkdir -p $(ECO2_NEW_RTL)/logs; status=0; \
	printf '%-12s %-5s %6s %6s %9s\n' run verdict ID STATUS ERR_LANES; \
	for run in $(TOP_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(ECO2_NEW_RTL)/logs/$$test.log; \
	  $< +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  id=$$(grep -c -E '$(ECO2_NEW_ID)' $$log); \
	  status_reads=$$(grep -c -E '$(ECO2_NEW_STATUS)' $$log); \
	  err_lanes=$$(grep -c -E '$(ECO2_NEW_ERRLANES)' $$log); \
	  other=$$(grep -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' $$log \
	    | grep -v -E '$(ECO2_NEW_ID)' | grep -v -E '$(ECO2_NEW_STATUS)' | grep -v -E '$(ECO2_NEW_ERRLANES)' \
	    | head -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$((id + status_reads + err_lanes)) -gt 0 ] \
	     && [ -z "$$other" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-12s %-5s %6d %6d %9d  %s\n' "$$test" "$$verdict" $$id $$status_reads $$err_lanes "$$other"; \
	done; \
	if [ $$status -eq 0 ]; then echo "eco2-bench-new-rtl: the 1.2 bench fails on the 1.3 RTL at ID, STATUS bit 9 and ERR_LANES bit 8 alone"; \
	else echo "eco2-bench-new-rtl: FAIL"; fi; exit $$status

# BROKEN 1.3 RTL
# Each copy breaks one new bit by sed and must fail the run that checks it, at the check
# named. In the first, the APB reset, synchronised to clk, also clears ERR_LANES bit 8, so
# errlanes finds the bit gone after its APB reset alone. In the second, a class-map or
# accept-flag write leaves STATUS bit 9 set, so reload finds it set during its table load.
ECO2_BAD := $(ECO2_BENCH)/bad

$(ECO2_BAD)/apb-reset/top.f: $(ECO2_SOURCE)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO2_SOURCE)/rtl $(@D)/
	sed -i -e 's/^  input  logic        rst_n,$$/&\n  input  logic        bridge_rst_n,/' \
	  -e '/REFUSED TABLE WRITES/,/^  end$$/s/if (!rst_n) begin/if (!rst_n || !bridge_rst_n) begin/' \
	  $(@D)/rtl/top/rgx_regs.sv
	sed -i '/rgx_regs u_regs (/,/);/s/^    \.rst_n  *(rst_column_n\[0\]),$$/&\n    .bridge_rst_n    (bridge_rst_n),/' \
	  $(@D)/rtl/top/rgx_top.sv
	test "$$(diff $(ECO2_SOURCE)/rtl/top/rgx_regs.sv $(@D)/rtl/top/rgx_regs.sv | grep -c '^>')" -eq 2
	test "$$(diff $(ECO2_SOURCE)/rtl/top/rgx_top.sv $(@D)/rtl/top/rgx_top.sv | grep -c '^>')" -eq 1
	printf '%s\n' $(subst $(ECO2_SOURCE)/rtl/,$(@D)/rtl/,$(ECO2_BENCH_FILES)) > $@

$(ECO2_BAD)/class-map/top.f: $(ECO2_SOURCE)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO2_SOURCE)/rtl $(@D)/
	sed -i 's/assign row_open = previous_valid & (previous_address < CLASS_BASE) &/assign row_open = previous_valid \&/' \
	  $(@D)/rtl/top/rgx_regs.sv
	! cmp -s $(ECO2_SOURCE)/rtl/top/rgx_regs.sv $(@D)/rtl/top/rgx_regs.sv
	printf '%s\n' $(subst $(ECO2_SOURCE)/rtl/,$(@D)/rtl/,$(ECO2_BENCH_FILES)) > $@

$(ECO2_BAD)/%/rgx_top_tb: $(ECO2_BAD)/%/top.f
	$(call SIM_BUILD,rgx_top_tb,$<,$(@D))

eco2-bench-bad: $(ECO2_BAD)/apb-reset/rgx_top_tb $(ECO2_BAD)/class-map/rgx_top_tb $(BENCH_CASES)
	-$(ECO2_BAD)/apb-reset/rgx_top_tb +test=errlanes +seed=12 +period_ns=$(BENCH_PERIOD) \
	  > $(ECO2_BAD)/apb-reset/errlanes.log 2>&1
	grep -q '^BENCH FAIL errlanes' $(ECO2_BAD)/apb-reset/errlanes.log
	grep -m 1 'BENCH FAIL.*ERR_LANES after apb_rst_n alone in mid-traffic reads 000000\(..\), expected 000001\1$$' \
	  $(ECO2_BAD)/apb-reset/errlanes.log
	-$(ECO2_BAD)/class-map/rgx_top_tb +test=reload +seed=8 +period_ns=$(BENCH_PERIOD) \
	  > $(ECO2_BAD)/class-map/reload.log 2>&1
	grep -q '^BENCH FAIL reload' $(ECO2_BAD)/class-map/reload.log
	grep -m 1 'BENCH FAIL.*STATUS reads 000003ff after the table word at 08[0-4][0-9a-f], expected row_open 0$$' \
	  $(ECO2_BAD)/class-map/reload.log
	@echo "eco2-bench-bad: the 1.3 bench fails on an ERR_LANES bit 8 cleared by the APB reset and on a STATUS bit 9 kept by a class-map write"
