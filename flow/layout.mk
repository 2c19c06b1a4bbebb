# Layout stages of both levels, up to detailed placement
#
# Each stage is one script under flow/LEVEL/, run by the router from the project's root. It
# starts from the previous stage's database and writes its own .odb and .def, with its log
# under logs/ and its reports under reports/. The engine's later stages, its views and its
# GDS are in engine.mk.

.PHONY: floorplan-engine global-place-engine place-engine abstract-engine floorplan-top \
        place-top check-floorplan-engine check-floorplan-top test-check-floorplan layout-images

ENGINE_LAYOUT := $(BUILD)/$(ENGINE)/layout
TOP_LAYOUT := $(BUILD)/$(TOP)/layout
# The shared scripts that the stages source; pictures, netlists and views have their own
COMMON_LAYOUT := $(addprefix flow/common/,setup.tcl tracks.tcl rc.tcl corner_spef.tcl dont_use.tcl scan_swap.tcl \
                   scan_stitch.tcl)
ENGINE_LIB_TYP := $(ENGINE_ABSTRACT_DIR)/$(ENGINE)_typ.lib

engine_env = LAYOUT_DIR=$(ENGINE_LAYOUT) NETLIST=$(ENGINE_NETLIST) CONSTRAINTS=$(ENGINE_SDC_FUNC) \
             SHIFT_CONSTRAINTS=$(ENGINE_SDC_SHIFT)
top_env = LAYOUT_DIR=$(TOP_LAYOUT) NETLIST=$(TOP_NETLIST) CONSTRAINTS=$(TOP_SDC_FUNC) \
          ENGINE_ABSTRACT=$(ENGINE_ABSTRACT_DIR)

# One stage: LEVEL, stage name, environment and, if the stage runs more than once, the name
# of this run. The wall time goes to logs/times.txt.
define layout_stage
	@mkdir -p $(dir $@)logs
	@echo "$(1): $(or $(4),$(2))"
	@start=$$(date +%s); \
	$(3) $(PNR) flow/$(1)/$(2).tcl > $(dir $@)logs/$(or $(4),$(2)).log 2>&1 \
	  || { tail -25 $(dir $@)logs/$(or $(4),$(2)).log; exit 1; }; \
	echo "$(or $(4),$(2)) $$(( $$(date +%s) - start )) s" >> $(dir $@)logs/times.txt
endef

# Engine
floorplan-engine: $(ENGINE_LAYOUT)/3_power.odb
global-place-engine: $(ENGINE_LAYOUT)/4_global_place.odb
place-engine: $(ENGINE_LAYOUT)/6_detail_place.odb
abstract-engine: $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_TYP) $(ENGINE_LIB_FAST)

ENGINE_SCRIPTS := flow/$(ENGINE)/settings.tcl $(COMMON_LAYOUT)

$(ENGINE_LAYOUT)/1_floorplan.odb: $(ENGINE_NETLIST) $(ENGINE_SDC_FUNC) flow/$(ENGINE)/1_floorplan.tcl $(ENGINE_SCRIPTS)
	@rm -f $(@D)/logs/times.txt
	$(call layout_stage,$(ENGINE),1_floorplan,$(engine_env))
$(ENGINE_LAYOUT)/2_scan_swap.odb: $(ENGINE_LAYOUT)/1_floorplan.odb flow/$(ENGINE)/2_scan_swap.tcl
	$(call layout_stage,$(ENGINE),2_scan_swap,$(engine_env))
$(ENGINE_LAYOUT)/3_power.odb: $(ENGINE_LAYOUT)/2_scan_swap.odb flow/$(ENGINE)/3_power.tcl
	$(call layout_stage,$(ENGINE),3_power,$(engine_env))
$(ENGINE_LAYOUT)/4_global_place.odb: $(ENGINE_LAYOUT)/3_power.odb flow/$(ENGINE)/4_global_place.tcl
	$(call layout_stage,$(ENGINE),4_global_place,$(engine_env))
$(ENGINE_LAYOUT)/5_scan_stitch.odb: $(ENGINE_LAYOUT)/4_global_place.odb flow/$(ENGINE)/5_scan_stitch.tcl
	$(call layout_stage,$(ENGINE),5_scan_stitch,$(engine_env))
