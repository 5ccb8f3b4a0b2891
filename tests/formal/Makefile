# Formal checks of the partition, run with SymbiYosys
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/formal
SBY ?= sby

CREDIT := $(BUILD)/credit_count
OPERAND := $(BUILD)/residual_operand

.PHONY: all bad credit-count credit-count-bad residual-operand residual-operand-bad

all: credit-count residual-operand

# Each task here must end in a counterexample
bad: credit-count-bad residual-operand-bad

# Inputs of each proof, copied beside its .sby file
$(CREDIT)/inputs: credit_count.sby credit_count_bit1.patch credit_count_bit0.patch \
                  $(ROOT)/rtl/presence_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/partition_memory_sequencer.sv \
                  $(ROOT)/tb/cells/sg13g2_slgcp_1.v
	rm -rf $(CREDIT)
	mkdir -p $(CREDIT)/bit1 $(CREDIT)/bit0
	for task in bit1 bit0; do \
	  cp credit_count.sby $(ROOT)/rtl/presence_pkg.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/partition_memory_sequencer.sv \
	    $(ROOT)/tb/cells/sg13g2_slgcp_1.v $(CREDIT)/$$task/ && \
	  patch -s -F 0 -o $(CREDIT)/$$task/altered.sv $(ROOT)/rtl/partition_memory_sequencer.sv credit_count_$$task.patch || exit 1; \
	done
	touch $@

$(OPERAND)/inputs: residual_operand.sby residual_operand_check.sv $(ROOT)/rtl/presence_pkg.sv \
                   $(ROOT)/rtl/clock_gate.sv $(ROOT)/rtl/lane_multiplier.sv $(ROOT)/rtl/lane_projector.sv \
                   $(ROOT)/tb/cells/sg13g2_slgcp_1.v
	rm -rf $(OPERAND)
	mkdir -p $(OPERAND)
	cp $^ $(OPERAND)/
	touch $@

# The survivor's copy must match the design at every output
credit-count: $(CREDIT)/inputs
	cd $(CREDIT)/bit1 && $(SBY) -f credit_count.sby bit1

credit-count-bad: $(CREDIT)/inputs
	cd $(CREDIT)/bit0 && $(SBY) -f credit_count.sby bit0

residual-operand: $(OPERAND)/inputs
	cd $(OPERAND) && $(SBY) -f residual_operand.sby element1

residual-operand-bad: $(OPERAND)/inputs
	cd $(OPERAND) && $(SBY) -f residual_operand.sby element0
