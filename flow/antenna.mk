# Antenna ratios of the merged top GDS with a stricter reading of the kit's deck
#
# The kit's deck takes a net as protected when a diode joins it anywhere, also through a
# higher metal that is drawn only after the lower ones have been etched. The engine abstract
# carries no antenna figures, so the top's own check cannot see the nets that cross the
# engine's edge. This reading gives a diode credit only to the part of a net that reaches the
# diode at the layer being judged. The deck is rewritten into the build folder from the kit's
# own copy on every run and never kept.

.PHONY: antenna-strict-top test-antenna-strict

ANTENNA_STRICT := $(BUILD)/verify/antenna_strict
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(THREADS)
# Ratio that may stand in this reading, above the kit's 200 for a net without a diode
ANTENNA_STRICT_LIMIT ?= 220

$(ANTENNA_STRICT)/antenna_strict.drc: $(KIT_DRC_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0\.16 ? 1 : 0/0/' \
	    -e 's/{ var => eval/{ "d" => diode, var => eval/' \
	    -e 's/put(.#{ratio_name}., area(#{var})/put('"'"'#{ratio_name}'"'"', (area(d) > 0.16 ? 0 : area(#{var}))/' \
	    -e "s|^\( *\)script_dir = .*|\1script_dir = '$(KIT_DRC_DECKS)'|" $< > $@
	test $$(grep -c '"d" => diode, var' $@) -eq 1
	test $$(grep -c 'area(d) > 0.16 ? 0 : area' $@) -eq 1
	test $$(grep -c "has_diode', 0)" $@) -eq 1

antenna-strict-top: $(ANTENNA_STRICT)/antenna_strict.drc $(TOP_GDS)
	rm -f $(ANTENNA_STRICT)/$(TOP).lyrdb
	klayout -b -r $< -rd input=$(abspath $(TOP_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(ANTENNA_STRICT))/$(TOP).lyrdb -rd log=$(abspath $(ANTENNA_STRICT))/$(TOP)_deck.log \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_STRICT)/$(TOP).log 2>&1
	python3 scripts/antenna_report.py $(ANTENNA_STRICT)/$(TOP).lyrdb --limit $(ANTENNA_STRICT_LIMIT)

# The strict reading on small cases (tests/cases/antenna): a wire whose diode joins it only
# through Metal2 must fail, the same wire with its diode on Metal1 must pass
ANTENNA_CASES := $(ANTENNA_STRICT)/cases
strict_antenna_case = klayout -b -r $(abspath $(ANTENNA_STRICT))/antenna_strict.drc \
  -rd input=$(abspath $(ANTENNA_CASES))/$(1).gds -rd topcell=$(1) \
  -rd report=$(abspath $(ANTENNA_CASES))/$(1).lyrdb -rd threads=2 > $(ANTENNA_CASES)/$(1).log 2>&1 && \
  python3 scripts/antenna_report.py $(ANTENNA_CASES)/$(1).lyrdb --limit $(ANTENNA_STRICT_LIMIT)

test-antenna-strict: $(ANTENNA_STRICT)/antenna_strict.drc
	rm -rf $(ANTENNA_CASES)
	$(KLAYOUT_PYTHON) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	$(call strict_antenna_case,early_diode)
	status=0; $(call strict_antenna_case,late_diode) || status=$$?; test $$status -eq 1
