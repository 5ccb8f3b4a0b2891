# Lane datapath testbench, the same as tests/lane/run.sh, the projector's residual clamp test and the
# multipliers' clock gating test
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lane
RTL_DIR ?= $(ROOT)/rtl
UPDATES ?= 3000
VERILATOR ?= verilator

CLAMP_FILES := $(ROOT)/model/lane_model.sv lane_stimulus_pkg.sv $(ROOT)/tb/cells/sg13g2_slgcp_1.v \
               $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/lane_multiplier.sv
CLAMP_FLAGS := --binary --timing -j 4 -Wno-fatal --top-module residual_clamp_test

GATING_FILES := $(ROOT)/tb/cells/sg13g2_slgcp_1.v $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/lane_multiplier.sv \
                $(RTL_DIR)/lane_isqrt.sv $(RTL_DIR)/lane_datapath.sv product_gating_test.sv
GATING_FLAGS := --binary --timing -j 4 -Wno-fatal --top-module product_gating_test

.PHONY: all datapath clamp clamp-bad gating gating-bad

all: datapath clamp

datapath:
	BUILD=$(BUILD)/test RTL_DIR=$(RTL_DIR) ./run.sh +updates=$(UPDATES)

clamp:
	mkdir -p $(BUILD)/clamp
	$(VERILATOR) $(CLAMP_FLAGS) -Mdir $(BUILD)/clamp $(CLAMP_FILES) $(RTL_DIR)/lane_projector.sv \
	  residual_clamp_test.sv > $(BUILD)/clamp/build.log 2>&1 || { tail -30 $(BUILD)/clamp/build.log; exit 1; }
	$(BUILD)/clamp/Vresidual_clamp_test

# The projector without its clamp must fail the test; a patch that no longer applies stops here
clamp-bad:
	rm -rf $(BUILD)/clamp-bad
	mkdir -p $(BUILD)/clamp-bad
	patch -s -F 0 -o $(BUILD)/clamp-bad/lane_projector.sv $(RTL_DIR)/lane_projector.sv residual_clamp_removed.patch
	$(VERILATOR) $(CLAMP_FLAGS) -Mdir $(BUILD)/clamp-bad $(CLAMP_FILES) $(BUILD)/clamp-bad/lane_projector.sv \
	  residual_clamp_test.sv > $(BUILD)/clamp-bad/build.log 2>&1 || { tail -30 $(BUILD)/clamp-bad/build.log; exit 1; }
	! $(BUILD)/clamp-bad/Vresidual_clamp_test > $(BUILD)/clamp-bad/run.log 2>&1
	grep -E 'ERROR|clamped' $(BUILD)/clamp-bad/run.log | head -5
	grep -q 'residual_clamp_test FAIL' $(BUILD)/clamp-bad/run.log

gating:
	mkdir -p $(BUILD)/gating
	$(VERILATOR) $(GATING_FLAGS) -Mdir $(BUILD)/gating $(RTL_DIR)/lane_projector.sv $(RTL_DIR)/lane_normalizer.sv \
	  $(GATING_FILES) > $(BUILD)/gating/build.log 2>&1 || { tail -30 $(BUILD)/gating/build.log; exit 1; }
	$(BUILD)/gating/Vproduct_gating_test

# Each multiplier enable held on by a patch must fail the gating test in its own unit and in no other
gating-bad:
	rm -rf $(BUILD)/gating-bad
	mkdir -p $(BUILD)/gating-bad/projector $(BUILD)/gating-bad/normalizer
	patch -s -F 0 -o $(BUILD)/gating-bad/projector/lane_projector.sv $(RTL_DIR)/lane_projector.sv \
	  projector_issue_energy.patch
	patch -s -F 0 -o $(BUILD)/gating-bad/normalizer/lane_normalizer.sv $(RTL_DIR)/lane_normalizer.sv \
	  normalizer_square_moved.patch
	$(VERILATOR) $(GATING_FLAGS) -Mdir $(BUILD)/gating-bad/projector $(BUILD)/gating-bad/projector/lane_projector.sv \
	  $(RTL_DIR)/lane_normalizer.sv $(GATING_FILES) > $(BUILD)/gating-bad/projector/build.log 2>&1 \
	  || { tail -30 $(BUILD)/gating-bad/projector/build.log; exit 1; }
	$(VERILATOR) $(GATING_FLAGS) -Mdir $(BUILD)/gating-bad/normalizer $(RTL_DIR)/lane_projector.sv \
	  $(BUILD)/gating-bad/normalizer/lane_normalizer.sv $(GATING_FILES) > $(BUILD)/gating-bad/normalizer/build.log 2>&1 \
	  || { tail -30 $(BUILD)/gating-bad/normalizer/build.log; exit 1; }
	! $(BUILD)/gating-bad/projector/Vproduct_gating_test > $(BUILD)/gating-bad/projector/run.log 2>&1
	! $(BUILD)/gating-bad/normalizer/Vproduct_gating_test > $(BUILD)/gating-bad/normalizer/run.log 2>&1
	grep -h -m 2 ERROR $(BUILD)/gating-bad/projector/run.log $(BUILD)/gating-bad/normalizer/run.log
	grep -h 'rows loaded outside' $(BUILD)/gating-bad/projector/run.log $(BUILD)/gating-bad/normalizer/run.log
	grep -q 'product_gating_test FAIL' $(BUILD)/gating-bad/projector/run.log
	grep -q 'product_gating_test FAIL' $(BUILD)/gating-bad/normalizer/run.log
	grep -q 'rows loaded outside it in [1-9]' $(BUILD)/gating-bad/projector/run.log
	grep -q 'rows loaded outside it in [1-9]' $(BUILD)/gating-bad/normalizer/run.log
	grep -q 'ERROR projector' $(BUILD)/gating-bad/projector/run.log
	! grep -q 'ERROR normalizer' $(BUILD)/gating-bad/projector/run.log
	grep -q 'ERROR normalizer' $(BUILD)/gating-bad/normalizer/run.log
	! grep -q 'ERROR projector' $(BUILD)/gating-bad/normalizer/run.log
