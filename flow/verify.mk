# Project checks beside sign-off: scan shift, four-state reset and electromigration
#
# Results go to build/verify. Each test- target runs one check on its wrong input from
# tests/cases and passes only when the check fails there with exit 1.

.PHONY: verify scan-shift-engine scan-shift-top four-state em-run-engine em-run-top \
        electromigration-engine electromigration-top test-verify test-scan-shift test-four-state test-electromigration

VERIFY := $(BUILD)/verify

verify: scan-shift-engine scan-shift-top four-state electromigration-engine electromigration-top
test-verify: test-scan-shift test-four-state test-electromigration

# Scan shift
# The engine runs from its final netlist. The top runs from a netlist that the router writes
# from the top's latest database, with the engine's final netlist in its four instances, so
# that all 21 chains are shifted from the top's ports. The layouts are not prerequisites, so
# that a check never starts a layout run: a missing file stops the check.
SCAN_SHIFT := $(VERIFY)/scan_shift
SCAN_ENGINE_LAYOUT := $(BUILD)/$(ENGINE)/layout
SCAN_TOP_LAYOUT := $(BUILD)/$(TOP)/layout
SCAN_ENGINE_NETLIST ?= $(SCAN_ENGINE_LAYOUT)/$(ENGINE).v
# The top's latest stage, unless SCAN_TOP_DATABASE names one
SCAN_TOP_DATABASE ?= $$(ls $(SCAN_TOP_LAYOUT)/[0-9]*_*.odb | sort -V | tail -1)
SCAN_ENGINE_REPORT := $(SCAN_ENGINE_LAYOUT)/reports/scan_chains.rpt

scan_shift = THREADS=$(THREADS) sh scripts/scan_shift/run.sh
scan_engine = $(scan_shift) --top $(ENGINE) --def $(SCAN_ENGINE_LAYOUT)/5_scan_stitch.def \
  --report $(SCAN_ENGINE_REPORT) $(foreach lef,$(call sram_lefs,$(ENGINE_SRAMS)),--lef $(lef))

scan-shift-engine:
	$(scan_engine) --netlist $(SCAN_ENGINE_NETLIST) --work $(SCAN_SHIFT)/$(ENGINE)

scan-shift-top:
	@mkdir -p $(SCAN_SHIFT)
	@rm -f $(SCAN_SHIFT)/$(TOP).v
	database=$(SCAN_TOP_DATABASE); echo "$(TOP) netlist from $$database"; \
	DATABASE=$$database NETLIST=$(SCAN_SHIFT)/$(TOP).v $(PNR) scripts/scan_shift/write_netlist.tcl \
	  > $(SCAN_SHIFT)/$(TOP)_netlist.log 2>&1 || { tail -5 $(SCAN_SHIFT)/$(TOP)_netlist.log; exit 2; }
	$(scan_shift) --top $(TOP) --netlist $(SCAN_SHIFT)/$(TOP).v --def $(SCAN_TOP_LAYOUT)/5_scan_stitch.def \
	  --report $(SCAN_TOP_LAYOUT)/reports/scan_chains.rpt $(foreach lef,$(call sram_lefs,$(TOP_SRAMS)),--lef $(lef)) \
	  --block-netlist $(SCAN_ENGINE_NETLIST) --block-def $(SCAN_ENGINE_LAYOUT)/5_scan_stitch.def \
	  --block-report $(SCAN_ENGINE_REPORT) --work $(SCAN_SHIFT)/$(TOP)

# The engine's netlist with the scan inputs of the first and last flops of chain 1 swapped
test-scan-shift:
	@mkdir -p $(SCAN_SHIFT)/swapped
	python3 tests/cases/scan_shift/swap_scan.py $(SCAN_ENGINE_NETLIST) \
	  "$$(awk '$$2 == 1 { print $$8 }' $(SCAN_ENGINE_REPORT))" \
	  "$$(awk '$$2 == 1 { print $$10 }' $(SCAN_ENGINE_REPORT))" --out $(SCAN_SHIFT)/swapped/$(ENGINE).v
	status=0; $(scan_engine) --netlist $(SCAN_SHIFT)/swapped/$(ENGINE).v --work $(SCAN_SHIFT)/swapped \
	  || status=$$?; test $$status -eq 1

