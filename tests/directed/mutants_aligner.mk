# ALIGNER CACHE MUTANTS
# Needs the tool variables of tools/tools.mk.

ALIGNER_BUILD   := build/directed/aligner-mutants
ALIGNER_RTL     := rtl/lane/rgx_write_aligner.sv
ALIGNER_HARNESS := tests/directed/rgx_aligner_proof.sv
ALIGNER_SOURCES := tb/cells/ICGx1_ASAP7_75t_L.v rtl/common/rgx_clock_gate.sv rtl/lane/rgx_replay_unit.sv

# The model checker's engines: induction over the harness's own invariants for the proofs,
# and a bounded search from the reset.
ALIGNER_ENGINE_PROVE  := smtbmc yices
ALIGNER_ENGINE_SEARCH := abc bmc3
ALIGNER_DEPTH         := 9
ALIGNER_SECONDS       ?= 600

# MUTANT LINES
# has-positions  lane mutant 23 (22 at 4.0's lane): 'p_kind == K_STEP' stuck at 1 in has_positions
# high-mask      lane mutant 24 (23 at 4.0's lane): p_mask[11] stuck at 1 in lane 3's slot test
# base-select    top mutant 105, the lane-3 instance of slot 1's base test stuck at 1
# base-slot0     the lane-3 instance of slot 0's base test stuck at 1, which copies read
ALIGNER_SED_has-positions = s/^\(  assign has_positions = p_valid & ((\)p_kind == K_STEP\() | (p_kind == K_WINDOW));\)$$/\11'b1\2/
ALIGNER_SED_high-mask     = s/^\(        end else if (p_next_word == cache_word_next\[slot\] && \)p_mask\[8+lane\]\() begin\)$$/\1(p_mask[8+lane] | (lane == 3))\2/
ALIGNER_SED_base-select   = s/^\(        if (\)cache_word\[1\] == cache_word_next\[slot\]\() begin\)$$/\1(cache_word[1] == cache_word_next[slot]) | (slot == 1 \&\& lane == 3)\2/
ALIGNER_SED_base-slot0    = s/^\(        if (\)cache_word\[1\] == cache_word_next\[slot\]\() begin\)$$/\1(cache_word[1] == cache_word_next[slot]) | (slot == 0 \&\& lane == 3)\2/

ALIGNER_EQUIVALENT := has-positions high-mask base-select

# Both aligners of a proof take their two clock gates as enables, with scan_en held at 0,
# since the model checker steps every register on each cycle. The mutant's module is renamed
# so that both stand in one design.
ALIGNER_ENABLES := s/^  always_ff @(posedge data_gclk) begin$$/  always_ff @(posedge clk) if (window_in | step_in) begin/; \
                   s/^  always_ff @(posedge cache_gclk) begin$$/  always_ff @(posedge clk) if (has_positions) begin/
