# ECO 3 of release 1.8: the engines' reset copy taken on a clk edge, and REVISION 0x02, as a
# metal-only change on the routed top of release 1.7
#
# The patches in eco/ that start with eco3_ go onto ECO 2's patched copy, under build/eco3/src,
# which designs/roif_top_eco3.json names. The ECO's synthesis runs the top's synthesis script
# unchanged on that copy.

.PHONY: eco3-src synth-eco3

ECO3_LEVEL := roif_top_eco3
ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_tb.patch
ECO3_STAMP := $(ECO3_SRC)/patched.txt

eco3-src: $(ECO3_STAMP)

$(ECO3_STAMP): $(ECO3_PATCHES) $(ECO2_STAMP)
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -s --fuzz=0 -d $(ECO3_SRC) < $$patch || exit 1; done
	@echo "$(ECO2_PATCHES) $(ECO3_PATCHES)" > $@

ECO3_RTL_TOP := $(addprefix $(ECO3_SRC)/,$(RTL_TOP))
ECO3_RTL_FILES := $(RTL_COMMON) $(RTL_ENGINE) $(ECO3_RTL_TOP)

# The patched RTL through the top's synthesis, against the engine's views
ECO3_SYNTH_DIR := $(ECO3_BUILD)/synth
ECO3_NETLIST := $(ECO3_SYNTH_DIR)/$(TOP).v

synth-eco3: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(ECO3_STAMP) $(TOP_SDC_FUNC) tools/synth.tcl tools/tools.mk $(wildcard $(ENGINE_LIB_SLOW) $(ENGINE_LEF))
	@mkdir -p $(@D)
	@rm -f $@
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) \
	MACRO_LIBS="$(call sram_libs,$(TOP_SRAMS),slow_1p08V_125C) $(wildcard $(ENGINE_LIB_SLOW))" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) \
	MACRO_LEFS="$(call sram_lefs,$(TOP_SRAMS)) $(wildcard $(ENGINE_LEF))" \
	DONT_USE="$(SYNTH_DONT_USE)" PARAMETERS="" BLACKBOXES="$(ENGINE)" \
	RTL_FILES="$(ECO3_RTL_FILES)" SDC=$(TOP_SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(call synthesize,$(@D))

# Layout stages on release 1.7's final top database
# The routing and final stages are ECO 2's, on this ECO's folder.
ECO3_LAYOUT := $(BUILD)/$(ECO3_LEVEL)/layout
ECO3_START := $(ECO2_FINAL).odb
eco3_env = LAYOUT_DIR=$(ECO3_LAYOUT) START_DATABASE=$(ECO3_START) \
           CONSTRAINTS=$(TOP_SDC_FUNC) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT) ENGINE_ABSTRACT=$(ENGINE_ABSTRACT_DIR)

$(ECO3_LAYOUT)/1_connect.odb: $(ECO3_START) flow/$(ECO3_LEVEL)/1_connect.tcl flow/$(TOP)/settings.tcl $(COMMON_LAYOUT)
	@rm -f $(@D)/logs/times.txt
	$(call layout_stage,$(ECO3_LEVEL),1_connect,$(eco3_env))
$(ECO3_LAYOUT)/2_route_alone.def: $(ECO3_LAYOUT)/1_connect.odb flow/$(ECO2_LEVEL)/2_route.tcl flow/$(ECO2_LEVEL)/settings.tcl
	$(call layout_stage,$(ECO2_LEVEL),2_route,$(eco3_env))
$(ECO3_LAYOUT)/2_route.def: $(ECO3_LAYOUT)/2_route_alone.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(ECO3_LAYOUT)/1_connect.def --routed $< \
	  --nets $(ECO3_LAYOUT)/reports/eco_changed_nets.txt --out $@
$(ECO3_LAYOUT)/12_fill.odb: $(ECO3_LAYOUT)/2_route.def flow/$(ECO2_LEVEL)/3_final.tcl
	$(call layout_stage,$(ECO2_LEVEL),3_final,$(eco3_env))

# The top's final report on the ECO's database
$(ECO3_LAYOUT)/13_final_report.rpt: $(ECO3_LAYOUT)/12_fill.odb flow/$(TOP)/13_final_report.tcl $(TOP_SCRIPTS_CLOCK)
	$(call layout_stage,$(TOP),13_final_report,$(eco3_env),13_final_report)

