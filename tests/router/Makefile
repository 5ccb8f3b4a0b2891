# Beat router test, and the same test on a router whose slot misses the frame restart
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/router
RTL_DIR ?= $(ROOT)/rtl
VERILATOR ?= verilator
CYCLES ?= 400000
VFLAGS := --binary --timing -j 4 -Wno-fatal --top-module router_test

.PHONY: all bad

all:
	mkdir -p $(BUILD)/test
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/test $(RTL_DIR)/presence_pkg.sv $(RTL_DIR)/partition_beat_router.sv \
	  router_test.sv > $(BUILD)/test/build.log 2>&1 || { tail -40 $(BUILD)/test/build.log; exit 1; }
	$(BUILD)/test/Vrouter_test +cycles=$(CYCLES)

# A patch that no longer applies stops the target, and the test must fail
bad:
	rm -rf $(BUILD)/bad
	mkdir -p $(BUILD)/bad
	patch -s -F 0 -o $(BUILD)/bad/partition_beat_router.sv $(RTL_DIR)/partition_beat_router.sv slot_first.patch
	$(VERILATOR) $(VFLAGS) -Mdir $(BUILD)/bad $(RTL_DIR)/presence_pkg.sv $(BUILD)/bad/partition_beat_router.sv \
	  router_test.sv > $(BUILD)/bad/build.log 2>&1 || { tail -40 $(BUILD)/bad/build.log; exit 1; }
	! $(BUILD)/bad/Vrouter_test +cycles=$(CYCLES) > $(BUILD)/bad/run.log 2>&1 || { cat $(BUILD)/bad/run.log; exit 1; }
	grep -q "router test FAIL" $(BUILD)/bad/run.log
	head -4 $(BUILD)/bad/run.log
