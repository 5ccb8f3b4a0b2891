# Presence engine: RTL to GDS for the partition and the top

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-function ci-flow ci-early ci-floorplan signoff views model-test lane-test lane-test-bad formal formal-bad help

all: views

help:
	@echo "make ci        what CI runs: sign-off function checks, model and lane tests, the flow as far as it goes, early checks, equivalence"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's own checks"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

include tools/flow.mk
include tools/views.mk
include tools/eco.mk
-include tools/sim.mk
-include tools/equivalence.mk
-include tools/xcheck.mk
-include tools/scan.mk
-include scripts/checks.mk

# Every test step, as CI runs it
ci:
	bash scripts/ci_steps.sh

# Model and lane unit tests
model-test:
	$(MAKE) -C tests/model

lane-test:
	$(MAKE) -C tests/lane

# The residual clamp test on a projector without its clamp must fail
lane-test-bad:
	$(MAKE) -C tests/lane clamp-bad

# Clock gating of the lane multipliers, and the same test with each multiplier's enable held on
.PHONY: lane-gating lane-gating-bad

lane-gating:
	$(MAKE) -C tests/lane gating

lane-gating-bad:
	$(MAKE) -C tests/lane gating-bad

# Proofs behind the answers to mutant survivors, and the same proofs on bad inputs
formal:
	$(MAKE) -C tests/formal

formal-bad:
	$(MAKE) -C tests/formal bad

# Tests that catch the top's survivors 32 and 107, and the same tests with each mutant patched in
.PHONY: frames frames-bad router-test router-test-bad

frames:
	$(MAKE) -C tests/frames

frames-bad:
	$(MAKE) -C tests/frames bad

router-test:
	$(MAKE) -C tests/router

router-test-bad:
	$(MAKE) -C tests/router bad

.PHONY: restart-test restart-test-bad restart-test-mutant

# Link restart test on the ECO RTL, and on release 1.2's, where it must fail
restart-test: eco-rtl
	$(MAKE) -C tests/restart RTL_DIR=$(abspath $(ECO_BUILD)/src/rtl) BUILD=$(abspath $(ECO_BUILD))/restart

restart-test-bad:
	$(MAKE) -C tests/restart bad

# The top's mutant survivor of the ECO's draw that the restart test answers
restart-test-mutant: eco-rtl
	$(MAKE) -C tests/restart mutant RTL_DIR=$(abspath $(ECO_BUILD)/src/rtl) BUILD=$(abspath $(ECO_BUILD))/restart

# The restart test on a gate-level netlist of the partition, by default the
# ECO's final layout, and on release 1.2's synthesized netlist, where it must
# fail. The cell models are those of the four-state reset check.
RESTART_NETLIST ?= $(ECO_BUILD)/clutter_partition/5_final.v
RESTART_NETLIST_BAD ?= $(FLOW_BUILD)/clutter_partition/synth.v

.PHONY: restart-test-netlist restart-test-netlist-bad

restart-test-netlist: $(XCHECK_BUILD)/cells.v
	$(MAKE) -C tests/restart netlist NETLIST=$(abspath $(or $(NETLIST),$(RESTART_NETLIST))) \
	  CELLS=$(abspath $(XCHECK_BUILD)/cells.v) BUILD=$(abspath $(ECO_BUILD))/restart

restart-test-netlist-bad: $(XCHECK_BUILD)/cells.v
	$(MAKE) -C tests/restart netlist-bad NETLIST=$(abspath $(or $(NETLIST),$(RESTART_NETLIST_BAD))) \
	  CELLS=$(abspath $(XCHECK_BUILD)/cells.v)

# The tests above on the ECO's patched copy of the RTL, built under build/eco.
# The model test reads no RTL and runs as it is.
ECO_TEST_RTL = $(abspath $(ECO_BUILD)/src/rtl)
ECO_TEST_BUILD = $(abspath $(ECO_BUILD))

