# ECO 1 of release 1.4: the counter of clipped records, made on the routed top of release 1.3
#
# The change is kept as patches for patch -p1 in eco/: the RTL, the reference model and the
# top's bench. They are applied to a copy under build/eco/src, which designs/roif_top_eco.json
# names, while rtl/, model/ and tb/ stay those of release 1.3, so that every target of the other
# .mk files still builds release 1.3. The ECO's synthesis runs the top's synthesis script
# unchanged on the copy.

.PHONY: eco-src synth-eco route-eco gds-eco

ECO_LEVEL := roif_top_eco
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_STAMP := $(ECO_SRC)/patched.txt

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(wildcard model/*.py tb/*)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "$(ECO_PATCHES)" > $@

ECO_RTL_TOP := $(addprefix $(ECO_SRC)/,$(RTL_TOP))
ECO_RTL_FILES := $(RTL_COMMON) $(RTL_ENGINE) $(ECO_RTL_TOP)

# The patched RTL through the top's synthesis, with the engine's views of release 1.3
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk $(ENGINE_LIB_SLOW) $(ENGINE_LEF)
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(ENGINE_LIB_SLOW)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS)) $(ENGINE_LEF)" \
	DONT_USE="$(SYNTH_DONT_USE)" PARAMETERS="" BLACKBOXES="$(ENGINE)" \
	RTL_FILES="$(ECO_RTL_FILES)" SDC=$(TOP_SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call synthesize,$(@D))

# The patch: the new netlist's cells that 1.3's netlist lacks, as a list for the layout
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
ECO_LIBERTY := $(STDCELL_LIB_SLOW) $(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(ENGINE_LIB_SLOW)

$(ECO_PATCH): $(TOP_NETLIST) $(ECO_NETLIST) scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --tcl $@ --json $(@D)/patch.json

# Layout stages on release 1.3's final top database
ECO_LAYOUT := $(BUILD)/$(ECO_LEVEL)/layout
ECO_START := $(TOP_FINAL).odb
eco_env = LAYOUT_DIR=$(ECO_LAYOUT) START_DATABASE=$(ECO_START) PATCH_LIST=$(ECO_PATCH) \
          CONSTRAINTS=$(TOP_SDC_FUNC) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT) ENGINE_ABSTRACT=$(ENGINE_ABSTRACT_DIR)
ECO_SCRIPTS := flow/$(TOP)/settings.tcl flow/$(ECO_LEVEL)/settings.tcl $(COMMON_LAYOUT)

$(ECO_LAYOUT)/1_patch.odb: $(ECO_START) $(ECO_PATCH) flow/$(ECO_LEVEL)/1_patch.tcl $(ECO_SCRIPTS)
	@rm -f $(@D)/logs/times.txt
	$(call layout_stage,$(ECO_LEVEL),1_patch,$(eco_env))
$(ECO_LAYOUT)/2_route.odb: $(ECO_LAYOUT)/1_patch.odb flow/$(ECO_LEVEL)/2_route.tcl
	$(call layout_stage,$(ECO_LEVEL),2_route,$(eco_env))
$(ECO_LAYOUT)/12_fill.odb: $(ECO_LAYOUT)/2_route.odb flow/$(ECO_LEVEL)/3_fill.tcl
	$(call layout_stage,$(ECO_LEVEL),3_fill,$(eco_env))

# The top's final report on the ECO's database
$(ECO_LAYOUT)/13_final_report.rpt: $(ECO_LAYOUT)/12_fill.odb flow/$(TOP)/13_final_report.tcl $(TOP_SCRIPTS_CLOCK)
	$(call layout_stage,$(TOP),13_final_report,$(eco_env),13_final_report)

# GDS, merged as the top's
ECO_FINAL := $(ECO_LAYOUT)/12_fill
ECO_GDS := $(ECO_LAYOUT)/$(TOP).gds
route-eco: $(ECO_FINAL).odb $(ECO_LAYOUT)/13_final_report.rpt
gds-eco: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL).odb flow/common/merge_gds.py $(TOP_ENGINE_GDS) $(ENGINE_LEF)
	@echo "$(ECO_LEVEL): gds"
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ECO_FINAL).def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--cells $(gds)) \
	  --out $@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# Logic cells that the ECO added, removed and moved against release 1.3's final top, with the
# ECO's own targets
.PHONY: eco-cells test-eco-cells test-eco-bench
ECO_CELLS_REPORT := $(ECO_LAYOUT)/reports/eco_cells.json

eco-cells: $(ECO_FINAL).odb
	python3 scripts/eco_cells.py $(TOP_FINAL).def $(ECO_FINAL).def --max-added 300 --max-removed 100 --max-moved 0 \
	  --json $(ECO_CELLS_REPORT)

# The cell count on deliberately wrong DEFs made from release 1.3's final top
test-eco-cells: $(TOP_FINAL).odb
	bash tests/eco/test_eco_cells.sh $(TOP_FINAL).def

# The bench's new checks on the patched sources and on each wrong counter of tests/cases/eco
test-eco-bench:
	bash tests/eco/run_wrong_counters.sh