# Setup and hold through the changed pins on the final report's wires
$(ECO3_LAYOUT)/reports/eco_paths.rpt: $(ECO3_LAYOUT)/13_final_report.rpt flow/$(ECO3_LEVEL)/4_paths.tcl
	$(call layout_stage,$(ECO3_LEVEL),4_paths,$(eco3_env))

# GDS, merged as the top's
ECO3_FINAL := $(ECO3_LAYOUT)/12_fill
ECO3_GDS := $(ECO3_LAYOUT)/$(TOP).gds

$(ECO3_GDS): $(ECO3_FINAL).odb flow/common/merge_gds.py $(TOP_ENGINE_GDS) $(ENGINE_LEF)
	@echo "$(ECO3_LEVEL): gds"
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ECO3_FINAL).def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--cells $(gds)) \
	  --out $@ > $(ECO3_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO3_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: route-eco3 gds-eco3
route-eco3: $(ECO3_FINAL).odb $(ECO3_LAYOUT)/13_final_report.rpt $(ECO3_LAYOUT)/reports/eco_paths.rpt
gds-eco3: $(ECO3_GDS)

# The project's checks of the top, on the ECO's database
# The engines' flat views are the top's, since the engines' layouts are release 1.6's.
.PHONY: clock-metrics-eco3 flat-timing-eco3 scan-shift-eco3 antenna-strict-eco3 four-state-eco3 \
        em-run-eco3 electromigration-eco3 reset-timing-eco3 reset-timing-eco2
ECO3_FLAT := $(BUILD)/$(ECO3_LEVEL)/flat
eco3_flat_env = FLAT_DIR=$(ECO3_FLAT) CONSTRAINTS=$(TOP_SDC_FUNC) CASE= \
                TOP_NETLIST=$(ECO3_FLAT)/$(TOP).v TOP_SPEF=$(ECO3_FLAT)/$(TOP).spef \
                ENGINE_NETLIST=$(TOP_FLAT)/$(ENGINE).v ENGINE_SPEF=$(TOP_FLAT)/$(ENGINE).spef
ECO3_FLAT_VIEWS := $(ECO3_FLAT)/$(TOP).v $(ECO3_FLAT)/$(TOP).spef $(TOP_FLAT)/$(ENGINE).v $(TOP_FLAT)/$(ENGINE).spef

$(ECO3_FLAT)/$(TOP).v $(ECO3_FLAT)/$(TOP).spef &: $(ECO3_FINAL).odb flow/common/flat_views.tcl
	@mkdir -p $(ECO3_FLAT)
	LAYOUT_DIR=$(ECO3_FLAT) DATABASE=$< NETLIST_OUT=$(ECO3_FLAT)/$(TOP).v SPEF_OUT=$(ECO3_FLAT)/$(TOP).spef \
	  $(PNR) flow/common/flat_views.tcl > $(ECO3_FLAT)/$(TOP)_views.log 2>&1 || { tail -20 $(ECO3_FLAT)/$(TOP)_views.log; exit 1; }

clock-metrics-eco3: $(ECO3_FLAT_VIEWS) scripts/clock_metrics.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@$(eco3_flat_env) FLAT_CORNER=slow $(PNR) scripts/clock_metrics.tcl > $(ECO3_FLAT)/clock_metrics.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|CANNOT|case:|engines|  |     )" $(ECO3_FLAT)/clock_metrics.log; exit $$status

flat-timing-eco3: $(ECO3_FLAT_VIEWS) scripts/flat_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; for corner in slow fast; do \
	  $(eco3_flat_env) FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $(ECO3_FLAT)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  sed -n '/^corner/,$$p' $(ECO3_FLAT)/flat_timing_$$corner.log | grep -v "^wrote "; \
	  grep -E "^(CANNOT|case:|\[INFO FLT-0002\])" $(ECO3_FLAT)/flat_timing_$$corner.log; \
	done; exit $$worst

# The core reset's way into the pattern tables, through the registers' clear arcs
# scripts/reset_timing.tcl fails where a reset pin reaches a table macro's input without a
# clk register between, and where a path from the engines' reset copy misses setup or hold.
# On ECO 2's layout, release 1.7, it fails: that is the defect that ECO 3 mends.
reset_timing = for corner in slow fast; do \
	  $(1) FLAT_CORNER=$$corner $(PNR) scripts/reset_timing.tcl > $(2)/reset_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  grep -E "^(PASS|FAIL|CANNOT|  )" $(2)/reset_timing_$$corner.log; \
	done

