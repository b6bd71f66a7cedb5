# TOOL COMMANDS
# Every other make file reaches the tools through these variables only.

THREADS      ?= 4

SYNTH        ?= gatesyn
SYNTH_SCRIPT  = $(SYNTH) tools/synth.tcl

PNR          ?= laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

SIM          ?= poppy
SIM_RUN       = $(SIM) sim
SIM_VERILATE  = $(SIM) verilate

# SIMULATION OPTIONS
# The two-state build takes the options of the sign-off bench build, where warnings stop nothing.
SIM_VERILATE_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)
SIM_FLAGS          = --timescale 1ns/1ps --threads $(THREADS)

# $(call SIM_DEFINE,NAME) is the file-list line that defines a macro for every source after it.
SIM_DEFINE = +define+$(1)

# $(call SIM_BUILD,TOP,FILE_LIST,FOLDER) builds the two-state executable FOLDER/TOP.
SIM_BUILD = $(SIM_VERILATE) $(SIM_VERILATE_FLAGS) --top-module $(1) -Mdir $(3)/obj -o ../$(1) -f $(2)

# $(call SIM_FOUR_STATE,TOP,FILE_LIST) compiles and runs in four states; run options follow.
SIM_FOUR_STATE = $(SIM_RUN) -f $(2) $(SIM_FLAGS) --top $(1)

EQUIV        ?= eqcheck
EQUIV_RUN     = $(EQUIV) --config

# EQUIVALENCE JOBS
EQUIV_SCRIPT     = tools/equiv.sh
EQUIV_TWO_CLOCKS = --key 'control_rule: off'
EQUIV_SCAN_HELD  = --key 'constants: {scan_en: 0}'

# FORMAL PROOFS
FORMAL_PREP  ?= yosys
FORMAL       ?= sby

# $(call FORMAL_PREP_RUN,SCRIPT,LOG) runs a preparation script quietly.
FORMAL_PREP_RUN = $(FORMAL_PREP) -q -l $(2) -s $(1)

# $(call FORMAL_PROVE,JOB) runs a proof job in the job file's folder, replacing its last run.
# Its abc engine can hang on a long TMPDIR without a terminal, so it gets /tmp.
FORMAL_PROVE = cd $(dir $(1)) && TMPDIR=/tmp $(FORMAL) -f $(notdir $(1))
