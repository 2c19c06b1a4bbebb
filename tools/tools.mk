# Team tools and their options, included by the Makefile

THREADS ?= 4

# Synthesis, run as $(call synthesize,FOLDER) with its settings in the environment
SYNTH_TOOL := gatesyn
SYNTH := $(SYNTH_TOOL) tools/synth.tcl
synthesize = $(SYNTH) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }; \
             grep -h "\[FLOW-040\]" $(1)/synth.log

# Router, placer and timing of the layout flow, run as $(PNR) SCRIPT
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Simulator
SIM_TOOL := poppy
SIM := $(SIM_TOOL) sim

# Four-state run of a file list, as $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) -f $(1) --top $(2) --seed $(3)

# Equivalence, with its settings in the environment (see the script)
EQUIV_TOOL := eqcheck
EQUIV := tools/eqcheck/run.sh

# Hooks of the layout stages for options that only the team's router takes
export CLOCK_TREE_HOOK := $(CURDIR)/tools/hooks/clock_tree.tcl
export ROUTE_HOOK := $(CURDIR)/tools/hooks/route.tcl