reset-timing-eco3: $(ECO3_FLAT_VIEWS) scripts/reset_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; $(call reset_timing,$(eco3_flat_env),$(ECO3_FLAT)); exit $$worst

reset-timing-eco2: $(ECO2_FLAT_VIEWS) scripts/reset_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; $(call reset_timing,$(eco2_flat_env),$(ECO2_FLAT)); exit $$worst

# Every chain shifted from the ports on the ECO's final netlist. The ECO joins no flop and moves
# no scan pin, so the chains are those of release 1.6's stitch stage.
scan-shift-eco3:
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/$(ECO3_LEVEL).v
	DATABASE=$(ECO3_FINAL).odb NETLIST=$(SCAN_SHIFT)/$(ECO3_LEVEL).v $(PNR) scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_SHIFT)/$(ECO3_LEVEL)_netlist.log 2>&1 || { tail -5 $(SCAN_SHIFT)/$(ECO3_LEVEL)_netlist.log; exit 2; }
	$(scan_shift) --top $(TOP) --netlist $(SCAN_SHIFT)/$(ECO3_LEVEL).v --def $(SCAN_TOP_LAYOUT)/5_scan_stitch.def \
	  --report $(SCAN_TOP_LAYOUT)/reports/scan_chains.rpt $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)),--lef $(lef)) \
	  --block-netlist $(SCAN_ENGINE_NETLIST) --block-def $(SCAN_ENGINE_LAYOUT)/5_scan_stitch.def \
	  --block-report $(SCAN_ENGINE_REPORT) --work $(SCAN_SHIFT)/$(ECO3_LEVEL)

antenna-strict-eco3: $(ANTENNA_STRICT)/antenna_strict.drc
	rm -f $(ANTENNA_STRICT)/$(ECO3_LEVEL).lyrdb
	klayout -b -r $< -rd input=$(abspath $(ECO3_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_STRICT))/$(ECO3_LEVEL).lyrdb -rd log=$(abspath $(ANTENNA_STRICT))/$(ECO3_LEVEL)_deck.log \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_STRICT)/$(ECO3_LEVEL).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/$(ECO3_LEVEL).lyrdb --limit $(ANTENNA_STRICT_LIMIT)

four-state-eco3: $(ECO3_STAMP)
	DESIGN=designs/$(TOP)_160_eco3.json sh scripts/four_state/run.sh $(FOUR_STATE)/eco3 "" \
	  "$(call simulate,$(FOUR_STATE)/eco3/files.f,four_state_tb,1)"

EM_ECO3_RUN = $(VERIFY)/em_$(EM_CORNER)_$(ECO3_LEVEL)

em-run-eco3: em-run-engine
	mkdir -p $(VERIFY)
	engine_mw=$$(python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  assert record["checks"]["power"]["status"] == "pass"; print(record["figures"]["power_mw"])' \
	  $(EM_ENGINE_RUN)/report.json) || { echo "no power of $(ENGINE) at $(EM_CORNER) in $(EM_ENGINE_RUN)"; exit 2; }; \
	printf 'include = "signoff/$(TOP)_160_eco3.toml"\nname = "$(TOP)_160_eco3"\n\n[power]\ncorner = "$(EM_CORNER)"\nmacro_mw.$(ENGINE) = %s\n' \
	  "$$engine_mw" > $(EM_ECO3_RUN).toml
	signoff run $(EM_ECO3_RUN).toml --only power,ir --out $(EM_ECO3_RUN) -j $(THREADS)

electromigration-eco3: em-run-eco3
	python3 scripts/electromigration.py --config signoff/$(TOP)_160_eco3.toml --run $(EM_ECO3_RUN) \
	  --corner $(EM_CORNER) --tech-lef $(TECH_LEF) $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)) $(ENGINE_LEF),--macro-lef $(lef))

# The pattern tables through a core reset between clk edges, in the top's RTL: the bench must
# pass on the ECO's sources, and fail on release 1.7's and on a register file that sends table
# commands to a busy engine (tests/table_reset/README.rst)
.PHONY: test-table-reset
TABLE_RESET_WRONG := $(ECO3_BUILD)/wrong_table_to_busy_engine

