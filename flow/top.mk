# Top stages after placement: clock trunk and tree, routing, fill, reports, GDS and sign-off
#
# The stages run as those of layout.mk (layout_stage, top_env), each from the previous
# stage's database.

.PHONY: reset-timing-top test-table-reset cts-top spares-top global-route-top route-top gds-top signoff-top signoff-slack-top \
        clock-metrics-top flat-timing-top

TOP_FINAL := $(TOP_LAYOUT)/12_fill
TOP_FINAL_REPORT := $(TOP_LAYOUT)/13_final_report.rpt
TOP_GDS := $(TOP_LAYOUT)/$(TOP).gds
TOP_SIGNOFF := $(BUILD)/signoff/$(TOP)
TOP_SCRIPTS_CLOCK := flow/$(TOP)/settings.tcl flow/$(TOP)/clock_taps.tcl

cts-top: $(TOP_LAYOUT)/9_clock_repair.odb
spares-top: $(TOP_LAYOUT)/9_spares.odb
global-route-top: $(TOP_LAYOUT)/10_global_route.odb
route-top: $(TOP_FINAL).odb $(TOP_FINAL_REPORT)
gds-top: $(TOP_GDS)

# The tree and everything after it time the top at slow and fast, with the engine's views
# of both corners.
$(TOP_LAYOUT)/7_clock_trunk.odb: $(TOP_LAYOUT)/6_detail_place.odb flow/$(TOP)/7_clock_trunk.tcl
	$(call layout_stage,$(TOP),7_clock_trunk,$(top_env))
$(TOP_LAYOUT)/8_clock_tree.odb: $(TOP_LAYOUT)/7_clock_trunk.odb flow/$(TOP)/8_clock_tree.tcl \
                                $(TOP_SCRIPTS_CLOCK) $(ENGINE_LIB_FAST)
	$(call layout_stage,$(TOP),8_clock_tree,$(top_env))
$(TOP_LAYOUT)/9_clock_repair.odb: $(TOP_LAYOUT)/8_clock_tree.odb flow/$(TOP)/9_clock_repair.tcl $(TOP_SDC_SHIFT) \
                                  flow/$(TOP)/sram_inputs.tcl
	$(call layout_stage,$(TOP),9_clock_repair,$(top_env) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT))
$(TOP_LAYOUT)/9_spares.odb: $(TOP_LAYOUT)/9_clock_repair.odb flow/$(TOP)/9_spares.tcl flow/common/spares.tcl
	$(call layout_stage,$(TOP),9_spares,$(top_env))
$(TOP_LAYOUT)/10_global_route.odb: $(TOP_LAYOUT)/9_spares.odb flow/$(TOP)/10_global_route.tcl
	$(call layout_stage,$(TOP),10_global_route,$(top_env) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT))
$(TOP_LAYOUT)/11_detail_route.odb: $(TOP_LAYOUT)/10_global_route.odb flow/$(TOP)/11_detail_route.tcl \
                                   flow/$(TOP)/sram_inputs.tcl flow/$(TOP)/roi_hold_pads.tcl
	$(call layout_stage,$(TOP),11_detail_route,$(top_env) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT))
$(TOP_FINAL).odb: $(TOP_LAYOUT)/11_detail_route.odb flow/$(TOP)/12_fill.tcl
	$(call layout_stage,$(TOP),12_fill,$(top_env))
$(TOP_FINAL_REPORT): $(TOP_FINAL).odb flow/$(TOP)/13_final_report.tcl $(TOP_SCRIPTS_CLOCK)
	$(call layout_stage,$(TOP),13_final_report,$(top_env) SHIFT_CONSTRAINTS=$(TOP_SDC_SHIFT))

# GDS: the routed DEF with the layouts of the kit's cells, the SRAMs and the engine
# The reader takes LEF paths from the DEF's folder, so the engine's views go by full path.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_ENGINE_GDS := $(BUILD)/$(ENGINE)/layout/$(ENGINE).gds
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1) $(KIT)/sg13g2_sram/$(1)/$(2).$(1)))
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach name,$(TOP_SRAMS),$(call kit_view,lef,$(name))) $(abspath $(ENGINE_LEF))
TOP_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                 $(foreach name,$(TOP_SRAMS),$(call kit_view,gds,$(name))) $(abspath $(TOP_ENGINE_GDS))

