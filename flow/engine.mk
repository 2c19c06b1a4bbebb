# Engine stages after placement: clock tree, routing, fill, reports, views, GDS and sign-off
#
# The stages run as those of layout.mk (layout_stage, engine_env), each from the previous
# stage's database. This file is read ahead of layout.mk, so it names its folders itself.

.PHONY: cts-engine spares-engine global-route-engine route-engine views-engine gds-engine signoff-engine \
        signoff-slack-engine

ENGINE_LAYOUT := $(BUILD)/$(ENGINE)/layout
ENGINE_FINAL := $(ENGINE_LAYOUT)/10_fill
ENGINE_FINAL_REPORT := $(ENGINE_LAYOUT)/11_final_report.rpt
ENGINE_GDS := $(ENGINE_LAYOUT)/$(ENGINE).gds
ENGINE_SIGNOFF := $(BUILD)/signoff/$(ENGINE)

cts-engine: $(ENGINE_LAYOUT)/7_cts.odb
spares-engine: $(ENGINE_LAYOUT)/7_spares.odb
global-route-engine: $(ENGINE_LAYOUT)/8_global_route.odb
route-engine: $(ENGINE_FINAL).odb $(ENGINE_FINAL_REPORT)
views-engine: $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_TYP) $(ENGINE_LIB_FAST)
gds-engine: $(ENGINE_GDS)

$(ENGINE_LAYOUT)/7_cts.odb: $(ENGINE_LAYOUT)/6_detail_place.odb $(ENGINE_SDC_SHIFT) flow/$(ENGINE)/7_cts.tcl
	$(call layout_stage,$(ENGINE),7_cts,$(engine_env))
$(ENGINE_LAYOUT)/7_spares.odb: $(ENGINE_LAYOUT)/7_cts.odb flow/$(ENGINE)/7_spares.tcl flow/common/spares.tcl
	$(call layout_stage,$(ENGINE),7_spares,$(engine_env))
$(ENGINE_LAYOUT)/8_global_route.odb: $(ENGINE_LAYOUT)/7_spares.odb flow/$(ENGINE)/8_global_route.tcl
	$(call layout_stage,$(ENGINE),8_global_route,$(engine_env))
$(ENGINE_LAYOUT)/9_detail_route.odb: $(ENGINE_LAYOUT)/8_global_route.odb flow/$(ENGINE)/9_detail_route.tcl
	$(call layout_stage,$(ENGINE),9_detail_route,$(engine_env))
$(ENGINE_FINAL).odb: $(ENGINE_LAYOUT)/9_detail_route.odb flow/$(ENGINE)/10_fill.tcl
	$(call layout_stage,$(ENGINE),10_fill,$(engine_env))
$(ENGINE_FINAL_REPORT): $(ENGINE_FINAL).odb flow/$(ENGINE)/11_final_report.tcl
	$(call layout_stage,$(ENGINE),11_final_report,$(engine_env))

# Views of one corner a session: slow (with the LEF), typical, fast
$(ENGINE_LEF) $(ENGINE_LIB_SLOW) &: $(ENGINE_FINAL).odb flow/$(ENGINE)/12_abstract.tcl flow/common/corner_spef.tcl
	$(call layout_stage,$(ENGINE),12_abstract,$(engine_env) CORNER=slow ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR),12_abstract_slow)
$(ENGINE_LIB_TYP): $(ENGINE_LIB_SLOW)
	$(call layout_stage,$(ENGINE),12_abstract,$(engine_env) CORNER=typ ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR),12_abstract_typ)
$(ENGINE_LIB_FAST): $(ENGINE_LIB_TYP)
	$(call layout_stage,$(ENGINE),12_abstract,$(engine_env) CORNER=fast ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR),12_abstract_fast)

# GDS: the routed DEF with the layouts of the kit's cells and of the pattern table
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ENGINE_GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                   $(foreach name,$(ENGINE_SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
ENGINE_GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                    $(foreach name,$(ENGINE_SRAMS),$(PLATFORM_DIR)/gds/$(name).gds)

$(ENGINE_GDS): $(ENGINE_FINAL).odb flow/common/merge_gds.py
	@echo "$(ENGINE): gds"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ENGINE_FINAL).def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(ENGINE_GDS_LEFS),--lef $(lef)) $(foreach gds,$(ENGINE_GDS_CELLS),--cells $(gds)) \
	  --out $@ > $(ENGINE_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ENGINE_LAYOUT)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(ENGINE_LAYOUT)/logs/times.txt

# Sign-off of the routed engine
# The whole run takes long and fills the machine's memory, so only one runs at a time. The
# slack and electrical checks alone serve between layouts.
# One layout, signed off at both speed grades, the 160 MHz one first
signoff-engine: $(ENGINE_FINAL).odb $(ENGINE_FINAL_REPORT) $(ENGINE_GDS) views-engine
	status=0; \
	for config in $(ENGINE)_160 $(ENGINE); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

signoff-slack-engine: $(ENGINE_FINAL).odb
	signoff run signoff/$(ENGINE)_160.toml --only slack,electrical --out $(BUILD)/signoff-slack-engine -j $(THREADS)