test-table-reset: $(ECO3_STAMP) $(ECO2_STAMP) tests/cases/table_reset/wrong_table_to_busy_engine.patch
	bash tests/table_reset/run.sh $(ECO3_SRC)
	@rm -rf $(TABLE_RESET_WRONG)
	cp -r $(ECO3_SRC) $(TABLE_RESET_WRONG)
	patch -p1 -s --fuzz=0 -d $(TABLE_RESET_WRONG) < tests/cases/table_reset/wrong_table_to_busy_engine.patch
	@for tree in $(ECO2_SRC) $(TABLE_RESET_WRONG); do \
	  bash tests/table_reset/run.sh $$tree > $$tree.table_reset.log 2>&1; status=$$?; \
	  tail -1 $$tree.table_reset.log; \
	  if [ $$status -ne 1 ]; then echo "the table reset bench gave exit $$status on $$tree, not 1"; exit 1; fi; \
	done; echo "release 1.7's sources and the wrong register file fail the table reset bench, as they must"

# Sign-off of the ECO at both grades, after the engine's whole run of each grade
ECO3_SIGNOFF_CONFIGS := $(TOP)_160_eco3 $(TOP)_eco3
.PHONY: signoff-eco3 early-eco3 ci-eco3 eco3 eco3-checks
signoff-eco3: $(ECO3_FINAL).odb $(ECO3_LAYOUT)/13_final_report.rpt $(ECO3_GDS) $(ECO3_NETLIST) $(ECO3_STAMP)
	status=0; \
	for config in $(ECO3_SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

early-eco3: $(ECO3_NETLIST) $(ECO3_STAMP)
	signoff run signoff/$(TOP)_160_eco3.toml -j $(THREADS) --early $(ECO3_NETLIST) --out $(BUILD)/signoff-early-eco3

# Continuous integration of the ECO: its bench on the patched sources, the table reset bench,
# and its constraints on the resynthesized netlist
ci-eco3: $(ECO3_STAMP) $(ECO3_NETLIST)
	python3 $(ECO3_SRC)/model/test_model.py
	signoff run signoff/$(TOP)_160_eco3.toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(ECO3_LEVEL)
	signoff run signoff/$(TOP)_eco3.toml -j $(THREADS) --only lock,design,bench --out $(CI)/bench-$(TOP)_eco3
	$(MAKE) test-table-reset
	signoff run signoff/$(TOP)_160_eco3.toml -j $(THREADS) --early $(ECO3_NETLIST) --out $(CI)/early-$(ECO3_LEVEL)

# The ECO from the committed files, and its project checks
eco3: route-eco3 gds-eco3 handoff-eco3

eco3-checks: clock-metrics-eco3 flat-timing-eco3 reset-timing-eco3 scan-shift-eco3 four-state-eco3 \
             electromigration-eco3 antenna-strict-eco3 spare-report-eco3 gds-compare-eco3 test-table-reset

# Spare report on the ECO's database against release 1.6's, and the mask layers that changed
# against release 1.6 and release 1.7
.PHONY: spare-report-eco3 gds-compare-eco3
spare-report-eco3:
	@mkdir -p $(SPARE_REPORT)
	$(spare_report) --level $(TOP) --def $(ECO3_FINAL).def --base $(TOP_FINAL).def --lef $(ENGINE_LEF) \
	  --json $(SPARE_REPORT)/$(ECO3_LEVEL).json --inventory $(SPARE_REPORT)/$(ECO3_LEVEL).csv \
	  > $(SPARE_REPORT)/$(ECO3_LEVEL).txt; status=$$?; cat $(SPARE_REPORT)/$(ECO3_LEVEL).txt; exit $$status

gds-compare-eco3:
	@mkdir -p $(GDS_COMPARE)
	status=0; \
	for base in $(TOP_GDS):release_1_6 $(ECO2_GDS):release_1_7; do \
	  file=$${base%%:*}; name=$${base##*:}; \
	  $(KLAYOUT_PYTHON) scripts/gds_compare.py --base $$file --eco $(ECO3_GDS) --top $(TOP) \
	    --json $(GDS_COMPARE)/$(ECO3_LEVEL)_$$name.json > $(GDS_COMPARE)/$(ECO3_LEVEL)_$$name.txt || status=1; \
	  echo "against $$name:"; cat $(GDS_COMPARE)/$(ECO3_LEVEL)_$$name.txt; \
	done; exit $$status
