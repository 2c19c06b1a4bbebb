# Hand-off views of ECO 3's top, kept apart from flow/top_eco3.mk because they use the
# hand-off rules of flow/views.mk, which make reads first
#
# Hand-off views of the ECO's top beside release 1.7's: GDS, LEF, Liberty, netlist, SPEF and
# integration SDC from the ECO's database, the spare inventory, and the mask layers that the
# ECO changed against release 1.7. The engine's views are release 1.6's.
.PHONY: handoff-eco3
ECO3_HANDOFF := $(HANDOFF)/$(ECO3_LEVEL)

handoff-eco3: $(foreach c,$(HANDOFF_CORNERS),$(ECO3_HANDOFF)/$(TOP)_160mhz_$(c).sdc) $(ECO3_HANDOFF)/$(TOP).gds \
              $(ECO3_HANDOFF)/$(TOP)_spares.csv $(ECO3_HANDOFF)/$(TOP)_changed_layers.txt

$(ECO3_HANDOFF)/$(TOP)_160mhz_slow.sdc: $(ECO3_FINAL).odb $(TOP_SDC_FUNC) flow/common/handoff.tcl flow/common/corner_spef.tcl \
                                        $(TOP_HANDOFF_SCRIPT) $(TOP_SCRIPTS_CLOCK) $(ENGINE_LIB_SLOW)
	$(call handoff_corner,$(TOP),$<,$(TOP_SDC_FUNC),clk ring_clk,slow,$(ENGINE_LIB_SLOW),$(TOP_HANDOFF_SCRIPT))
$(ECO3_HANDOFF)/$(TOP)_160mhz_typ.sdc: $(ECO3_HANDOFF)/$(TOP)_160mhz_slow.sdc $(ENGINE_LIB_TYP)
	$(call handoff_corner,$(TOP),$(ECO3_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,typ,$(ENGINE_LIB_TYP),$(TOP_HANDOFF_SCRIPT))
$(ECO3_HANDOFF)/$(TOP)_160mhz_fast.sdc: $(ECO3_HANDOFF)/$(TOP)_160mhz_typ.sdc $(ENGINE_LIB_FAST)
	$(call handoff_corner,$(TOP),$(ECO3_FINAL).odb,$(TOP_SDC_FUNC),clk ring_clk,fast,$(ENGINE_LIB_FAST),$(TOP_HANDOFF_SCRIPT))
$(ECO3_HANDOFF)/$(TOP).gds: $(ECO3_GDS)
	@mkdir -p $(@D)
	cp $< $@
$(ECO3_HANDOFF)/$(TOP)_spares.csv: $(ECO3_FINAL).odb scripts/spare_report.py
	$(MAKE) spare-report-eco3
	@mkdir -p $(@D)
	cp $(SPARE_REPORT)/$(ECO3_LEVEL).csv $@
$(ECO3_HANDOFF)/$(TOP)_changed_layers.txt: $(ECO3_GDS) $(ECO2_GDS) $(TOP_GDS) scripts/gds_compare.py
	$(MAKE) gds-compare-eco3
	@mkdir -p $(@D)
	cp $(GDS_COMPARE)/$(ECO3_LEVEL)_release_1_7.txt $@
