# Formal checks of the partition, run with SymbiYosys
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/formal
RTL_DIR ?= $(ROOT)/rtl
SBY ?= sby

PYTHON ?= python3

CREDIT := $(BUILD)/credit_count
OPERAND := $(BUILD)/residual_operand
PENDING := $(BUILD)/pending_update
NORM := $(BUILD)/norm_flip
SQUARE := $(BUILD)/square_operand

LANE_RTL := $(addprefix $(RTL_DIR)/,presence_pkg.sv clock_gate.sv lane_multiplier.sv lane_projector.sv \
              lane_normalizer.sv lane_isqrt.sv lane_datapath.sv) $(ROOT)/tb/cells/sg13g2_slgcp_1.v
PARTITION_RTL := $(LANE_RTL) $(addprefix $(RTL_DIR)/,clutter_lane.sv partition_beat_buffer.sv \
                   partition_beat_router.sv partition_memory_sequencer.sv sram_256x64.sv clutter_partition.sv)

.PHONY: all bad credit-count credit-count-bad residual-operand residual-operand-bad \
        pending-update pending-update-bad pending-update-reach pending-update-restart norm-flip norm-flip-bad \
        square-operand square-operand-bad moved-bound moved-bound-bad

all: credit-count residual-operand pending-update norm-flip square-operand moved-bound

# Each task here must end in a counterexample
bad: credit-count-bad residual-operand-bad pending-update-bad norm-flip-bad square-operand-bad moved-bound-bad

# Inputs of each proof, copied beside its .sby file
$(CREDIT)/inputs: credit_count.sby credit_count_bit1.patch credit_count_bit0.patch \
                  $(RTL_DIR)/presence_pkg.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/partition_memory_sequencer.sv \
                  $(ROOT)/tb/cells/sg13g2_slgcp_1.v
	rm -rf $(CREDIT)
	mkdir -p $(CREDIT)/bit1 $(CREDIT)/bit0
	for task in bit1 bit0; do \
	  cp credit_count.sby $(RTL_DIR)/presence_pkg.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/partition_memory_sequencer.sv \
	    $(ROOT)/tb/cells/sg13g2_slgcp_1.v $(CREDIT)/$$task/ && \
	  patch -s -F 0 -o $(CREDIT)/$$task/altered.sv $(RTL_DIR)/partition_memory_sequencer.sv credit_count_$$task.patch || exit 1; \
	done
	touch $@

$(OPERAND)/inputs: residual_operand.sby residual_operand_check.sv $(RTL_DIR)/presence_pkg.sv \
                   $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/lane_multiplier.sv $(RTL_DIR)/lane_projector.sv \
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

# Inputs copied beside each of the lane and partition proofs
$(PENDING)/inputs: pending_update.sby pending_update_check.sv sram_macro_boxes.sv $(PARTITION_RTL)
	rm -rf $(PENDING)
	mkdir -p $(PENDING)
	cp $^ $(PENDING)/
	touch $@

$(NORM)/inputs: norm_flip.sby norm_flip_check.sv datapath_start_rule.sv $(LANE_RTL)
	rm -rf $(NORM)
	mkdir -p $(NORM)
	cp $^ $(NORM)/
	touch $@

$(SQUARE)/inputs: square_operand.sby square_operand_check.sv datapath_start_rule.sv $(LANE_RTL)
	rm -rf $(SQUARE)
	mkdir -p $(SQUARE)
	cp $^ $(SQUARE)/
	touch $@

pending-update: $(PENDING)/inputs
	cd $(PENDING) && $(SBY) -f pending_update.sby whole

pending-update-bad: $(PENDING)/inputs
	cd $(PENDING) && $(SBY) -f pending_update.sby cut

# The cut frame that reaches the mutant lies some 500 cycles deep and takes
# six to eight minutes to find, so CI leaves it out
pending-update-reach: $(PENDING)/inputs
	cd $(PENDING) && $(SBY) -f pending_update.sby cut_reach

# The ECO's lane restarts on a first beat, so with RTL_DIR on its patched copy
# the claim holds with frames cut anywhere. Release 1.2's lane fails it, as
# pending-update-bad shows.
pending-update-restart: $(PENDING)/inputs
	cd $(PENDING) && $(SBY) -f pending_update.sby restart

norm-flip: $(NORM)/inputs
	cd $(NORM) && $(SBY) -f norm_flip.sby value count

norm-flip-bad: $(NORM)/inputs
	cd $(NORM) && $(SBY) -f norm_flip.sby value_bit41 count_spacing5

square-operand: $(SQUARE)/inputs
	cd $(SQUARE) && $(SBY) -f square_operand.sby i_part

square-operand-bad: $(SQUARE)/inputs
	cd $(SQUARE) && $(SBY) -f square_operand.sby q_part

moved-bound:
	$(PYTHON) moved_bound.py

# A basis 20% over unit norm must break the bound
moved-bound-bad:
	! $(PYTHON) moved_bound.py --norm-max 1.2
