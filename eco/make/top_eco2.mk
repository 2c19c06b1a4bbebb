# ECO 2 of release 1.7: RECORD_STALLED and REVISION 0x01 as a metal-only change on the
# routed top of release 1.6
#
# The change is kept as patches for patch -p1 in eco/: the RTL, the reference model and the
# top's bench. They are applied to a copy under build/eco2/src, which designs/roif_top_eco2.json
# names, while rtl/, model/ and tb/ stay those of release 1.6, so that every target of the
# other .mk files still builds release 1.6. The ECO's synthesis runs the top's synthesis script
# unchanged on the copy.

.PHONY: eco2-src synth-eco2 eco2-connections

ECO2_LEVEL := roif_top_eco2
ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO2_STAMP := $(ECO2_SRC)/patched.txt

eco2-src: $(ECO2_STAMP)

$(ECO2_STAMP): $(ECO2_PATCHES) $(RTL_COMMON) $(RTL_ENGINE) $(RTL_TOP) $(wildcard model/*.py tb/*)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s --fuzz=0 -d $(ECO2_SRC) < $$patch || exit 1; done
	@echo "$(ECO2_PATCHES)" > $@

ECO2_RTL_TOP := $(addprefix $(ECO2_SRC)/,$(RTL_TOP))
ECO2_RTL_FILES := $(RTL_COMMON) $(RTL_ENGINE) $(ECO2_RTL_TOP)

# The patched RTL through the top's synthesis, against the engine's views
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

synth-eco2: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_STAMP) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk $(wildcard $(ENGINE_LIB_SLOW) $(ENGINE_LEF))
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(wildcard $(ENGINE_LIB_SLOW))" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS)) $(wildcard $(ENGINE_LEF))" \
	DONT_USE="$(SYNTH_DONT_USE)" PARAMETERS="" BLACKBOXES="$(ENGINE)" \
	RTL_FILES="$(ECO2_RTL_FILES)" SDC=$(TOP_SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call synthesize,$(@D))

# The connections to change: the revision ties to move and the terms to OR in, derived from
# the base netlist and the resynthesized one
ECO2_CONNECTIONS := $(ECO2_BUILD)/connections/connections.tcl
ECO2_LIBERTY := $(STDCELL_LIB_SLOW) $(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(ENGINE_LIB_SLOW)

eco2-connections: $(ECO2_CONNECTIONS)

$(ECO2_CONNECTIONS): $(TOP_NETLIST) $(ECO2_NETLIST) scripts/eco_connections.py
	@mkdir -p $(@D)
	python3 scripts/eco_connections.py --old $(TOP_NETLIST) --new $(ECO2_NETLIST) \
	  $(foreach lib,$(ECO2_LIBERTY),--liberty $(lib)) --tcl $@ --json $(@D)/connections.json

# Layout stages on release 1.6's final top database
ECO2_LAYOUT := $(BUILD)/$(ECO2_LEVEL)/layout
ECO2_START := $(TOP_FINAL).odb
ECO2_START_DEF := $(TOP_FINAL).def
eco2_env = LAYOUT_DIR=$(ECO2_LAYOUT) START_DATABASE=$(ECO2_START) CONNECTIONS=$(ECO2_CONNECTIONS) \
           CONSTRAINTS=$(TOP_SDC_FUNC) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT) ENGINE_ABSTRACT=$(ENGINE_ABSTRACT_DIR)
ECO2_SCRIPTS := flow/$(TOP)/settings.tcl flow/$(ECO2_LEVEL)/settings.tcl $(COMMON_LAYOUT)

$(ECO2_LAYOUT)/1_connect.odb: $(ECO2_START) $(ECO2_CONNECTIONS) flow/$(ECO2_LEVEL)/1_connect.tcl $(ECO2_SCRIPTS)
	@rm -f $(@D)/logs/times.txt
	$(call layout_stage,$(ECO2_LEVEL),1_connect,$(eco2_env))
$(ECO2_LAYOUT)/2_route_alone.def: $(ECO2_LAYOUT)/1_connect.odb flow/$(ECO2_LEVEL)/2_route.tcl
	$(call layout_stage,$(ECO2_LEVEL),2_route,$(eco2_env))
$(ECO2_LAYOUT)/2_route.def: $(ECO2_LAYOUT)/2_route_alone.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(ECO2_LAYOUT)/1_connect.def --routed $< \
	  --nets $(ECO2_LAYOUT)/reports/eco_changed_nets.txt --out $@
$(ECO2_LAYOUT)/12_fill.odb: $(ECO2_LAYOUT)/2_route.def flow/$(ECO2_LEVEL)/3_final.tcl
	$(call layout_stage,$(ECO2_LEVEL),3_final,$(eco2_env))

# The top's final report on the ECO's database
$(ECO2_LAYOUT)/13_final_report.rpt: $(ECO2_LAYOUT)/12_fill.odb flow/$(TOP)/13_final_report.tcl $(TOP_SCRIPTS_CLOCK)
	$(call layout_stage,$(TOP),13_final_report,$(eco2_env),13_final_report)

# GDS, merged as the top's
ECO2_FINAL := $(ECO2_LAYOUT)/12_fill
ECO2_GDS := $(ECO2_LAYOUT)/$(TOP).gds

$(ECO2_GDS): $(ECO2_FINAL).odb flow/common/merge_gds.py $(TOP_ENGINE_GDS) $(ENGINE_LEF)
	@echo "$(ECO2_LEVEL): gds"
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ECO2_FINAL).def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--cells $(gds)) \
	  --out $@ > $(ECO2_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: route-eco2 gds-eco2
route-eco2: $(ECO2_FINAL).odb $(ECO2_LAYOUT)/13_final_report.rpt
gds-eco2: $(ECO2_GDS)

# The project's checks of the top, on the ECO's database
# They run the top's scripts on the ECO's views. The engines' flat views are the top's, since
# the engines' layouts are release 1.6's.
.PHONY: clock-metrics-eco2 flat-timing-eco2 scan-shift-eco2 antenna-strict-eco2 four-state-eco2 \
        em-run-eco2 electromigration-eco2
ECO2_FLAT := $(BUILD)/$(ECO2_LEVEL)/flat
eco2_flat_env = FLAT_DIR=$(ECO2_FLAT) CONSTRAINTS=$(TOP_SDC_FUNC) CASE= \
                TOP_NETLIST=$(ECO2_FLAT)/$(TOP).v TOP_SPEF=$(ECO2_FLAT)/$(TOP).spef \
                ENGINE_NETLIST=$(TOP_FLAT)/$(ENGINE).v ENGINE_SPEF=$(TOP_FLAT)/$(ENGINE).spef
ECO2_FLAT_VIEWS := $(ECO2_FLAT)/$(TOP).v $(ECO2_FLAT)/$(TOP).spef $(TOP_FLAT)/$(ENGINE).v $(TOP_FLAT)/$(ENGINE).spef

$(ECO2_FLAT)/$(TOP).v $(ECO2_FLAT)/$(TOP).spef &: $(ECO2_FINAL).odb flow/common/flat_views.tcl
	@mkdir -p $(ECO2_FLAT)
	LAYOUT_DIR=$(ECO2_FLAT) DATABASE=$< NETLIST_OUT=$(ECO2_FLAT)/$(TOP).v SPEF_OUT=$(ECO2_FLAT)/$(TOP).spef \
	  $(PNR) flow/common/flat_views.tcl > $(ECO2_FLAT)/$(TOP)_views.log 2>&1 || { tail -20 $(ECO2_FLAT)/$(TOP)_views.log; exit 1; }

clock-metrics-eco2: $(ECO2_FLAT_VIEWS) scripts/clock_metrics.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@$(eco2_flat_env) FLAT_CORNER=slow $(PNR) scripts/clock_metrics.tcl > $(ECO2_FLAT)/clock_metrics.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|CANNOT|case:|engines|  |     )" $(ECO2_FLAT)/clock_metrics.log; exit $$status

flat-timing-eco2: $(ECO2_FLAT_VIEWS) scripts/flat_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; for corner in slow fast; do \
	  $(eco2_flat_env) FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $(ECO2_FLAT)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  sed -n '/^corner/,$$p' $(ECO2_FLAT)/flat_timing_$$corner.log | grep -v "^wrote "; \
	  grep -E "^(CANNOT|case:|\[INFO FLT-0002\])" $(ECO2_FLAT)/flat_timing_$$corner.log; \
	done; exit $$worst

# Every chain shifted from the ports on the ECO's final netlist. The ECO joins no flop, so the
# chains are those of release 1.6's stitch stage.
scan-shift-eco2:
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/$(ECO2_LEVEL).v
	DATABASE=$(ECO2_FINAL).odb NETLIST=$(SCAN_SHIFT)/$(ECO2_LEVEL).v $(PNR) scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_SHIFT)/$(ECO2_LEVEL)_netlist.log 2>&1 || { tail -5 $(SCAN_SHIFT)/$(ECO2_LEVEL)_netlist.log; exit 2; }
	$(scan_shift) --top $(TOP) --netlist $(SCAN_SHIFT)/$(ECO2_LEVEL).v --def $(SCAN_TOP_LAYOUT)/5_scan_stitch.def \
	  --report $(SCAN_TOP_LAYOUT)/reports/scan_chains.rpt $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)),--lef $(lef)) \
	  --block-netlist $(SCAN_ENGINE_NETLIST) --block-def $(SCAN_ENGINE_LAYOUT)/5_scan_stitch.def \
	  --block-report $(SCAN_ENGINE_REPORT) --work $(SCAN_SHIFT)/$(ECO2_LEVEL)

antenna-strict-eco2: $(ANTENNA_STRICT)/antenna_strict.drc
	rm -f $(ANTENNA_STRICT)/$(ECO2_LEVEL).lyrdb
	klayout -b -r $< -rd input=$(abspath $(ECO2_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_STRICT))/$(ECO2_LEVEL).lyrdb -rd log=$(abspath $(ANTENNA_STRICT))/$(ECO2_LEVEL)_deck.log \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_STRICT)/$(ECO2_LEVEL).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/$(ECO2_LEVEL).lyrdb --limit $(ANTENNA_STRICT_LIMIT)

four-state-eco2: $(ECO2_STAMP)
	DESIGN=designs/$(TOP)_160_eco2.json sh scripts/four_state/run.sh $(FOUR_STATE)/eco2 "" \
	  "$(call simulate,$(FOUR_STATE)/eco2/files.f,four_state_tb,1)"

EM_ECO2_RUN = $(VERIFY)/em_$(EM_CORNER)_$(ECO2_LEVEL)

em-run-eco2: em-run-engine
	mkdir -p $(VERIFY)
	engine_mw=$$(python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  assert record["checks"]["power"]["status"] == "pass"; print(record["figures"]["power_mw"])' \
	  $(EM_ENGINE_RUN)/report.json) || { echo "no power of $(ENGINE) at $(EM_CORNER) in $(EM_ENGINE_RUN)"; exit 2; }; \
	printf 'include = "signoff/$(TOP)_160_eco2.toml"\nname = "$(TOP)_160_eco2"\n\n[power]\ncorner = "$(EM_CORNER)"\nmacro_mw.$(ENGINE) = %s\n' \
	  "$$engine_mw" > $(EM_ECO2_RUN).toml
	signoff run $(EM_ECO2_RUN).toml --only power,ir --out $(EM_ECO2_RUN) -j $(THREADS)

electromigration-eco2: em-run-eco2
	python3 scripts/electromigration.py --config signoff/$(TOP)_160_eco2.toml --run $(EM_ECO2_RUN) \
	  --corner $(EM_CORNER) --tech-lef $(TECH_LEF) $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)) $(ENGINE_LEF),--macro-lef $(lef))

# Picture of the stall bit's path across the top, with the used spares marked, for doc/images
.PHONY: layout-image-eco2
layout-image-eco2: $(ECO2_FINAL).odb scripts/eco_picture.py scripts/spare_picture.py
	@mkdir -p doc/images
	python3 scripts/eco_picture.py --def $(ECO2_FINAL).def --base $(TOP_FINAL).def --lef $(ENGINE_LEF) \
	  --nets $(ECO2_LAYOUT)/reports/eco_changed_nets.txt --width 900 --out doc/images/$(ECO2_LEVEL)_stall_path.png

# Sign-off of the ECO at both grades, after the engine's whole run of each grade
ECO2_SIGNOFF_CONFIGS := $(TOP)_160_eco2 $(TOP)_eco2
.PHONY: signoff-eco2 early-eco2 ci-eco2 eco2 eco2-checks
signoff-eco2: $(ECO2_FINAL).odb $(ECO2_LAYOUT)/13_final_report.rpt $(ECO2_GDS) $(ECO2_NETLIST) $(ECO2_STAMP)
	status=0; \
	for config in $(ECO2_SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

early-eco2: $(ECO2_NETLIST) $(ECO2_STAMP)
	signoff run signoff/$(TOP)_160_eco2.toml -j $(THREADS) --early $(ECO2_NETLIST) --out $(BUILD)/signoff-early-eco2

# Continuous integration of the ECO: its bench on the patched sources, the bench's new checks
# against the wrong patches, and its constraints on the resynthesized netlist
ci-eco2: $(ECO2_STAMP) $(ECO2_NETLIST)
	python3 $(ECO2_SRC)/model/test_model.py
	signoff run signoff/$(TOP)_160_eco2.toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(ECO2_LEVEL)
	bash tests/eco2/run_wrong_patches.sh
	signoff run signoff/$(TOP)_160_eco2.toml -j $(THREADS) --early $(ECO2_NETLIST) --out $(CI)/early-$(ECO2_LEVEL)

# The ECO from the committed files, and its project checks
eco2: route-eco2 gds-eco2 handoff-eco2 layout-image-eco2

eco2-checks: clock-metrics-eco2 flat-timing-eco2 scan-shift-eco2 four-state-eco2 electromigration-eco2 \
             antenna-strict-eco2 spare-report-eco gds-compare test-gds-compare test-eco2-bench test-eco2-scripts \
             prove-survivors-eco2

# Setup and hold through the ECO's nets on the final report's wires
$(ECO2_LAYOUT)/reports/eco_paths.rpt: $(ECO2_LAYOUT)/13_final_report.rpt flow/$(ECO2_LEVEL)/4_paths.tcl
	$(call layout_stage,$(ECO2_LEVEL),4_paths,$(eco2_env))
route-eco2: $(ECO2_LAYOUT)/reports/eco_paths.rpt

# The connection and splice scripts on wrong inputs made from the ECO's own files
.PHONY: test-eco2-scripts
test-eco2-scripts: $(ECO2_CONNECTIONS) $(ECO2_LAYOUT)/2_route.def
	BUILD=$(BUILD) OLD=$(TOP_NETLIST) NEW=$(ECO2_NETLIST) LAYOUT=$(ECO2_LAYOUT) LIBERTY="$(ECO2_LIBERTY)" \
	  sh scripts/test_eco_scripts.sh

# Proofs behind the ECO's mutant survivors: the draw of roif_top_160_eco2 leaves the arbiter's
# index bit, the lookup's bin gate and the judge's verdict reset (the last proved equivalent by
# sign-off too). Their units are files that the ECO's patches leave as they are, so the proofs
# run on rtl/.
.PHONY: prove-survivors-eco2
ECO2_SURVIVORS := arbiter_wrap_index lookup_bin_gates_open judge_verdict_newer_reset

prove-survivors-eco2:
	for file in rtl/top/bank_arbiter.sv rtl/engine/engine_lookup.sv rtl/top/head_judge.sv; do \
	  cmp -s $$file $(ECO2_SRC)/$$file || { echo "$$file differs in the ECO's sources"; exit 2; }; \
	done
	$(prove_survivors) $(ECO2_SURVIVORS)
