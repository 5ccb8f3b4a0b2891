# Lane datapath testbench, the same as tests/lane/run.sh, and the projector's residual clamp test
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lane
UPDATES ?= 3000
VERILATOR ?= verilator

CLAMP_FILES := $(ROOT)/model/lane_model.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.v $(ROOT)/rtl/clock_gate.sv \
               $(ROOT)/rtl/lane_multiplier.sv
CLAMP_FLAGS := --binary --timing -j 4 -Wno-fatal --top-module residual_clamp_test

.PHONY: all datapath clamp clamp-bad

all: datapath clamp

datapath:
	BUILD=$(BUILD)/test ./run.sh +updates=$(UPDATES)

clamp:
	mkdir -p $(BUILD)/clamp
	$(VERILATOR) $(CLAMP_FLAGS) -Mdir $(BUILD)/clamp $(CLAMP_FILES) $(ROOT)/rtl/lane_projector.sv \
	  residual_clamp_test.sv > $(BUILD)/clamp/build.log 2>&1 || { tail -30 $(BUILD)/clamp/build.log; exit 1; }
	$(BUILD)/clamp/Vresidual_clamp_test

# The projector without its clamp must fail the test; a patch that no longer applies stops here
clamp-bad:
	rm -rf $(BUILD)/clamp-bad
	mkdir -p $(BUILD)/clamp-bad
	patch -s -F 0 -o $(BUILD)/clamp-bad/lane_projector.sv $(ROOT)/rtl/lane_projector.sv residual_clamp_removed.patch
	$(VERILATOR) $(CLAMP_FLAGS) -Mdir $(BUILD)/clamp-bad $(CLAMP_FILES) $(BUILD)/clamp-bad/lane_projector.sv \
	  residual_clamp_test.sv > $(BUILD)/clamp-bad/build.log 2>&1 || { tail -30 $(BUILD)/clamp-bad/build.log; exit 1; }
	! $(BUILD)/clamp-bad/Vresidual_clamp_test > $(BUILD)/clamp-bad/run.log 2>&1
	grep -E 'ERROR|clamped' $(BUILD)/clamp-bad/run.log | head -5
	grep -q 'residual_clamp_test FAIL' $(BUILD)/clamp-bad/run.log
