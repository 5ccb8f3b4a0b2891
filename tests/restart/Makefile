# Link restart test on the ECO's copy of the RTL, and the same test on the released RTL, which must fail
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/restart
RTL_DIR ?= $(ROOT)/build/eco/src/rtl
VERILATOR ?= verilator
PERIOD_NS ?= 6.667

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(ROOT)/tb/cells/sg13g2_slgcp_1.v
PARTITION := presence_pkg clock_gate sram_256x64 lane_multiplier lane_projector lane_normalizer lane_isqrt \
             lane_datapath clutter_lane partition_beat_buffer partition_beat_router partition_memory_sequencer \
             clutter_partition
MODEL := $(ROOT)/model/lane_model.sv $(ROOT)/model/engine_model.sv
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
          +define+FUNCTIONAL --timescale 1ns/1ps --top-module restart_tb -I$(ROOT)/tests/common

.PHONY: all bad mutant netlist netlist-bad

all:
	@test -f $(RTL_DIR)/clutter_partition.sv || { echo "no RTL in $(RTL_DIR) (make eco-rtl writes it)"; exit 1; }
	mkdir -p $(BUILD)/test
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/test $(MACROS) $(PARTITION:%=$(RTL_DIR)/%.sv) $(MODEL) restart_tb.sv \
	  > $(BUILD)/test/build.log 2>&1 || { tail -40 $(BUILD)/test/build.log; exit 1; }
	$(BUILD)/test/Vrestart_tb +period_ns=$(PERIOD_NS) | tee $(BUILD)/test/run.log
	test "$$(grep -v '^- ' $(BUILD)/test/run.log | tail -1)" = "BENCH PASS"

# Release 1.2 leaves the lane a step out after the first cut inside a chirp
# pair, and the sequencer in its own place, so the first frame cut in a last
# pair sends a wrong result 0
bad:
	mkdir -p $(BUILD)/bad
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/bad $(MACROS) $(PARTITION:%=$(ROOT)/rtl/%.sv) $(MODEL) restart_tb.sv \
	  > $(BUILD)/bad/build.log 2>&1 || { tail -40 $(BUILD)/bad/build.log; exit 1; }
	$(BUILD)/bad/Vrestart_tb +period_ns=$(PERIOD_NS) > $(BUILD)/bad/run.log 2>&1 || true
	grep -m 3 "FAIL\|Error" $(BUILD)/bad/run.log
	test "$$(grep -v '^- ' $(BUILD)/bad/run.log | tail -1)" != "BENCH PASS"
	grep -q "^RESTART FAIL cycle [0-9]*: frame 5 result 0 is " $(BUILD)/bad/run.log

# The top's mutant check on the ECO's RTL keeps a mutant that never sets the
# router's reload_pending_q, since the top never cuts a frame. The test must
# fail with it at the first cut in a group's last pair, as on release 1.2.
# A patch that no longer applies stops the target.
mutant:
	@test -f $(RTL_DIR)/clutter_partition.sv || { echo "no RTL in $(RTL_DIR) (make eco-rtl writes it)"; exit 1; }
	rm -rf $(BUILD)/mutant
	mkdir -p $(BUILD)/mutant/rtl
	cp $(PARTITION:%=$(RTL_DIR)/%.sv) $(BUILD)/mutant/rtl/
	patch -s -F 0 $(BUILD)/mutant/rtl/partition_beat_router.sv reload_never_set.patch
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/mutant $(MACROS) $(PARTITION:%=$(BUILD)/mutant/rtl/%.sv) $(MODEL) restart_tb.sv \
	  > $(BUILD)/mutant/build.log 2>&1 || { tail -40 $(BUILD)/mutant/build.log; exit 1; }
	$(BUILD)/mutant/Vrestart_tb +period_ns=$(PERIOD_NS) > $(BUILD)/mutant/run.log 2>&1 || true
	grep -m 3 "FAIL\|Error" $(BUILD)/mutant/run.log
	test "$$(grep -v '^- ' $(BUILD)/mutant/run.log | tail -1)" != "BENCH PASS"
	grep -q "^RESTART FAIL cycle [0-9]*: frame 5 result 0 is " $(BUILD)/mutant/run.log

# The same test on a gate-level netlist of the partition (NETLIST=), with
# cell models made from the kit's Liberty (CELLS=). Every register starts
# from a random value, so nothing rests on a start of zeros.
NETLIST_FLAGS := --x-assign unique --x-initial unique

define netlist_build
	@test -f "$(NETLIST)" || { echo "no netlist $(NETLIST)"; exit 1; }
	@test -f "$(CELLS)" || { echo "no cell models $(CELLS)"; exit 1; }
	mkdir -p $(1)
	$(VERILATOR) $(VFLAGS) $(NETLIST_FLAGS) -Mdir $(1) $(MACROS) $(CELLS) $(ROOT)/rtl/presence_pkg.sv $(NETLIST) \
	  $(MODEL) restart_tb.sv > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

netlist:
	$(call netlist_build,$(BUILD)/netlist)
	$(BUILD)/netlist/Vrestart_tb +period_ns=$(PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1 | tee $(BUILD)/netlist/run.log
	test "$$(grep -v '^- ' $(BUILD)/netlist/run.log | tail -1)" = "BENCH PASS"

# Release 1.2's netlist must fail where its RTL fails
netlist-bad:
	$(call netlist_build,$(BUILD)/netlist-bad)
	$(BUILD)/netlist-bad/Vrestart_tb +period_ns=$(PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(BUILD)/netlist-bad/run.log 2>&1 || true
	grep -m 3 "FAIL\|Error" $(BUILD)/netlist-bad/run.log
	test "$$(grep -v '^- ' $(BUILD)/netlist-bad/run.log | tail -1)" != "BENCH PASS"
	grep -q "^RESTART FAIL cycle [0-9]*: frame 5 result 0 is " $(BUILD)/netlist-bad/run.log
