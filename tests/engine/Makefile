# Engine test at the smallest, planned and largest road counts

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/engine
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ROADS ?= 48 64 96
SEED  ?= 1

RTL := $(wildcard $(ROOT)/rtl/engine/*.sv) \
       $(ROOT)/rtl/common/sram_256x64.sv \
       $(ROOT)/rtl/common/clock_gate.sv

# Kit simulation models, read as libraries so that only the cells used are built
MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
          -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
          -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VFLAGS := --binary --timing --assert --x-initial unique --x-assign unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
          -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY +define+FUNCTIONAL --top-module engine_tb

.PHONY: all lint $(addprefix run-,$(ROADS))

all: lint $(addprefix run-,$(ROADS))

lint:
	for roads in $(ROADS); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -GROADS=$$roads --top-module road_engine $(RTL) $(ROOT)/tests/engine/kit_ports.sv || exit 1; \
	done

$(BUILD)/roads_%/Vengine_tb: $(RTL) $(ROOT)/tests/engine/engine_tb.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GROADS=$* -Mdir $(BUILD)/roads_$* -o Vengine_tb $(ROOT)/tests/engine/engine_tb.sv $(RTL) $(MODELS) > $(BUILD)/roads_$*.build.log

$(addprefix run-,$(ROADS)): run-%: $(BUILD)/roads_%/Vengine_tb
	cd $(ROOT) && $(BUILD)/roads_$*/Vengine_tb +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2 | tee $(BUILD)/roads_$*.log
	grep -q "ENGINE TEST PASS" $(BUILD)/roads_$*.log