$(TOP_GDS): $(TOP_FINAL).odb flow/common/merge_gds.py $(TOP_ENGINE_GDS) $(ENGINE_LEF)
	@echo "$(TOP): gds"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(TOP_FINAL).def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--cells $(gds)) \
	  --out $@ > $(TOP_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(TOP_LAYOUT)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(TOP_LAYOUT)/logs/times.txt

# Both levels as one design: each level's netlist and parasitics from its final database
# CASE names a wrong-input case of tests/cases to apply before the figures are taken.
TOP_FLAT := $(BUILD)/$(TOP)/flat
CASE ?=
TOP_FLAT_VIEWS := $(TOP_FLAT)/$(TOP).v $(TOP_FLAT)/$(TOP).spef $(TOP_FLAT)/$(ENGINE).v $(TOP_FLAT)/$(ENGINE).spef
flat_env = FLAT_DIR=$(TOP_FLAT) CONSTRAINTS=$(TOP_SDC_FUNC) CASE=$(CASE) \
           TOP_NETLIST=$(TOP_FLAT)/$(TOP).v TOP_SPEF=$(TOP_FLAT)/$(TOP).spef \
           ENGINE_NETLIST=$(TOP_FLAT)/$(ENGINE).v ENGINE_SPEF=$(TOP_FLAT)/$(ENGINE).spef

$(TOP_FLAT)/$(TOP).v $(TOP_FLAT)/$(TOP).spef &: $(TOP_FINAL).odb flow/common/flat_views.tcl
	@mkdir -p $(TOP_FLAT)
	LAYOUT_DIR=$(TOP_FLAT) DATABASE=$< NETLIST_OUT=$(TOP_FLAT)/$(TOP).v SPEF_OUT=$(TOP_FLAT)/$(TOP).spef \
	  $(PNR) flow/common/flat_views.tcl > $(TOP_FLAT)/$(TOP)_views.log 2>&1 || { tail -20 $(TOP_FLAT)/$(TOP)_views.log; exit 1; }
$(TOP_FLAT)/$(ENGINE).v $(TOP_FLAT)/$(ENGINE).spef &: $(BUILD)/$(ENGINE)/layout/10_fill.odb flow/common/flat_views.tcl
	@mkdir -p $(TOP_FLAT)
	LAYOUT_DIR=$(TOP_FLAT) DATABASE=$< NETLIST_OUT=$(TOP_FLAT)/$(ENGINE).v SPEF_OUT=$(TOP_FLAT)/$(ENGINE).spef \
	  $(PNR) flow/common/flat_views.tcl > $(TOP_FLAT)/$(ENGINE)_views.log 2>&1 || { tail -20 $(TOP_FLAT)/$(ENGINE)_views.log; exit 1; }

# The project's own clock and flat-timing figures; each exits 1 on a miss and 2 when it cannot run
clock-metrics-top: $(TOP_FLAT_VIEWS) scripts/clock_metrics.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@$(flat_env) FLAT_CORNER=slow $(PNR) scripts/clock_metrics.tcl > $(TOP_FLAT)/clock_metrics.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|CANNOT|case:|engines|  |     )" $(TOP_FLAT)/clock_metrics.log; exit $$status

# Each corner is timed in a session of its own, as at sign-off; the worse exit code stands.
flat-timing-top: $(TOP_FLAT_VIEWS) scripts/flat_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; for corner in slow fast; do \
	  $(flat_env) FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $(TOP_FLAT)/flat_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  sed -n '/^corner/,$$p' $(TOP_FLAT)/flat_timing_$$corner.log | grep -v "^wrote "; \
	  grep -E "^(CANNOT|case:|\[INFO FLT-0002\])" $(TOP_FLAT)/flat_timing_$$corner.log; \
	done; exit $$worst

# How the core reset reaches the pattern tables' inputs, through the registers' clear arcs;
# scripts/reset_timing.tcl fails where a reset pin reaches a table input through an engine
# register's clear
reset-timing-top: $(TOP_FLAT_VIEWS) scripts/reset_timing.tcl scripts/flat_design.tcl flow/common/corner_spef.tcl
	@worst=0; for corner in slow fast; do \
	  $(flat_env) FLAT_CORNER=$$corner $(PNR) scripts/reset_timing.tcl > $(TOP_FLAT)/reset_timing_$$corner.log 2>&1; \
	  status=$$?; [ $$status -gt $$worst ] && worst=$$status; \
	  grep -E "^(PASS|FAIL|CANNOT|corner|  )" $(TOP_FLAT)/reset_timing_$$corner.log; \
	done; exit $$worst