$(ENGINE_LAYOUT)/6_detail_place.odb: $(ENGINE_LAYOUT)/5_scan_stitch.odb flow/$(ENGINE)/6_detail_place.tcl
	$(call layout_stage,$(ENGINE),6_detail_place,$(engine_env))

# Top
floorplan-top: $(TOP_LAYOUT)/3_power.odb
place-top: $(TOP_LAYOUT)/6_detail_place.odb

TOP_SCRIPTS := flow/$(TOP)/settings.tcl flow/$(TOP)/test_ports.tcl $(COMMON_LAYOUT)

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC_FUNC) $(ENGINE_LEF) $(ENGINE_LIB_SLOW) \
                               flow/$(TOP)/1_floorplan.tcl flow/$(TOP)/pin_places.tcl $(TOP_SCRIPTS)
	@rm -f $(@D)/logs/times.txt
	$(call layout_stage,$(TOP),1_floorplan,$(top_env))
$(TOP_LAYOUT)/2_scan_swap.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/$(TOP)/2_scan_swap.tcl
	$(call layout_stage,$(TOP),2_scan_swap,$(top_env))
$(TOP_LAYOUT)/3_power.odb: $(TOP_LAYOUT)/2_scan_swap.odb flow/$(TOP)/3_power.tcl
	$(call layout_stage,$(TOP),3_power,$(top_env))
$(TOP_LAYOUT)/4_global_place.odb: $(TOP_LAYOUT)/3_power.odb flow/$(TOP)/4_global_place.tcl
	$(call layout_stage,$(TOP),4_global_place,$(top_env))
$(TOP_LAYOUT)/5_scan_stitch.odb: $(TOP_LAYOUT)/4_global_place.odb flow/$(TOP)/5_scan_stitch.tcl
	$(call layout_stage,$(TOP),5_scan_stitch,$(top_env))
$(TOP_LAYOUT)/6_detail_place.odb: $(TOP_LAYOUT)/5_scan_stitch.odb flow/$(TOP)/6_detail_place.tcl
	$(call layout_stage,$(TOP),6_detail_place,$(top_env))

# Floorplan and scan targets of the placed levels
check-floorplan-engine: $(ENGINE_LAYOUT)/6_detail_place.odb
	python3 scripts/check_floorplan.py --level $(ENGINE) --layout $(ENGINE_LAYOUT)

check-floorplan-top: $(TOP_LAYOUT)/6_detail_place.odb $(ENGINE_LEF)
	python3 scripts/check_floorplan.py --level $(TOP) --layout $(TOP_LAYOUT) --engine-lef $(ENGINE_LEF)

# Pictures of the routed levels for doc/images, drawn by OpenROAD from the final DEFs
# OpenROAD leaves out cells less than a pixel high, so the top is drawn at 3.74 um a pixel,
# which keeps each picture near 200 KB. The final DEFs come from engine.mk and top.mk. The
# placement pictures with the spare groups marked come from scripts/spare_picture.py, since
# OpenROAD highlights cells only with a display.
layout-images: $(BUILD)/$(ENGINE)/layout/10_fill.odb $(BUILD)/$(TOP)/layout/12_fill.odb flow/common/picture.tcl \
               scripts/spare_picture.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_LAYOUT)/10_fill.def IMAGE=doc/images/$(ENGINE)_routed.png \
	  IMAGE_RESOLUTION=2.04 openroad -no_init -no_splash -exit -threads $(THREADS) flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_LAYOUT)/12_fill.def IMAGE=doc/images/$(TOP)_routed.png \
	  IMAGE_RESOLUTION=3.74 BLOCK_LEFS=$(ENGINE_LEF) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  flow/common/picture.tcl
	python3 scripts/spare_picture.py --def $(ENGINE_LAYOUT)/10_fill.def --width 900 --out doc/images/$(ENGINE)_spares.png
	python3 scripts/spare_picture.py --def $(TOP_LAYOUT)/12_fill.def --lef $(ENGINE_LEF) --width 900 \
	  --out doc/images/$(TOP)_spares.png

# The floorplan check on deliberately wrong inputs made from both placed levels
test-check-floorplan: $(ENGINE_LAYOUT)/6_detail_place.odb $(TOP_LAYOUT)/6_detail_place.odb $(ENGINE_LEF)
	BUILD=$(BUILD) sh scripts/test_check_floorplan.sh