ALIGNER_RENAME  := s/^module rgx_write_aligner (/module rgx_write_aligner_mutant (/

# MUTANT COPIES
# Each copy of rtl/ changes exactly one line of the aligner.
$(ALIGNER_BUILD)/%/rtl/lane/rgx_write_aligner.sv: $(ALIGNER_RTL)
	rm -rf $(ALIGNER_BUILD)/$*
	mkdir -p $(ALIGNER_BUILD)/$*/new
	cp -r rtl $(ALIGNER_BUILD)/$*/new/
	sed -i "$(ALIGNER_SED_$*)" $(ALIGNER_BUILD)/$*/new/$(ALIGNER_RTL)
	test "$$(diff -r rtl $(ALIGNER_BUILD)/$*/new/rtl | grep -c '^<')" -eq 1
	test "$$(diff -r rtl $(ALIGNER_BUILD)/$*/new/rtl | grep -c '^>')" -eq 1
	mv $(ALIGNER_BUILD)/$*/new/rtl $(ALIGNER_BUILD)/$*/rtl
	rmdir $(ALIGNER_BUILD)/$*/new

# Exactly two lines of each aligner change for the proof, and the module name of the mutant.
$(ALIGNER_BUILD)/%/proof/proof.sby: $(ALIGNER_BUILD)/%/rtl/lane/rgx_write_aligner.sv $(ALIGNER_SOURCES) $(ALIGNER_HARNESS)
	rm -rf $(@D)
	mkdir -p $(@D)
	sed '$(ALIGNER_ENABLES)' $(ALIGNER_RTL) > $(@D)/aligner.sv
	sed '$(ALIGNER_ENABLES); $(ALIGNER_RENAME)' $< > $(@D)/aligner_mutant.sv
	test "$$(diff $(ALIGNER_RTL) $(@D)/aligner.sv | grep -c '^>')" -eq 2
	test "$$(diff $(@D)/aligner.sv $(@D)/aligner_mutant.sv | grep -c '^>')" -eq 2
	printf '%s\n' '[tasks]' prove search '' '[options]' 'prove: mode prove' 'prove: depth 1' 'search: mode bmc' \
	  'search: depth $(ALIGNER_DEPTH)' '' '[engines]' 'prove: $(ALIGNER_ENGINE_PROVE)' 'search: $(ALIGNER_ENGINE_SEARCH)' '' \
	  '[script]' 'read_slang $(notdir $(ALIGNER_SOURCES)) aligner.sv aligner_mutant.sv $(notdir $(ALIGNER_HARNESS)) --top rgx_aligner_proof' \
	  'prep -top rgx_aligner_proof' '' '[files]' $(abspath $(ALIGNER_SOURCES) $(ALIGNER_HARNESS)) \
	  $(abspath $(@D))/aligner.sv $(abspath $(@D))/aligner_mutant.sv > $@

.PRECIOUS: $(ALIGNER_BUILD)/%/rtl/lane/rgx_write_aligner.sv $(ALIGNER_BUILD)/%/proof/proof.sby

# $(call aligner_run,COPY,TASK) runs one task of a copy's proof in its folder and prints its
# status word and time.
aligner_run = \
	folder=$(ALIGNER_BUILD)/$(1)/proof; start=$$(date +%s.%N); \
	(cd $$folder && timeout $(ALIGNER_SECONDS) $(FORMAL) -f proof.sby $(2) > $(2).log 2>&1); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	result=$$(sed -n 's/^.*DONE (\([A-Z]*\), rc=[0-9]*)$$/\1/p' $$folder/$(2).log | tail -n 1); \
	result=$${result:-NONE};

.PHONY: aligner-mutants-bounded aligner-mutants-proof aligner-mutants-proof-bad

# No trace of ALIGNER_DEPTH cycles from the reset may use a different byte or state. This bounds
# the search and proves nothing beyond it.
aligner-mutants-bounded: $(foreach copy,$(ALIGNER_EQUIVALENT),$(ALIGNER_BUILD)/$(copy)/proof/proof.sby)
	@status=0; \
	for copy in $(ALIGNER_EQUIVALENT); do \
	  $(call aligner_run,$$copy,search) \
	  if [ "$$result" = PASS ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-14s %-9s %7.1f s  %s to %d cycles\n' $$copy $$verdict $$seconds $$result $(ALIGNER_DEPTH); \
	done; exit $$status

# Each mutant, its aligner beside the RTL's, must use the same byte or state wherever the lane
# uses one: for a step, a resync compare, a store, a forward, a record and a state load. Only a
# proof counts: a bound reached, a time-out or an error fails.
aligner-mutants-proof: $(foreach copy,$(ALIGNER_EQUIVALENT),$(ALIGNER_BUILD)/$(copy)/proof/proof.sby)
	@status=0; \
	for copy in $(ALIGNER_EQUIVALENT); do \
	  $(call aligner_run,$$copy,prove) \
	  if [ "$$result" = PASS ]; then verdict=proved; else verdict=UNPROVED; status=1; fi; \
	  printf '%-14s %-9s %7.1f s  %s\n' $$copy $$verdict $$seconds $$result; \
	done; exit $$status

# The same harness must fail the slot-0 copy, whose slot 0 then holds the newest word's
# lane 3 when two positions in a row fall in one word, with a trace in which a copy reads it.
# The failed assertion must be one of the used bytes or states, not an invariant.
ALIGNER_BAD_FAIL := failed assertion rgx_aligner_proof\..* at rgx_aligner_proof\.sv:[0-9.-]+ step [0-9]+
ALIGNER_BAD_USED := (step_byte|recorded|p_bytes|p_states|load_state)\[1\]

aligner-mutants-proof-bad: $(ALIGNER_BUILD)/base-slot0/proof/proof.sby
	@$(call aligner_run,base-slot0,search) \
	line=$$(grep -m 1 -E '$(ALIGNER_BAD_FAIL)' $(ALIGNER_BUILD)/base-slot0/proof/search.log); \
	number=$$(echo "$$line" | sed -n 's/.*rgx_aligner_proof\.sv:\([0-9]*\)\..*/\1/p'); \
	assertion=$$(sed -n "$${number:-0}p" $(ALIGNER_HARNESS) | sed 's/^ *//'); \
	if [ "$$result" = FAIL ] && echo "$$assertion" | grep -q -E '$(ALIGNER_BAD_USED)'; then \
	  verdict=failed; status=0; else verdict=NOT-FAILED; status=1; fi; \
	printf '%-14s %-10s %7.1f s  %s: %s\n' base-slot0 $$verdict $$seconds "$${line##* at }" "$$assertion"; \
	exit $$status
