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
	sed -i "$(2)" $(@D)/$(1)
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
	  printf '%-20s %-12s %-8s %-6s %5.1f s %3d  %s\n' $(notdir $(patsubst %/,%,$(dir $(1)))) $(2) $$period \
	    $$verdict $$seconds $$expected \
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

# ROW STORES AGAINST A PAGE END
# Each store's fourth word meets the end entry of a page in the class stage, which takes no
# step, in both builds of the lane. The top takes table words only with every lane idle and
# never sends such a store, but the lane's port takes a word in any cycle.
END_WRITE_BUILD := $(MUTANTS_BUILD)/end-write
END_WRITE_BENCH := tb/rgx_tb_pkg.sv tests/directed/rgx_end_write_tb.sv
END_WRITE_RUNS  := end_write:1 end_write:2

$(END_WRITE_BUILD)/rtl/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH) > $@

$(END_WRITE_BUILD)/rtl-table256/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH) > $@

$(END_WRITE_BUILD)/%/rgx_end_write_tb: $(END_WRITE_BUILD)/%/lane.f
	$(call SIM_BUILD,rgx_end_write_tb,$<,$(@D))

.PHONY: bench-end-write bench-end-write-mutant

# Pages that end in a token after a copy, with no text, and in an error, each met by the
# fourth word of a half-row store of one state, and then probe pages through every class in
# use from that state.
bench-end-write: $(END_WRITE_BUILD)/rtl/rgx_end_write_tb $(END_WRITE_BUILD)/rtl-table256/rgx_end_write_tb
	$(call bench_judge,$(END_WRITE_BUILD)/rtl/rgx_end_write_tb,$(END_WRITE_RUNS),$(END_WRITE_BUILD)/rtl/logs,$(BENCH_PERIOD))
	$(call bench_judge,$(END_WRITE_BUILD)/rtl/rgx_end_write_tb,$(END_WRITE_RUNS),$(END_WRITE_BUILD)/rtl/logs-ghz,$(BENCH_PERIOD_GHZ))
	$(call bench_judge,$(END_WRITE_BUILD)/rtl-table256/rgx_end_write_tb,$(END_WRITE_RUNS),$(END_WRITE_BUILD)/rtl-table256/logs,$(BENCH_PERIOD))
	$(call bench_judge,$(END_WRITE_BUILD)/rtl-table256/rgx_end_write_tb,$(END_WRITE_RUNS),$(END_WRITE_BUILD)/rtl-table256/logs-ghz,$(BENCH_PERIOD_GHZ))

# STEP KIND STUCK AT 1
# Every valid class-stage entry steps, so a page's end entry steps on the last row read, and
# the row write that meets it takes the stepped state as its address: the 2.1 lane writes the
# words to that row, and the 4.0 lane keeps that row's other half. The probes must fail.
STEP_KIND_FILE := rtl/lane/rgx_dfa_engine.sv
STEP_KIND_SED  := s/^\(  assign c_step    = c_valid & \)(c_kind == K_STEP);$$/\1(1'b1);/
STEP_KIND_FAIL := ^BENCH FAIL cycle [0-9]+ \([^)]*\): round [0-9]+ \([a-z]+ end, (low|high) half\), (page|probe): (lane 0 record [0-9]+|[0-9]+ records never arrived)

$(END_WRITE_BUILD)/step-kind/lane.f: $(BENCH_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH)
	$(call mutant_copy,$(STEP_KIND_FILE),$(STEP_KIND_SED))
	printf '%s\n' $(BENCH_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) $(END_WRITE_BENCH) > $@

$(END_WRITE_BUILD)/step-kind-table256/lane.f: $(BENCH_T256_MODELS) $(BENCH_LANE_RTL) $(END_WRITE_BENCH)
	$(call mutant_copy,$(STEP_KIND_FILE),$(STEP_KIND_SED))
	printf '%s\n' $(call SIM_DEFINE,RGX_TABLE256) $(BENCH_T256_MODELS) $(addprefix $(@D)/,$(BENCH_LANE_RTL)) \
	  $(END_WRITE_BENCH) > $@

bench-end-write-mutant: $(END_WRITE_BUILD)/step-kind/rgx_end_write_tb $(END_WRITE_BUILD)/step-kind-table256/rgx_end_write_tb
	$(call mutant_judge,$(END_WRITE_BUILD)/step-kind/rgx_end_write_tb,end_write,$(END_WRITE_BUILD)/step-kind/logs,$(STEP_KIND_FAIL))
	$(call mutant_judge,$(END_WRITE_BUILD)/step-kind-table256/rgx_end_write_tb,end_write,$(END_WRITE_BUILD)/step-kind-table256/logs,$(STEP_KIND_FAIL))

