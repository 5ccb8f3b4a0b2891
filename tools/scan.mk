# Scan shift simulation of each level's last layout

SCAN_LEVELS ?= clutter_partition presence_engine
SCAN_BUILD ?= build/dft/scan
SCAN_FLOW ?= $(or $(FLOW_BUILD),build)
SCAN_SIMULATOR ?= poppy sim
SCAN_LAYOUT ?= laypnr
SCAN_MODELS ?= gatesyn models
SCAN_PYTHON ?= $(or $(PYTHON),python3)

scan_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
scan_liberty := $(scan_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
scan_files := +define+FUNCTIONAL --timescale 1ns/1ps \
              $(scan_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(scan_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
              $(scan_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/cells/sg13g2_slgcp_1.v $(SCAN_BUILD)/cells.v \
              rtl/presence_pkg.sv tests/scan/scan_shift_pkg.sv tests/scan/scan_shift_rig.sv

# A level's netlists, its hardened blocks first
presence_engine_BLOCKS ?= clutter_partition
scan_parts = $($(1)_BLOCKS) $(1)
scan_netlists = $(foreach part,$(call scan_parts,$(1)),$(SCAN_BUILD)/$(part)/netlist.v)

.PHONY: scan scan-bad $(foreach level,$(SCAN_LEVELS),scan-$(level) scan-netlist-$(level))

# Both levels, each from the last database of its flow: final, routed,
# clock tree or placed
scan: $(foreach level,$(SCAN_LEVELS),scan-$(level))

# Simulates bench $(1)_scan on the files $(3) with the lengths in $(2)/expected.f.
# One shell command, true only on exit 0 with SCAN PASS as the verdict.
define scan_simulate
printf '%s\n' $(scan_files) $(3) tests/scan/$(1)_scan.sv > $(2)/sim.f; \
start=$$(date +%s); \
$(SCAN_SIMULATOR) -f $(2)/sim.f -f $(2)/expected.f --top $(1)_scan --seed 1 > $(2)/sim.log 2>&1; \
code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
grep -E '^(SCAN|ERROR|Error|%Error)' $(2)/sim.log | grep -Ev '^SCAN (PASS|FAIL)$$'; \
verdict=$$(grep -E '^SCAN (PASS|FAIL)$$' $(2)/sim.log | tail -1); \
printf '%s scan shift: %s, exit %s, %s s, log in %s\n' $(1) "$${verdict:-no verdict}" $$code $$seconds $(2)/sim.log; \
test $$code -eq 0 && test "$$verdict" = "SCAN PASS"
endef

# Netlist, chain lengths and shift of one level
define scan_rules

scan-netlist-$(1): $(SCAN_BUILD)/cells.v
	@mkdir -p $(SCAN_BUILD)/$(1)
	@database=; \
	for stage in 5_final 4_route 3_cts 2_place; do \
	  if [ -f $(SCAN_FLOW)/$(1)/$$$$stage.odb ]; then database=$(SCAN_FLOW)/$(1)/$$$$stage.odb; break; fi; \
	done; \
	if [ -z "$$$$database" ]; then echo "scan: no placed layout of $(1) in $(SCAN_FLOW)/$(1), run make place-$(1) first"; exit 1; fi; \
	echo "scan: $(1) netlist from $$$$database"; \
	NETLIST_DB=$$$$database NETLIST_OUT=$(SCAN_BUILD)/$(1)/netlist.v \
	  $(SCAN_LAYOUT) -threads 1 -exit tools/eqcheck/write_netlist.tcl > $(SCAN_BUILD)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/$(1)/netlist.log; exit 1; }

scan-$(1): $(foreach part,$(call scan_parts,$(1)),scan-netlist-$(part))
	$(SCAN_PYTHON) tests/scan/scan_chains.py $(1) $(SCAN_BUILD)/$(1)/expected.f $(call scan_netlists,$(1))
	@$$(call scan_simulate,$(1),$(SCAN_BUILD)/$(1),$(call scan_netlists,$(1)))

endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_rules,$(level))))

# Cell models from the Liberty. The clock gate gets none and takes the
# project's own model from tb/cells.
$(SCAN_BUILD)/cells.v:
	@mkdir -p $(dir $@)
	$(SCAN_MODELS) --lib $(scan_liberty) -o $@ > $(SCAN_BUILD)/cells.log 2>&1 || { tail -20 $(SCAN_BUILD)/cells.log; exit 1; }

# The lengths come from the good netlist, so the swap must be seen by the
# simulation itself. Only a run that reports chain 0's pattern at scan_out[1]
# counts.
scan-bad: scan-clutter_partition
	@mkdir -p $(SCAN_BUILD)/bad
	sed -e 's/scan_in\[0\]/scan_in_swap/g' -e 's/scan_in\[1\]/scan_in[0]/g' -e 's/scan_in_swap/scan_in[1]/g' \
	  $(SCAN_BUILD)/clutter_partition/netlist.v > $(SCAN_BUILD)/bad/netlist.v
	@! cmp -s $(SCAN_BUILD)/clutter_partition/netlist.v $(SCAN_BUILD)/bad/netlist.v || { echo "scan-bad: no scan_in net to swap"; exit 1; }
	@cp $(SCAN_BUILD)/clutter_partition/expected.f $(SCAN_BUILD)/bad/expected.f
	@if ( $(call scan_simulate,clutter_partition,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/netlist.v) ); then \
	  echo "scan-bad: the swapped chains passed"; exit 1; \
	elif grep -q 'chain 0: its pattern came out at scan_out\[1\]' $(SCAN_BUILD)/bad/sim.log; then \
	  echo "scan-bad: the swap was caught"; \
	else \
	  echo "scan-bad: the run failed without reporting the swap"; exit 1; \
	fi
