# Simulation of the benches and the latency run, included by the Makefile at the root.
#
#   make bench            every run of tb/presence_engine_tb.sv
#   make bench-partition  every run of tb/clutter_partition_tb.sv
#   make latency          tests/latency/latency_tb.sv
#
# RUNS="..." (words separated by spaces, plusargs joined by commas) picks runs.
# SIMULATOR=verilator builds with Verilator itself, as sign-off does.
# SIM_RTL_DIR=DIR reads the RTL from DIR instead of rtl/, for example the ECO's
# patched copy in build/eco/src/rtl.

SIMULATOR ?= poppy verilate
SIM_RTL_DIR ?= rtl

# Another copy of the RTL builds in a folder of its own. Make judges a binary by
# time alone, so a shared folder could keep a binary of the other copy.
SIM_BUILD ?= $(if $(filter rtl,$(SIM_RTL_DIR)),build/sim,$(SIM_RTL_DIR)/../sim)
SIM_THREADS ?= 4
PERIOD_NS ?= 6.667

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/cells/sg13g2_slgcp_1.v
SIM_RTL := $(SIM_RTL_DIR)/presence_pkg.sv $(filter-out $(SIM_RTL_DIR)/presence_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MODEL := model/lane_model.sv model/engine_model.sv

SIM_FLAGS := --binary --timing --build-jobs $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
             -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
             +define+FUNCTIONAL --timescale 1ns/1ps

BENCH_RUNS ?= test=workload test=history test=bus
PARTITION_RUNS ?= test=frame,lanes=1 test=pause,lanes=1 test=reset,lanes=1

.PHONY: bench bench-partition latency latency-bad

# Build a bench: $(1) top, $(2) build folder, $(3) files
define sim_build
	mkdir -p $(2)
	$(SIMULATOR) $(SIM_FLAGS) --top-module $(1) -Mdir $(2) -o $(1) $(SIM_MACROS) $(SIM_RTL) $(3) > $(2)/build.log 2>&1 || \
	  { tail -40 $(2)/build.log; exit 1; }
endef

# Run every plusargs set of $(2) with the binary $(1), each to its own log,
# and fail unless every log ends with BENCH PASS.
define sim_runs
	@status=0; total=0; \
	for run in $(2); do \
	  log=$(dir $(1))$$(echo $$run | tr ',=' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$(echo $$run | tr ',' ' ' | sed 's/[^ ]*/+&/g') +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %-5s %6.1f s  %s\n' "$$run" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.1f s\n' $$total; \
	exit $$status
endef

$(SIM_BUILD)/bench/presence_engine_tb: tb/presence_engine_tb.sv $(SIM_MODEL) $(SIM_RTL)
	$(call sim_build,presence_engine_tb,$(SIM_BUILD)/bench,$(SIM_MODEL) tb/presence_engine_tb.sv)

$(SIM_BUILD)/partition/clutter_partition_tb: tb/clutter_partition_tb.sv $(SIM_MODEL) $(SIM_RTL)
	$(call sim_build,clutter_partition_tb,$(SIM_BUILD)/partition,$(SIM_MODEL) tb/clutter_partition_tb.sv)

$(SIM_BUILD)/latency/latency_tb: tests/latency/latency_tb.sv tests/common/presence_engine_rig.svh $(SIM_RTL)
	$(call sim_build,latency_tb,$(SIM_BUILD)/latency,tests/latency/latency_tb.sv)

bench: $(SIM_BUILD)/bench/presence_engine_tb
	$(call sim_runs,$<,$(or $(RUNS),$(BENCH_RUNS)))

bench-partition: $(SIM_BUILD)/partition/clutter_partition_tb
	$(call sim_runs,$<,$(or $(RUNS),$(PARTITION_RUNS)))

latency: $(SIM_BUILD)/latency/latency_tb
	$(call sim_runs,$<,bound=4)

# The same run with a bound it cannot meet must fail
latency-bad: $(SIM_BUILD)/latency/latency_tb
	! $(MAKE) --no-print-directory latency-run-bad

.PHONY: latency-run-bad
latency-run-bad: $(SIM_BUILD)/latency/latency_tb
	$(call sim_runs,$<,bound=2)