# Four-state reset
FOUR_STATE := $(VERIFY)/four_state

four-state:
	sh scripts/four_state/run.sh $(FOUR_STATE)/rtl "" \
	  "$(call simulate,$(FOUR_STATE)/rtl/files.f,four_state_tb,1)"

test-four-state:
	status=0; sh scripts/four_state/run.sh $(FOUR_STATE)/no_reset tests/cases/four_state/roi_input_no_held_reset.patch \
	  "$(call simulate,$(FOUR_STATE)/no_reset/files.f,four_state_tb,1)" || status=$$?; test $$status -eq 1

# Electromigration
# Each level's currents come from sign-off's power and drop checks alone at EM_CORNER, the
# corner of highest power (scripts/README.rst, Electromigration). The configuration written
# here includes the level's own at the 160 MHz grade, whose currents are the higher, and changes
# only the power corner, so the whole sign-off keeps its typical corner. The top's run takes the
# engines' power from the engine's corner run, because by default it would take the engine's
# whole sign-off, which is at typical.
EM_CORNER ?= fast_1p32V_m40C
EM_ENGINE_RUN := $(VERIFY)/em_$(EM_CORNER)_$(ENGINE)
EM_TOP_RUN := $(VERIFY)/em_$(EM_CORNER)_$(TOP)
electromigration = python3 scripts/electromigration.py --config signoff/$(1)_160.toml --run $(2) \
  --corner $(EM_CORNER) --tech-lef $(TECH_LEF) $(foreach lef,$(3),--macro-lef $(lef))

em-run-engine:
	mkdir -p $(VERIFY)
	printf 'include = "signoff/$(ENGINE)_160.toml"\nname = "$(ENGINE)_160"\n\n[power]\ncorner = "$(EM_CORNER)"\n' \
	  > $(EM_ENGINE_RUN).toml
	signoff run $(EM_ENGINE_RUN).toml --only power,ir --out $(EM_ENGINE_RUN) -j $(THREADS)

em-run-top: em-run-engine
	mkdir -p $(VERIFY)
	engine_mw=$$(python3 -c 'import json, sys; record = json.load(open(sys.argv[1])); \
	  assert record["checks"]["power"]["status"] == "pass"; print(record["figures"]["power_mw"])' \
	  $(EM_ENGINE_RUN)/report.json) || { echo "no power of $(ENGINE) at $(EM_CORNER) in $(EM_ENGINE_RUN)"; exit 2; }; \
	printf 'include = "signoff/$(TOP)_160.toml"\nname = "$(TOP)_160"\n\n[power]\ncorner = "$(EM_CORNER)"\nmacro_mw.$(ENGINE) = %s\n' \
	  "$$engine_mw" > $(EM_TOP_RUN).toml
	signoff run $(EM_TOP_RUN).toml --only power,ir --out $(EM_TOP_RUN) -j $(THREADS)

electromigration-engine: em-run-engine
	$(call electromigration,$(ENGINE),$(EM_ENGINE_RUN),$(call sram_lefs,$(ENGINE_SRAMS)))

electromigration-top: em-run-top
	$(call electromigration,$(TOP),$(EM_TOP_RUN),$(call sram_lefs,$(TOP_SRAMS)) $(ENGINE_LEF))

# The engine's corner run with its largest VDD current raised a hundredfold
test-electromigration:
	python3 tests/cases/electromigration/raise_current.py $(EM_ENGINE_RUN) --out $(VERIFY)/electromigration/raised
	status=0; $(call electromigration,$(ENGINE),$(VERIFY)/electromigration/raised,$(call sram_lefs,$(ENGINE_SRAMS))) \
	  || status=$$?; test $$status -eq 1