# WINDOW LOAD STUCK AT 1
# Every window of a copy then loads its last state into the DFA, not only the last window. No
# step runs between the windows of a copy, so the last load sets the same state, and only the
# table's address pins differ, in cycles without an access. The proof runs the RTL beside a
# shadow of the mutant's state and proves, for all inputs from a start of zeros, that every
# reader of the state finds the shadow equal to it, and the enabled table macro its address.
# The macros' read data and every register behind a clock gate take any value in every cycle,
# which only adds behaviours. The bad input is a shadow that never loads.
WINDOW_LOAD_PROOF  := $(MUTANTS_BUILD)/window-load
WINDOW_LOAD_SHADOW := tests/directed/rgx_window_load_shadow.py
WINDOW_LOAD_MACROS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x256.v tb/macros/fakeregfile_128x64.v
WINDOW_LOAD_CELLS  := $(filter tb/cells/%,$(BENCH_MODELS))

$(WINDOW_LOAD_PROOF)/shadow/macros.sv: $(BENCH_LANE_RTL) $(WINDOW_LOAD_SHADOW) $(WINDOW_LOAD_MACROS)
	python3 $(WINDOW_LOAD_SHADOW) rtl $(WINDOW_LOAD_MACROS) --out $(@D)

$(WINDOW_LOAD_PROOF)/no-load/macros.sv: $(BENCH_LANE_RTL) $(WINDOW_LOAD_SHADOW) $(WINDOW_LOAD_MACROS)
	python3 $(WINDOW_LOAD_SHADOW) rtl $(WINDOW_LOAD_MACROS) --out $(@D) --no-load

# $(call window_load_prep,DEFINE) writes one build of the copy as a single-clock design.
# Registers on a gated clock are deleted and their outputs, like the cut macros' read data,
# left undriven, so that the proof gives them any value.
define window_load_prep
	printf '%s\n' \
	  "read_slang --top rgx_lane $(1) $< $(WINDOW_LOAD_CELLS) $(addprefix $(@D)/,$(BENCH_LANE_RTL))" \
	  'hierarchy -top rgx_lane' 'proc' 'flatten' 'opt_clean' 'memory' \
	  'select -set clocked w:clk %x:+[CLK] t:$$dff %i' 'delete t:$$dff @clocked %d' 'delete t:$$dlatch' \
	  'opt_clean' 'setundef -undriven -anyseq' 'setundef -zero -init' 'opt -fast' "write_rtlil $@" > $(@:.il=.ys)
	$(call FORMAL_PREP_RUN,$(@:.il=.ys),$(@:.il=.log))
endef

$(WINDOW_LOAD_PROOF)/%/lane.il: $(WINDOW_LOAD_PROOF)/%/macros.sv $(WINDOW_LOAD_CELLS)
	$(call window_load_prep,)

$(WINDOW_LOAD_PROOF)/%/lane-table256.il: $(WINDOW_LOAD_PROOF)/%/macros.sv $(WINDOW_LOAD_CELLS)
	$(call window_load_prep,-D RGX_TABLE256)

# The bad input's counterexample is searched cycle by cycle, which finds it in seconds where
# the complete engine takes minutes.
WINDOW_LOAD_ENGINE_shadow  := '[options]' 'mode prove' '' '[engines]' 'abc pdr'
WINDOW_LOAD_ENGINE_no-load := '[options]' 'mode bmc' 'depth 24' '' '[engines]' 'smtbmc yices'

$(WINDOW_LOAD_PROOF)/%/proof.sby: $(WINDOW_LOAD_PROOF)/%.il
	mkdir -p $(@D)
	printf '%s\n' $(WINDOW_LOAD_ENGINE_$(firstword $(subst /, ,$*))) '' '[script]' "read_rtlil $(notdir $<)" \
	  'prep -top rgx_lane' '' '[files]' "../$(notdir $<)" > $@

.PRECIOUS: $(WINDOW_LOAD_PROOF)/%/lane.il $(WINDOW_LOAD_PROOF)/%/lane-table256.il

# $(call window_load_judge,FOLDERS,EXPECTED) runs each proof and wants the verdict EXPECTED,
# PASS or FAIL on a failed assertion; a proof left undecided is neither.
define window_load_judge
	@status=0; \
	for folder in $(1); do \
	  log=$$folder/proof.log; \
	  start=$$(date +%s.%N); \
	  ( $(call FORMAL_PROVE,$$folder/proof.sby) ) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $$log | tail -n 1); \
	  failed=$$(grep -m 1 -o 'failed assertion .*' $$log); \
	  if [ "$$verdict" = "$(2)" ] && { [ "$(2)" = PASS ] || [ -n "$$failed" ]; }; then \
	    result=as-expected; else result=UNEXPECTED; status=1; fi; \
	  printf '%-44s %-6s %-11s %5.1f s  %s\n' $$folder "$${verdict:-NONE}" $$result $$seconds "$$failed"; \
	done; exit $$status
endef

.PHONY: proof-window-load proof-window-load-bad

proof-window-load: $(WINDOW_LOAD_PROOF)/shadow/lane/proof.sby $(WINDOW_LOAD_PROOF)/shadow/lane-table256/proof.sby
	$(call window_load_judge,$(WINDOW_LOAD_PROOF)/shadow/lane $(WINDOW_LOAD_PROOF)/shadow/lane-table256,PASS)

proof-window-load-bad: $(WINDOW_LOAD_PROOF)/no-load/lane/proof.sby
	$(call window_load_judge,$(WINDOW_LOAD_PROOF)/no-load/lane,FAIL)
