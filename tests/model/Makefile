# Reference model self-tests
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/model
VERILATOR ?= verilator
MODEL := $(ROOT)/model/lane_model.sv $(ROOT)/model/engine_model.sv
# Loops stay rolled, because an unrolled lane update in every call takes
# the tracker test half an hour to compile.
VFLAGS := --binary -Wall -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-WIDTHEXPAND --threads 1 -O2 -CFLAGS -O2 --unroll-count 1

TESTS := lane_model_test engine_model_test tracker_test

.PHONY: all lint $(TESTS)

all: lint $(TESTS)

# The packages themselves are kept clean of width warnings
lint:
	$(VERILATOR) --lint-only -Wall $(MODEL)

$(TESTS):
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module $@ -Mdir $(BUILD)/$@ \
	  $(MODEL) $@.sv
	$(BUILD)/$@/V$@
