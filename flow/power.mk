# Power of both levels at each corner on the sign-off workload, with the breakdown by group and unit
#
# The layouts and sign-off runs are read from POWER_BUILD (by default this build) and are not
# prerequisites, so a missing file stops the run. Results go to POWER_DIR/LEVEL/CORNER, and the
# breakdown of sign-off's own table at typical to POWER_DIR/LEVEL/signoff.

.PHONY: power power-engine power-top test-power-breakdown

POWER_BUILD ?= $(BUILD)
POWER_DIR ?= $(BUILD)/power
POWER_CORNERS := slow typ fast

# The router's power figures for flops came out at half of sign-off's, so OpenROAD runs this
# step on the final DEF, which is also what sign-off reads (Tools, Power at corners).
POWER_TIMER := openroad -no_init -no_splash -exit -threads $(THREADS)

power_corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
power_signoff = $(POWER_BUILD)/signoff/$(1)

# Sign-off's parasitics of the corner, or else the flow's own extraction of the final layout,
# which holds one set of values for every corner
power_spef = $(or $(wildcard $(call power_signoff,$(1))/parasitics/$(call power_corner_name,$(2)).spef),$(3))

POWER_ENGINE_DEF := $(POWER_BUILD)/$(ENGINE)/layout/10_fill.def
POWER_TOP_DEF := $(POWER_BUILD)/$(TOP)/layout/12_fill.def
POWER_ENGINE_ABSTRACT := $(POWER_BUILD)/$(ENGINE)/abstract

# The totals are kept for the record, though only the breakdowns are asked for.
.SECONDARY: $(foreach level,$(ENGINE) $(TOP),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(level)/$(corner)/total.json))

power: power-engine power-top
power-engine: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(ENGINE)/$(corner)/breakdown.txt) \
              $(POWER_DIR)/$(ENGINE)/signoff/breakdown.txt
	@$(call power_summary,$(ENGINE))
power-top: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(TOP)/$(corner)/breakdown.txt) \
           $(POWER_DIR)/$(TOP)/signoff/breakdown.txt
	@$(call power_summary,$(TOP))

# One level at one corner: LEVEL, corner, layout, flow's extraction, constraints, further settings
define power_run
	@mkdir -p $(@D)
	@spef=$(call power_spef,$(1),$(2),$(4)); \
	case $$spef in */signoff/*) ;; *) echo "$(1) $(2): no sign-off parasitics, using the flow's extraction $$spef";; esac; \
	echo "$(1): power at $(2)"; \
	LEVEL=$(1) CORNER=$(2) LAYOUT=$(3) SPEF=$$spef CONSTRAINTS=$(5) \
	ACTIVITY=$(call power_signoff,$(1))/activity/activity.tcl OUT_DIR=$(@D) $(6) \
	  $(POWER_TIMER) scripts/power_corner.tcl > $(@D)/power.log 2>&1 \
	  || { tail -5 $(@D)/power.log; exit 2; }
endef

$(POWER_DIR)/$(ENGINE)/%/total.json: scripts/power_corner.tcl
	$(call power_run,$(ENGINE),$*,$(POWER_ENGINE_DEF),$(POWER_BUILD)/$(ENGINE)/layout/10_fill.spef,$(ENGINE_SDC_FUNC))

$(POWER_DIR)/$(TOP)/%/total.json: $(POWER_DIR)/$(ENGINE)/%/total.json scripts/power_corner.tcl
	$(call power_run,$(TOP),$*,$(POWER_TOP_DEF),$(POWER_BUILD)/$(TOP)/layout/12_fill.spef,$(TOP_SDC_FUNC),\
	  BLOCK_LEF=$(POWER_ENGINE_ABSTRACT)/$(ENGINE).lef BLOCK_VIEW=$(POWER_ENGINE_ABSTRACT)/$(ENGINE)_$*.lib \
	  BLOCK_TABLE=$(POWER_DIR)/$(ENGINE)/$*/instances.tsv)

# Breakdowns, of each corner's table and of sign-off's own
power_breakdown = python3 scripts/power_breakdown.py

