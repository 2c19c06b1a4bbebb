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

# The patched RTL through the top's synthesis, with the engine's views once they are built,
# as the top's own
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk $(wildcard $(ENGINE_LIB_SLOW) $(ENGINE_LEF))
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(wildcard $(ENGINE_LIB_SLOW))" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS)) $(wildcard $(ENGINE_LEF))" \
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
ECO_START_DEF := $(TOP_FINAL).def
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
	python3 scripts/eco_cells.py $(ECO_START_DEF) $(ECO_FINAL).def --max-added 300 --max-removed 100 --max-moved 0 \
	  --json $(ECO_CELLS_REPORT)

# The cell count on deliberately wrong DEFs made from release 1.3's final top
test-eco-cells: $(ECO_START)
	bash tests/eco/test_eco_cells.sh $(ECO_START_DEF)

# The bench's new checks on the patched sources and on each wrong counter of tests/cases/eco
test-eco-bench:
	bash tests/eco/run_wrong_counters.sh

# The project's checks of the top, on the ECO's database
# They run the top's scripts on the ECO's views. The engine's flat views are the top's.
.PHONY: clock-metrics-eco flat-timing-eco scan-shift-eco antenna-strict-eco four-state-eco \
        em-run-eco electromigration-eco
ECO_FLAT := $(BUILD)/$(ECO_LEVEL)/flat
eco_flat_env = FLAT_DIR=$(ECO_FLAT) CONSTRAINTS=$(TOP_SDC_FUNC) CASE= \
               TOP_NETLIST=$(ECO_FLAT)/$(TOP).v TOP_SPEF=$(ECO_FLAT)/$(TOP).spef \
               ENGINE_NETLIST=$(TOP_FLAT)/$(ENGINE).v ENGINE_SPEF=$(TOP_FLAT)/$(ENGINE).spef
ECO_FLAT_VIEWS := $(ECO_FLAT)/$(TOP).v $(ECO_FLAT)/$(TOP).spef $(TOP_FLAT)/$(ENGINE).v $(TOP_FLAT)/$(ENGINE).spef

$(ECO_FLAT)/$(TOP).v $(ECO_FLAT)/$(TOP).spef &: $(ECO_FINAL).odb flow/common/flat_views.tcl
	@mkdir -p $(ECO_FLAT)
	LAYOUT_DIR=$(ECO_FLAT) DATABASE=$< NETLIST_OUT=$(ECO_FLAT)/$(TOP).v SPEF_OUT=$(ECO_FLAT)/$(TOP).spef \
	  $(PNR) flow/common/flat_views.tcl > $(ECO_FLAT)/$(TOP)_views.log 2>&1 || { tail -20 $(ECO_FLAT)/$(TOP)_views.log; exit 1; }

clock-metrics-eco: $(ECO_FLAT_VIEWS) scripts/clock_metrics.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@$(eco_flat_env) FLAT_CORNER=slow $(PNR) scripts/clock_metrics.tcl > $(ECO_FLAT)/clock_metrics.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|CANNOT|case:|engines|  |     )" $(ECO_FLAT)/clock_metrics.log; exit $$status

flat-timing-eco: $(ECO_FLAT_VIEWS) scripts/flat_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; for corner in slow fast; do \
	  $(eco_flat_env) FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $(ECO_FLAT)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  sed -n '/^corner/,$$p' $(ECO_FLAT)/flat_timing_$$corner.log | grep -v "^wrote "; \
	  grep -E "^(CANNOT|case:|\[INFO FLT-0002\])" $(ECO_FLAT)/flat_timing_$$corner.log; \
	done; exit $$worst

# Every chain shifted from the ports on the ECO's final netlist, as the patch stage's chain
# report and the final DEF give the chains
scan-shift-eco: $(ECO_FINAL).odb
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/$(ECO_LEVEL).v
	DATABASE=$(ECO_FINAL).odb NETLIST=$(SCAN_SHIFT)/$(ECO_LEVEL).v $(PNR) scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_SHIFT)/$(ECO_LEVEL)_netlist.log 2>&1 || { tail -5 $(SCAN_SHIFT)/$(ECO_LEVEL)_netlist.log; exit 2; }
	$(scan_shift) --top $(TOP) --netlist $(SCAN_SHIFT)/$(ECO_LEVEL).v --def $(ECO_FINAL).def \
	  --report $(ECO_LAYOUT)/reports/scan_chains.rpt $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)),--lef $(lef)) \
	  --block-netlist $(SCAN_ENGINE_NETLIST) --block-def $(SCAN_ENGINE_LAYOUT)/5_scan_stitch.def \
	  --block-report $(SCAN_ENGINE_REPORT) --work $(SCAN_SHIFT)/$(ECO_LEVEL)

antenna-strict-eco: $(ANTENNA_STRICT)/antenna_strict.drc $(ECO_GDS)
	rm -f $(ANTENNA_STRICT)/$(ECO_LEVEL).lyrdb
	klayout -b -r $< -rd input=$(abspath $(ECO_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_STRICT))/$(ECO_LEVEL).lyrdb -rd log=$(abspath $(ANTENNA_STRICT))/$(ECO_LEVEL)_deck.log \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_STRICT)/$(ECO_LEVEL).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/$(ECO_LEVEL).lyrdb --limit $(ANTENNA_STRICT_LIMIT)

four-state-eco: $(ECO_STAMP)
	DESIGN=designs/$(ECO_LEVEL).json sh scripts/four_state/run.sh $(FOUR_STATE)/eco "" \
	  "$(call simulate,$(FOUR_STATE)/eco/files.f,four_state_tb,1)"

