# Leafhopper-ROIF build, from the project's root
#
# Results go to build/LEVEL/STAGE. The tools and their options are in tools/tools.mk,
# and the layout stages add their targets in flow/*.mk.

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth synth-engine synth-top equiv-engine early-engine early-top clean-synth signoff release

# Every result from the committed files: both levels to GDS with their hand-off views
# (flow/views.mk) and the layout pictures
# The engine's views come first, so that the top is synthesized against them as in a release
all: abstract-engine handoff layout-images

ENGINE := road_engine
TOP := roif_top
BUILD := build

# Speed grades
# One set of layouts serves both grades: the flow builds and repairs at the 160 MHz grade's
# core period, and each grade's sign-off configuration sets its own (core_period_ns).
CORE_PERIOD_NS := 6.25
export CORE_PERIOD_NS

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM macros
ENGINE_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
sram_lefs = $(foreach name,$(1),$(KIT)/sg13g2_sram/lef/$(name).lef)
sram_libs = $(foreach name,$(1),$(KIT)/sg13g2_sram/lib/$(name)_$(2).lib)

# Cells that synthesis leaves out
# Scan flops come in with the swap after the floorplan, and every plain flop that is
# left has a scan twin. Latches, delay cells, the clock gate without a test enable and
# three-state drivers have no place in the netlist.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* \
                  sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# Sources
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_ENGINE := $(sort $(wildcard rtl/engine/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

# The top's bench
# tb/ holds the bench as locked at release 1.4. The changes since, the checks of
# RECORD_STALLED and REVISION 0x02, are kept as tests/bench/roif_tb.patch and applied to a copy
# under build/bench, which the top's design files name.
BENCH_PATCH := tests/bench/roif_tb.patch
BENCH_DIR := $(BUILD)/bench
BENCH_STAMP := $(BENCH_DIR)/tb/patched.txt

.PHONY: bench-src
bench-src: $(BENCH_STAMP)

$(BENCH_STAMP): $(BENCH_PATCH) $(wildcard tb/*)
	@rm -rf $(BENCH_DIR)/tb
	@mkdir -p $(BENCH_DIR)
	cp -r tb $(BENCH_DIR)/
	patch -p1 -s --fuzz=0 -d $(BENCH_DIR) < $(BENCH_PATCH)
	@echo "$(BENCH_PATCH)" > $@

# Constraints, one file for each level and mode
ENGINE_SDC_FUNC := constraints/$(ENGINE)_func.sdc
ENGINE_SDC_SHIFT := constraints/$(ENGINE)_shift.sdc
TOP_SDC_FUNC := constraints/$(TOP)_func.sdc
TOP_SDC_SHIFT := constraints/$(TOP)_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# Netlists
# ENGINE_PARAMETERS (NAME=VALUE words) overrides the engine's defaults for a trial run,
# together with a SYNTH_DIR of its own.
ENGINE_PARAMETERS ?=
ENGINE_SYNTH_DIR ?= $(BUILD)/$(ENGINE)/synth
TOP_SYNTH_DIR ?= $(BUILD)/$(TOP)/synth
ENGINE_NETLIST := $(ENGINE_SYNTH_DIR)/$(ENGINE).v
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP).v

# Engine views from its layout, for the top
ENGINE_ABSTRACT_DIR := $(BUILD)/$(ENGINE)/abstract
ENGINE_LEF := $(ENGINE_ABSTRACT_DIR)/$(ENGINE).lef
ENGINE_LIB_SLOW := $(ENGINE_ABSTRACT_DIR)/$(ENGINE)_slow.lib
ENGINE_LIB_TYP := $(ENGINE_ABSTRACT_DIR)/$(ENGINE)_typ.lib
ENGINE_LIB_FAST := $(ENGINE_ABSTRACT_DIR)/$(ENGINE)_fast.lib

# Synthesis
synth: synth-engine synth-top
synth-engine: $(ENGINE_NETLIST)
synth-top: $(TOP_NETLIST)

$(ENGINE_NETLIST): $(RTL_COMMON) $(RTL_ENGINE) $(ENGINE_SDC_FUNC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(ENGINE) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) MACRO_LIBS="$(call sram_libs,$(ENGINE_SRAMS),slow_1p08V_125C)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) MACRO_LEFS="$(call sram_lefs,$(ENGINE_SRAMS))" \
	DONT_USE="$(SYNTH_DONT_USE)" PARAMETERS="$(ENGINE_PARAMETERS)" BLACKBOXES="" \
	RTL_FILES="$(RTL_COMMON) $(RTL_ENGINE)" SDC=$(ENGINE_SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call synthesize,$(@D))

# The engine stays a black box at the top. Its timing view is read once the layout has
# written one; until then synthesis guesses the times at its pins.
$(TOP_NETLIST): $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk \
                $(wildcard $(ENGINE_LIB_SLOW) $(ENGINE_LEF))
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(wildcard $(ENGINE_LIB_SLOW))" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS)) $(wildcard $(ENGINE_LEF))" \
	DONT_USE="$(SYNTH_DONT_USE)" PARAMETERS="" BLACKBOXES="$(ENGINE)" \
	RTL_FILES="$(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP)" SDC=$(TOP_SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call synthesize,$(@D))

# Equivalence of the engine's netlist with its RTL
# ENGINE_CHECKED_NETLIST names a later netlist of the engine, with SCAN=1 once its chains are stitched.
ENGINE_CHECKED_NETLIST ?= $(ENGINE_NETLIST)
SCAN ?= 0
equiv-engine: $(ENGINE_CHECKED_NETLIST)
	TOP=$(ENGINE) RTL_FILES="$(RTL_COMMON) $(RTL_ENGINE)" PARAMETERS="$(ENGINE_PARAMETERS)" \
	LIBS="$(STDCELL_LIB_SLOW) $(call sram_libs,$(ENGINE_SRAMS),slow_1p08V_125C)" \
	NETLIST=$(ENGINE_CHECKED_NETLIST) STAGES=$(ENGINE_SYNTH_DIR)/stages \
	WORK=$(BUILD)/$(ENGINE)/equivalence CLOCKS=clk SCAN=$(SCAN) BUDGET_S=1800 THREADS=$(THREADS) \
	$(EQUIV)

# Constraints against the synthesized netlists, before any layout
early-engine: $(ENGINE_NETLIST)
	signoff run signoff/$(ENGINE)_160.toml -j $(THREADS) --early $(ENGINE_NETLIST) --out $(BUILD)/signoff-early-engine

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP)_160.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(BUILD)/signoff-early-top

# Layout stages: floorplan-engine, place-engine, abstract-engine, floorplan-top, place-top
-include $(sort $(wildcard flow/*.mk))

# Sign-off of both levels from a clean checkout
# The engine's whole run comes first, since the top's levels check reads it, and only one
# whole run goes at a time. The project's own checks follow: hand-off views and their clocks,
# clock figures, flat timing, the reset's timing into the pattern tables, scan shift,
# four-state reset, electromigration, the strict antenna reading, the proofs behind the mutant
# survivors, the spare-cell report and the table reset bench.
# Every step runs, and the target fails if any of them failed.
signoff:
	status=0; \
	$(MAKE) signoff-engine || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k handoff check-handoff-clocks test-check-handoff-clocks clock-metrics-top flat-timing-top \
	  reset-timing-top verify antenna-strict-top prove-survivors spare-report test-table-reset || status=1; \
	exit $$status

# A release applies the sign-off's release bars, in which an open item fails
SIGNOFF_FLAGS ?=
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean-synth:
	rm -rf $(ENGINE_SYNTH_DIR) $(TOP_SYNTH_DIR) $(BUILD)/$(ENGINE)/equivalence

# Continuous integration
# The checks that every landing runs, in the order that fails soonest. The engine's flow
# stops at an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, and its last netlist is proved equal to the RTL.
.PHONY: ci ci-model ci-latency ci-bench ci-wrong-counters ci-flow ci-equiv ci-early ci-floorplan
CI := $(BUILD)/ci
CI_ENGINE_NETLIST := $(CI)/$(ENGINE)_stitched.v

ci: ci-model ci-latency ci-bench ci-wrong-counters test-table-reset ci-flow ci-equiv ci-early ci-floorplan

ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py --check

ci-latency:
	bash tests/run_fetch_latency.sh

# Synchronizer MTBF of both speed grades from a SPICE characterization of the flop, about five
# minutes on four cores (scripts/mtbf/README.rst)
.PHONY: mtbf
mtbf:
	python3 scripts/mtbf/characterize.py

# One engine's port traffic in the top's workload run beside the engine's own workload run
.PHONY: traffic
traffic:
	bash tests/traffic/run.sh

# The benches of each grade's configuration, and coverage and mutants at the 160 MHz grade
ci-bench: $(BENCH_STAMP)
	signoff run signoff/$(ENGINE)_160.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI)/bench-$(ENGINE)_160
	signoff run signoff/$(TOP)_160.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI)/bench-$(TOP)_160
	signoff run signoff/$(ENGINE).toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(ENGINE)
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(TOP)

# The CLIPPED_RECORDS, RECORD_STALLED and REVISION checks of the top's bench, on the sources and
# on eight wrong sources
ci-wrong-counters: $(BENCH_STAMP)
	bash tests/eco/run_wrong_counters.sh

ci-flow: $(BUILD)/$(ENGINE)/layout/5_scan_stitch.odb

$(CI_ENGINE_NETLIST): $(BUILD)/$(ENGINE)/layout/5_scan_stitch.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST_OUT=$@ $(PNR) flow/common/write_netlist.tcl > $(CI)/write_netlist.log 2>&1 \
	  || { tail -20 $(CI)/write_netlist.log; exit 1; }

ci-equiv: $(CI_ENGINE_NETLIST)
	$(MAKE) equiv-engine ENGINE_CHECKED_NETLIST=$(CI_ENGINE_NETLIST) SCAN=1

ci-early: $(BUILD)/$(ENGINE)/layout/5_scan_stitch.odb $(TOP_NETLIST)
	for config in $(ENGINE)_160 $(ENGINE); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --early $(BUILD)/$(ENGINE)/layout/5_scan_stitch.def \
	    --out $(CI)/early-$$config || exit 1; \
	done
	for config in $(TOP)_160 $(TOP); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(CI)/early-$$config || exit 1; \
	done

ci-floorplan: check-floorplan-engine check-floorplan-top test-check-floorplan
