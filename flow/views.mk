# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and integration SDC
#
# build/handoff/LEVEL/ gets the GDS, LEVEL.lef and LEVEL.v, LEVEL_CORNER.lib, .spef and
# .arrival for slow, typ and fast, and LEVEL_GRADE_CORNER.sdc for each speed grade. Each corner
# is written in a router session of its own
# (flow/common/handoff.tcl), one after the other. The integration SDC counts every port budget
# from a virtual clock CLOCK_io whose source latency is the mean clock arrival at the level's
# registers at that corner, and LEVEL_CORNER.arrival lists those latencies. The top's
# sessions also write LEVEL_CORNER.taps, the position and arrival of each tap of its clock
# trunk at that corner (flow/roif_top/handoff_taps.tcl).

.PHONY: handoff handoff-engine handoff-top

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_GRADES := 160mhz:6.25 137mhz:7.30

handoff: handoff-engine handoff-top
handoff-engine: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_$(c).sdc) $(HANDOFF)/$(ENGINE)/$(ENGINE).gds
handoff-top: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)/$(TOP)_160mhz_$(c).sdc) $(HANDOFF)/$(TOP)/$(TOP).gds

# LEVEL, database, constraints, clocks, corner, timing view of the hardened block or empty,
# and the session's script where it is not the common one
define handoff_corner
	@mkdir -p $(dir $@)logs
	@echo "$(1): hand-off views, $(5)"
	LEVEL=$(1) DATABASE=$(2) CONSTRAINTS=$(3) CLOCKS="$(4)" CORNER=$(5) BLOCK_VIEW=$(6) GRADES="$(HANDOFF_GRADES)" \
	HANDOFF_DIR=$(dir $@) LAYOUT_DIR=$(dir $@) $(PNR) $(or $(7),flow/common/handoff.tcl) \
	  > $(dir $@)logs/$(1)_$(5).log 2>&1 || { tail -20 $(dir $@)logs/$(1)_$(5).log; exit 1; }
endef

# Engine: its own constraints and clock
$(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_slow.sdc: $(ENGINE_FINAL).odb $(ENGINE_SDC_FUNC) flow/common/handoff.tcl flow/common/corner_spef.tcl
	$(call handoff_corner,$(ENGINE),$<,$(ENGINE_SDC_FUNC),clk,slow,)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_typ.sdc: $(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_slow.sdc
	$(call handoff_corner,$(ENGINE),$(ENGINE_FINAL).odb,$(ENGINE_SDC_FUNC),clk,typ,)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_fast.sdc: $(HANDOFF)/$(ENGINE)/$(ENGINE)_160mhz_typ.sdc
	$(call handoff_corner,$(ENGINE),$(ENGINE_FINAL).odb,$(ENGINE_SDC_FUNC),clk,fast,)
$(HANDOFF)/$(ENGINE)/$(ENGINE).gds: $(ENGINE_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Top: both clocks, with the engine's timing view of the same corner, and the trunk's taps
TOP_HANDOFF_SCRIPT := flow/$(TOP)/handoff_taps.tcl
$(HANDOFF)/$(TOP)/$(TOP)_160mhz_slow.sdc: $(TOP_FINAL).odb $(TOP_SDC_FUNC) flow/common/handoff.tcl flow/common/corner_spef.tcl $(TOP_HANDOFF_SCRIPT) \
                                   $(TOP_SCRIPTS_CLOCK) $(ENGINE_LIB_SLOW)
	$(call handoff_corner,$(TOP),$<,$(TOP_SDC_FUNC),clk ring_clk,slow,$(ENGINE_LIB_SLOW),$(TOP_HANDOFF_SCRIPT))
$(HANDOFF)/$(TOP)/$(TOP)_160mhz_typ.sdc: $(HANDOFF)/$(TOP)/$(TOP)_160mhz_slow.sdc $(ENGINE_LIB_TYP)
	$(call handoff_corner,$(TOP),$(TOP_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,typ,$(ENGINE_LIB_TYP),$(TOP_HANDOFF_SCRIPT))
$(HANDOFF)/$(TOP)/$(TOP)_160mhz_fast.sdc: $(HANDOFF)/$(TOP)/$(TOP)_160mhz_typ.sdc $(ENGINE_LIB_FAST)
	$(call handoff_corner,$(TOP),$(TOP_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,fast,$(ENGINE_LIB_FAST),$(TOP_HANDOFF_SCRIPT))
$(HANDOFF)/$(TOP)/$(TOP).gds: $(TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Spare-cell inventories, from the spare-cell report (spares.mk)
handoff-engine: $(HANDOFF)/$(ENGINE)/$(ENGINE)_spares.csv
handoff-top: $(HANDOFF)/$(TOP)/$(TOP)_spares.csv

$(HANDOFF)/$(ENGINE)/$(ENGINE)_spares.csv: $(ENGINE_FINAL).odb scripts/spare_report.py
	@mkdir -p $(@D)
	python3 scripts/spare_report.py --pending $(SPARE_PENDING) --level $(ENGINE) --def $(ENGINE_FINAL).def --inventory $@ > $(@D)/$(ENGINE)_spares.txt \
	  || { rm -f $@; cat $(@D)/$(ENGINE)_spares.txt; exit 1; }

$(HANDOFF)/$(TOP)/$(TOP)_spares.csv: $(TOP_FINAL).odb $(ENGINE_LEF) scripts/spare_report.py
	@mkdir -p $(@D)
	python3 scripts/spare_report.py --pending $(SPARE_PENDING) --level $(TOP) --def $(TOP_FINAL).def --lef $(ENGINE_LEF) --inventory $@ > $(@D)/$(TOP)_spares.txt \
	  || { rm -f $@; cat $(@D)/$(TOP)_spares.txt; exit 1; }

.PHONY: check-handoff-clocks test-check-handoff-clocks
# Every integration SDC of the hand-off loaded on its level's netlist: each *_io clock with
# its clock's period, and the core clock at the grade's period
check-handoff-clocks:
	bash scripts/check_handoff_clocks.sh $(HANDOFF)

test-check-handoff-clocks:
	BUILD=$(BUILD) bash scripts/test_check_handoff_clocks.sh