# The pattern tables through resets between clk edges, in the top's RTL with its bench and in
# one engine with the engine table reset bench (tests/table_reset/README.rst): each bench must
# pass on the sources and fail on each of its wrong sources in tests/cases/table_reset
TABLE_RESET := $(BUILD)/table_reset
# Each wrong source must fail for its reason: a table pin that moves between edges, or the
# bench's assertion of table_cfg_q only on an idle engine
TABLE_RESET_WRONG := wrong_table_registers_async wrong_table_to_busy_engine
# The engine table reset bench runs at both grades' periods, and on its wrong source every run
# must fail with an entry that took a refused write
TABLE_RESET_PERIODS := 7.30 6.25
TABLE_RESET_ENGINE_WRONG := wrong_table_idle_async

test-table-reset: $(BENCH_STAMP)
	@rm -rf $(TABLE_RESET)/sources
	@mkdir -p $(TABLE_RESET)/sources
	cp -r rtl $(BENCH_DIR)/tb $(TABLE_RESET)/sources/
	bash tests/table_reset/run.sh $(TABLE_RESET)/sources
	@for period in $(TABLE_RESET_PERIODS); do \
	  bash tests/table_reset/run_engine.sh $(TABLE_RESET)/sources +period_ns=$$period || exit 1; \
	done
	@status=0; for wrong in $(TABLE_RESET_WRONG); do \
	  case $$wrong in \
	    wrong_table_registers_async) reason="between clk edges" ;; \
	    *) reason="table_reset_tb.sv:[0-9]+: \[ProcAssertFail\]" ;; \
	  esac; \
	  rm -rf $(TABLE_RESET)/$$wrong; cp -r $(TABLE_RESET)/sources $(TABLE_RESET)/$$wrong; \
	  patch -p1 -s --fuzz=0 -d $(TABLE_RESET)/$$wrong < tests/cases/table_reset/$$wrong.patch || { status=2; continue; }; \
	  bash tests/table_reset/run.sh $(TABLE_RESET)/$$wrong > $(TABLE_RESET)/$$wrong.log 2>&1; code=$$?; \
	  tail -n 1 $(TABLE_RESET)/$$wrong.log; \
	  if [ $$code -ne 1 ]; then echo "$$wrong: exit $$code, where the bench must fail with 1"; status=1; \
	  elif ! grep -q -E "$$reason" $(TABLE_RESET)/$$wrong.log; then \
	    echo "$$wrong: failed, but not with '$$reason'"; status=1; \
	  else echo "$$wrong: caught, $$(grep -c -E "$$reason" $(TABLE_RESET)/$$wrong.log) lines with '$$reason'"; fi; \
	done; \
	reason="took the refused write"; \
	for wrong in $(TABLE_RESET_ENGINE_WRONG); do \
	  rm -rf $(TABLE_RESET)/$$wrong; cp -r $(TABLE_RESET)/sources $(TABLE_RESET)/$$wrong; \
	  patch -p1 -s --fuzz=0 -d $(TABLE_RESET)/$$wrong < tests/cases/table_reset/$$wrong.patch || { status=2; continue; }; \
	  for period in $(TABLE_RESET_PERIODS); do \
	    log=$(TABLE_RESET)/$$wrong-$$period.log; \
	    bash tests/table_reset/run_engine.sh $(TABLE_RESET)/$$wrong +period_ns=$$period > $$log 2>&1; code=$$?; \
	    tail -n 1 $$log; \
	    bench_log=$$(sed -n 's/^engine_table_reset: .*, log in //p' $$log); \
	    if [ $$code -ne 1 ]; then echo "$$wrong at $$period ns: exit $$code, where the engine table reset bench must fail with 1"; status=1; \
	    elif ! grep -q "$$reason" "$$bench_log"; then echo "$$wrong at $$period ns: failed, but not with '$$reason'"; status=1; \
	    else echo "$$wrong at $$period ns: caught, $$(grep -c "$$reason" "$$bench_log") lines with '$$reason'"; fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "test-table-reset: the sources pass, every wrong source fails for its reason"; exit $$status

# Sign-off of the routed top at both speed grades
# Each grade's levels check needs the engine's whole run of that grade to have passed first,
# and only one whole run goes at a time on the machine. The slack, electrical and clock checks
# alone serve between layouts.
signoff-top: $(TOP_FINAL).odb $(TOP_FINAL_REPORT) $(TOP_GDS) $(BENCH_STAMP)
	status=0; \
	for config in $(TOP)_160 $(TOP); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

signoff-slack-top: $(TOP_FINAL).odb
	signoff run signoff/$(TOP)_160.toml --only slack,electrical,clocks --out $(BUILD)/signoff-slack-top -j $(THREADS)