.PHONY: eco-tests
eco-tests: eco-rtl
	$(MAKE) model-test
	$(MAKE) -C tests/lane all gating RTL_DIR=$(ECO_TEST_RTL) BUILD=$(ECO_TEST_BUILD)/lane
	$(MAKE) -C tests/router RTL_DIR=$(ECO_TEST_RTL) BUILD=$(ECO_TEST_BUILD)/router
	$(MAKE) -C tests/frames RTL_DIR=$(ECO_TEST_RTL) BUILD=$(ECO_TEST_BUILD)/frames
	$(MAKE) -C tests/formal all pending-update-restart RTL_DIR=$(ECO_TEST_RTL) BUILD=$(ECO_TEST_BUILD)/formal
	$(MAKE) latency bench bench-partition SIM_RTL_DIR=$(ECO_BUILD)/src/rtl PARTITION_RUNS="$(PARTITION_RUNS) test=restart,lanes=1"
	$(MAKE) restart-test restart-test-mutant

# Sign-off function checks of each level
# Coverage joined at RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_CORES ?= 6

ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci-function-$*

# The ECO's configurations read the patched copy of the RTL
ci-function-clutter_partition_eco ci-function-presence_engine_eco: eco-rtl

# Layout of both levels at full size, as far as the flow goes
CI_FLOW_TARGETS ?= finish-clutter_partition abstract-clutter_partition finish-presence_engine

ci-flow:
	$(MAKE) $(CI_FLOW_TARGETS)

# Constraints and taps on the placed layout of each level
ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$*/2_place.def --out build/signoff/ci-early-$*

# Floorplan and scan targets, and the check's own bad input
KIT_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOORPLAN_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_LEF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

ci-floorplan:
	$(PYTHON) scripts/check_floorplan.py clutter_partition build/clutter_partition/2_place.def $(FLOORPLAN_LEFS)
	$(PYTHON) scripts/check_floorplan.py presence_engine build/presence_engine/2_place.def $(FLOORPLAN_LEFS) build/clutter_partition/clutter_partition.lef
	$(PYTHON) scripts/check_floorplan.py clutter_partition build/clutter_partition/5_final.def $(FLOORPLAN_LEFS) --spares
	$(PYTHON) scripts/check_floorplan.py presence_engine build/presence_engine/5_final.def $(FLOORPLAN_LEFS) build/clutter_partition/clutter_partition.lef --spares
	mkdir -p build/ci
	! $(PYTHON) scripts/check_floorplan.py presence_engine tests/cases/floorplan_bad_top.def $(FLOORPLAN_LEFS) tests/cases/floorplan_partition.lef \
	  > build/ci/floorplan_bad_top.log
	grep -q "^MISS  port strip cells inside their fence: 3 of 4 \['input2'\]" build/ci/floorplan_bad_top.log
	grep -q "^MISS  port strip holds only its repeaters: 2 of 4 \['_00001_', 'spare_8_nand2_1_0'\]" build/ci/floorplan_bad_top.log
	grep -q "^MISS  Ch outside the port strip .* 1 cells \['u_zone_stream.valid_q'\], 1 rows" build/ci/floorplan_bad_top.log
	grep -q "^MISS  supply pins at the feed points (10 x 10 um TopMetal2): VDD 1 west and 1 east, VSS 0 west and 0 east, 3 of 5 shapes elsewhere \['VDD TopMetal2 0.00,20.00 to 2.00,30.00', 'VSS TopMetal2 0.00,33.00 to 1280.16,43.00', 'VSS TopMetal1 1499.00,0.00 to 1501.00,2.00'\]" build/ci/floorplan_bad_top.log
	! $(PYTHON) scripts/check_floorplan.py clutter_partition tests/cases/floorplan_bad_partition.def $(FLOORPLAN_LEFS) \
	  > build/ci/floorplan_bad_partition.log
	grep -q "^MISS  supply pins on TopMetal1 only: 2 shapes on TopMetal1 (VDD, VSS), 1 of 3 elsewhere \['VDD Metal5 0.00,108.00 to 0.20,110.00'\]" build/ci/floorplan_bad_partition.log
	grep -q "^MISS  spare islands: 1 of 80 planned, 2 cells \['island 0 holds 2 cells, 2 of the 26 planned'" build/ci/floorplan_bad_partition.log
	grep -q "^MISS  spare cells fixed: 1 of 2 \['spare_0_nand2_1_0'\]" build/ci/floorplan_bad_partition.log
	grep -q "^MISS  spare cells outside placement blockages: 1 inside \['spare_0_nand2_1_0'\]" build/ci/floorplan_bad_partition.log
	grep -q "^MISS  spare inputs on their island's tie cells: 1 of 2 \['spare_0_nand2_1_0/A'\]" build/ci/floorplan_bad_partition.log
	grep -q "^MISS  spare outputs open: 0 of 1 \['spare_0_nand2_1_0/Y'\]" build/ci/floorplan_bad_partition.log

