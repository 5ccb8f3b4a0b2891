# Whole frames through the engine, and the same run with part 14's saturation value lost
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/frames
RTL_DIR ?= $(ROOT)/rtl
VERILATOR ?= verilator
PERIOD_NS ?= 6.667

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
          $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(ROOT)/tb/cells/sg13g2_slgcp_1.v
RTL := $(RTL_DIR)/presence_pkg.sv $(filter-out $(RTL_DIR)/presence_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MODEL := $(ROOT)/model/lane_model.sv $(ROOT)/model/engine_model.sv
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
          +define+FUNCTIONAL --timescale 1ns/1ps --top-module frames_tb

.PHONY: all bad

all:
	mkdir -p $(BUILD)/test
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/test $(MACROS) $(RTL) $(MODEL) frames_tb.sv \
	  > $(BUILD)/test/build.log 2>&1 || { tail -40 $(BUILD)/test/build.log; exit 1; }
	$(BUILD)/test/Vframes_tb +period_ns=$(PERIOD_NS) | tee $(BUILD)/test/run.log
	test "$$(grep -v '^- ' $(BUILD)/test/run.log | tail -1)" = "BENCH PASS"

# A patch that no longer applies stops the target. The run must fail on zone
# 3, which holds partition 3's cells alone.
bad:
	rm -rf $(BUILD)/bad
	mkdir -p $(BUILD)/bad
	patch -s -F 0 -o $(BUILD)/bad/partition_memory_sequencer.sv $(RTL_DIR)/partition_memory_sequencer.sv part14_saturation.patch
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/bad $(MACROS) \
	  $(filter-out $(RTL_DIR)/partition_memory_sequencer.sv,$(RTL)) $(BUILD)/bad/partition_memory_sequencer.sv \
	  $(MODEL) frames_tb.sv > $(BUILD)/bad/build.log 2>&1 || { tail -40 $(BUILD)/bad/build.log; exit 1; }
	$(BUILD)/bad/Vframes_tb +period_ns=$(PERIOD_NS) > $(BUILD)/bad/run.log 2>&1 || true
	grep "FRAMES FAIL\|BENCH" $(BUILD)/bad/run.log
	grep -q "^BENCH FAIL" $(BUILD)/bad/run.log
	grep -q "^FRAMES FAIL: frame 1 zone 3:" $(BUILD)/bad/run.log