EM_ECO_RUN = $(VERIFY)/em_$(EM_CORNER)_$(ECO_LEVEL)

em-run-eco: em-run-engine
	mkdir -p $(VERIFY)
	engine_mw=$$(python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  assert record["checks"]["power"]["status"] == "pass"; print(record["figures"]["power_mw"])' \
	  $(EM_ENGINE_RUN)/report.json) || { echo "no power of $(ENGINE) at $(EM_CORNER) in $(EM_ENGINE_RUN)"; exit 2; }; \
	printf 'include = "signoff/$(ECO_LEVEL).toml"\nname = "$(ECO_LEVEL)"\n\n[power]\ncorner = "$(EM_CORNER)"\nmacro_mw.$(ENGINE) = %s\n' \
	  "$$engine_mw" > $(EM_ECO_RUN).toml
	signoff run $(EM_ECO_RUN).toml --only power,ir --out $(EM_ECO_RUN) -j $(THREADS)

electromigration-eco: em-run-eco
	$(call electromigration,$(ECO_LEVEL),$(EM_ECO_RUN),$(call sram_lefs,$(TOP_SRAMS)) $(ENGINE_LEF))

# Clock arrival at the new registers against the kept registers of their unit; the new
# counter is held to the RECORDS counter, whose gated tree it copies
ECO_NEIGHBOURS := u_ring.u_register_file.u_clipped_records u_ring.u_register_file.u_records
.PHONY: clock-sinks-eco test-clock-sinks-eco
clock-sinks-eco: $(ECO_FLAT_VIEWS) scripts/eco_clock_sinks.tcl
	@$(eco_flat_env) FLAT_CORNER=slow NEW_REGISTERS=$(ECO_LAYOUT)/reports/eco_patch.rpt \
	  NEIGHBOURS="$(ECO_NEIGHBOURS)" $(PNR) scripts/eco_clock_sinks.tcl > $(ECO_FLAT)/clock_sinks.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|CANNOT|  |     )" $(ECO_FLAT)/clock_sinks.log; exit $$status

# The new registers held to the merger's own registers with no margin, which must fail
test-clock-sinks-eco: $(ECO_FLAT_VIEWS) scripts/eco_clock_sinks.tcl
	status=0; $(eco_flat_env) FLAT_CORNER=slow NEW_REGISTERS=$(ECO_LAYOUT)/reports/eco_patch.rpt \
	  NEIGHBOURS="u_ring.u_register_file.u_clipped_records u_merger" SINK_MARGIN=0.0 \
	  $(PNR) scripts/eco_clock_sinks.tcl > $(ECO_FLAT)/clock_sinks_test.log 2>&1 || status=$$?; \
	  grep -E "^(PASS|FAIL|CANNOT)" $(ECO_FLAT)/clock_sinks_test.log | head -3; test $$status -eq 1

# Sign-off of the ECO, after the engine's whole run, as the top's
ECO_SIGNOFF := $(BUILD)/signoff/$(ECO_LEVEL)
.PHONY: signoff-eco ci-eco early-eco
signoff-eco: $(ECO_FINAL).odb $(ECO_LAYOUT)/13_final_report.rpt $(ECO_GDS) $(ECO_NETLIST) $(ECO_STAMP)
	signoff run signoff/$(ECO_LEVEL).toml --out $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS)

early-eco: $(ECO_NETLIST) $(ECO_STAMP)
	signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) --early $(ECO_NETLIST) --out $(BUILD)/signoff-early-eco

# Continuous integration of the ECO: its bench on the patched sources, the bench's new checks
# against the wrong counters, and its constraints on the patched synthesized netlist
ci-eco: $(ECO_STAMP) $(ECO_NETLIST)
	signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(ECO_LEVEL)
	bash tests/eco/run_wrong_counters.sh
	signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS) --early $(ECO_NETLIST) --out $(CI)/early-$(ECO_LEVEL)

# The ECO from the committed files, and its project checks
.PHONY: eco eco-checks
eco: route-eco gds-eco eco-cells layout-image-eco

eco-checks: eco-cells test-eco-cells clock-metrics-eco flat-timing-eco clock-sinks-eco test-clock-sinks-eco \
            scan-shift-eco four-state-eco electromigration-eco antenna-strict-eco test-eco-bench \
            prove-survivors-eco

# Picture of the placement near the register file, with the patch's cells highlighted, for
# doc/images; the view draws highlights only in a session with the GUI, here off screen
.PHONY: layout-image-eco
layout-image-eco: $(ECO_FINAL).odb flow/$(ECO_LEVEL)/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def IMAGE=doc/images/$(ECO_LEVEL)_register_file.png \
	  IMAGE_RESOLUTION=0.4 BLOCK_LEFS=$(ENGINE_LEF) PATCH_REPORT=$(ECO_LAYOUT)/reports/eco_patch.rpt \
	  openroad -gui -no_init -no_splash -exit -threads $(THREADS) flow/$(ECO_LEVEL)/picture.tcl \
	  > $(ECO_LAYOUT)/logs/picture.log 2>&1 || { tail -5 $(ECO_LAYOUT)/logs/picture.log; exit 1; }

# Proofs behind the ECO's mutant survivors: in the ECO's draw, the arbiter's index bit (as in
# release 1.3's draw of the top) and the reset hold of the lookup's bin gate
.PHONY: prove-survivors-eco
ECO_SURVIVORS := arbiter_wrap_index lookup_bin_gates_open

prove-survivors-eco:
	$(prove_survivors) $(ECO_SURVIVORS)
