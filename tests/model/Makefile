# Reference model self-tests
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/model
VERILATOR ?= verilator
VFLAGS := --binary -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --threads 1 -O2

TESTS := lane_model_test

.PHONY: all $(TESTS)

all: $(TESTS)

lane_model_test:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $@ -Mdir $(BUILD)/$@ \
	  $(ROOT)/model/lane_model.sv $@.sv
	$(BUILD)/$@/V$@