$(POWER_DIR)/$(ENGINE)/%/breakdown.txt: $(POWER_DIR)/$(ENGINE)/%/total.json scripts/power_breakdown.py
	$(power_breakdown) $(@D)/instances.tsv --total $< --json $(@D)/breakdown.json \
	  --title "$(ENGINE) at $*" > $@ || { rm -f $@; exit 2; }

$(POWER_DIR)/$(TOP)/%/breakdown.txt: $(POWER_DIR)/$(TOP)/%/total.json scripts/power_breakdown.py
	$(power_breakdown) $(@D)/instances.tsv --total $< --block $(ENGINE)=$(POWER_DIR)/$(ENGINE)/$*/instances.tsv \
	  --json $(@D)/breakdown.json --title "$(TOP) at $*" > $@ || { rm -f $@; exit 2; }

$(POWER_DIR)/$(ENGINE)/signoff/breakdown.txt: scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(power_breakdown) $(call power_signoff,$(ENGINE))/power/instances.tsv \
	  --total $(call power_signoff,$(ENGINE))/report.json --json $(@D)/breakdown.json \
	  --title "$(ENGINE), sign-off's power check at typical" > $@ || { rm -f $@; exit 2; }

$(POWER_DIR)/$(TOP)/signoff/breakdown.txt: scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(power_breakdown) $(call power_signoff,$(TOP))/power/instances.tsv \
	  --block $(ENGINE)=$(call power_signoff,$(ENGINE))/power/instances.tsv \
	  --total $(call power_signoff,$(TOP))/report.json --json $(@D)/breakdown.json \
	  --title "$(TOP), sign-off's power check at typical" > $@ || { rm -f $@; exit 2; }

# Totals at each corner, and typical against sign-off's figure
define power_summary
	for corner in $(POWER_CORNERS); do \
	  python3 -c 'import json, sys; t = json.load(open(sys.argv[1])); print("%-12s %-16s %8.3f mW  (%s)" % (t["level"], t["corner"], t["power_mw"], t["parasitics"]))' \
	    $(POWER_DIR)/$(1)/$$corner/total.json || exit 2; \
	done; \
	python3 -c 'import json, sys; own = json.load(open(sys.argv[1]))["power_mw"]; so = json.load(open(sys.argv[2]))["figures"]["power_mw"]; print("%-12s typical: %.3f mW here, %.3f mW at sign-off, %+.3f mW (%+.2f%%)" % (sys.argv[3], own, so, own - so, 100 * (own - so) / so))' \
	  $(POWER_DIR)/$(1)/typ/total.json $(call power_signoff,$(1))/report.json $(1)
endef

# Wrong tables from tests/cases/power, each of which must stop the breakdown with exit 2, and
# one good table that must pass
POWER_CASES := tests/cases/power
test-power-breakdown: scripts/power_breakdown.py
	@failed=0; \
	for table in $(POWER_CASES)/bad_*.tsv $(POWER_CASES)/missing.tsv; do \
	  total=$${table%.tsv}.json; \
	  $(power_breakdown) $$table $$( [ -f $$total ] && echo --total $$total ) > /dev/null 2> $(BUILD)/power_case.err; \
	  status=$$?; \
	  if [ $$status -eq 2 ]; then echo "PASS  $$table: $$(cat $(BUILD)/power_case.err)"; \
	  else echo "FAIL  $$table: exit $$status, expected 2"; failed=$$((failed + 1)); fi; \
	done; \
	if $(power_breakdown) $(POWER_CASES)/good.tsv --total $(POWER_CASES)/good.json \
	     --json $(BUILD)/power_case.json > /dev/null && \
	   python3 -c 'import json, sys; want = json.load(open(sys.argv[1]))["groups"]; got = {g["group"]: g["cells"] for g in json.load(open(sys.argv[2]))["groups"]}; sys.exit(got != want)' \
	     $(POWER_CASES)/good.json $(BUILD)/power_case.json; then \
	  echo "PASS  $(POWER_CASES)/good.tsv: exit 0, each cell in its group"; \
	else echo "FAIL  $(POWER_CASES)/good.tsv: the good table did not pass or was grouped otherwise"; failed=$$((failed + 1)); fi; \
	rm -f $(BUILD)/power_case.err $(BUILD)/power_case.json; \
	[ $$failed -eq 0 ]
