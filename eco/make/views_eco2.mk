# Hand-off views of ECO 2's top, kept apart from flow/top_eco2.mk because they use the
# hand-off rules of flow/views.mk, which make reads first
#
# Hand-off views of the ECO's top beside release 1.6's: GDS, LEF, Liberty, netlist, SPEF and
# integration SDC from the ECO's database, the spare inventory after the ECO, and the mask
# layers that the ECO changed. The engine's views are release 1.6's.
.PHONY: handoff-eco2
ECO2_HANDOFF := $(HANDOFF)/$(ECO2_LEVEL)

handoff-eco2: $(foreach c,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/$(TOP)_160mhz_$(c).sdc) $(ECO2_HANDOFF)/$(TOP).gds \
              $(ECO2_HANDOFF)/$(TOP)_spares.csv $(ECO2_HANDOFF)/$(TOP)_changed_layers.txt

$(ECO2_HANDOFF)/$(TOP)_160mhz_slow.sdc: $(ECO2_FINAL).odb $(TOP_SDC_FUNC) flow/common/handoff.tcl flow/common/corner_spef.tcl \
                                        $(TOP_HANDOFF_SCRIPT) $(TOP_SCRIPTS_CLOCK) $(ENGINE_LIB_SLOW)
	$(call handoff_corner,$(TOP),$<,$(TOP_SDC_FUNC),clk ring_clk,slow,$(ENGINE_LIB_SLOW),$(TOP_HANDOFF_SCRIPT))
$(ECO2_HANDOFF)/$(TOP)_160mhz_typ.sdc: $(ECO2_HANDOFF)/$(TOP)_160mhz_slow.sdc $(ENGINE_LIB_TYP)
	$(call handoff_corner,$(TOP),$(ECO2_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,typ,$(ENGINE_LIB_TYP),$(TOP_HANDOFF_SCRIPT))
$(ECO2_HANDOFF)/$(TOP)_160mhz_fast.sdc: $(ECO2_HANDOFF)/$(TOP)_160mhz_typ.sdc $(ENGINE_LIB_FAST)
	$(call handoff_corner,$(TOP),$(ECO2_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,fast,$(ENGINE_LIB_FAST),$(TOP_HANDOFF_SCRIPT))
$(ECO2_HANDOFF)/$(TOP).gds: $(ECO2_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(ECO2_HANDOFF)/$(TOP)_spares.csv: $(ECO2_FINAL).odb scripts/spare_report.py
	$(MAKE) spare-report-eco
	@mkdir -p $(@D)
	cp $(SPARE_REPORT)/$(ECO2_LEVEL).csv $@
$(ECO2_HANDOFF)/$(TOP)_changed_layers.txt: $(ECO2_GDS) $(TOP_GDS) scripts/gds_compare.py
	$(MAKE) gds-compare
	@mkdir -p $(@D)
	cp $(BUILD)/gds_compare/$(ECO2_LEVEL).txt $@