# Cube-port pin order, generated from the top's latest layout
TOP_LAYOUT_DEF = $(firstword $(wildcard build/presence_engine/5_final.def build/presence_engine/4_route.def build/presence_engine/3_cts.def build/presence_engine/2_place.def) build/presence_engine/2_place.def)

.PHONY: pin-order
pin-order:
	$(PYTHON) scripts/cube_pin_order.py $(TOP_LAYOUT_DEF) doc/cube_pin_order.rst

# Router violations, wiring faults and slack of each routed level
ci-flow-results:
	$(PYTHON) scripts/check_flow_results.py clutter_partition build/clutter_partition signoff/pending
	$(PYTHON) scripts/check_flow_results.py presence_engine build/presence_engine signoff/pending
	mkdir -p build/ci
	! $(PYTHON) scripts/check_flow_results.py bad tests/cases/flow_results_bad signoff/pending > build/ci/flow_results_bad.log
	grep -q "^FAIL *bad drc 12" build/ci/flow_results_bad.log
	grep -q "^FAIL *bad setup -0.12" build/ci/flow_results_bad.log

# Every level from a clean build to GDS, the base layouts and their ECO, then
# sign-off of the ECO's layouts and the project's own checks on them
.PHONY: signoff-flow signoff-partition signoff-top signoff-base own-checks-all
signoff-flow:
	$(MAKE) finish-clutter_partition abstract-clutter_partition gds-clutter_partition
	$(MAKE) finish-presence_engine gds-presence_engine
	$(MAKE) eco-layout

signoff-partition: signoff-flow
	$(SIGNOFF) run signoff/clutter_partition_eco.toml -j 8

signoff-top: signoff-partition
	$(SIGNOFF) run signoff/presence_engine_eco.toml -j 8

# The project's own checks on the ECO's layouts, the filled timing on the
# base layouts too
ECO_CHECKS := FLAT_TOP=build/signoff/presence_engine_eco FLAT_PARTITION=build/signoff/clutter_partition_eco \
  TM2_GDS=$(ECO_BUILD)/presence_engine/presence_engine.gds \
  IR_REPORTS="build/signoff/clutter_partition_eco/report.json build/signoff/presence_engine_eco/report.json" \
  SCAN_FLOW=$(ECO_BUILD) XCHECK_NETLISTS=$(ECO_BUILD)

signoff: signoff-top
	$(MAKE) own-checks outline-figures scan xcheck $(ECO_CHECKS)
	$(MAKE) filled-timing FLOW_BUILD=$(ECO_BUILD) FILLED_RESULTS=build/own-checks/filled-eco
	$(MAKE) equivalence FLOW_BUILD=$(ECO_BUILD) EQUIVALENCE_DESIGN_SUFFIX=_eco
	$(MAKE) restart-test restart-test-bad restart-test-netlist restart-test-netlist-bad

# The base layouts alone, as the ECO found them
signoff-base: signoff-flow
	$(SIGNOFF) run signoff/clutter_partition.toml -j 8
	$(SIGNOFF) run signoff/presence_engine.toml -j 8

# Hand-off views of both levels from their final layouts (tools/views.mk)
views: signoff-flow
	$(MAKE) view-table
