# Four-state reset check of each level, included by the Makefile at the root.
#
#   make xcheck-LEVEL          the RTL run and the synthesized netlist run of one level
#   make xcheck-LEVEL-rtl      the RTL run alone
#   make xcheck                both levels
#   make xcheck-bad            the top with zone_valid left out of its reset, which must fail
#
# The netlist run takes build/LEVEL/synth.v as synthesis left it, and the
# partition's too for the top. It never starts synthesis.

XCHECK_LEVELS ?= clutter_partition presence_engine
XCHECK_BUILD ?= build/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_SIMULATOR ?= poppy sim
XCHECK_NETLISTS ?= $(or $(FLOW_BUILD),build)

xcheck_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
xcheck_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
xcheck_models := +define+FUNCTIONAL --timescale 1ns/1ps \
                 $(xcheck_sram)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(xcheck_sram)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
                 $(xcheck_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 tb/cells/sg13g2_slgcp_1.v
xcheck_bench = tests/xcheck/xcheck_pkg.sv tests/xcheck/$(1)_xcheck.sv
xcheck_netlists = $(XCHECK_NETLISTS)/$(1)/synth.v $(foreach block,$($(1)_BLOCKS),$(XCHECK_NETLISTS)/$(block)/synth.v)

.PHONY: xcheck xcheck-bad $(foreach level,$(XCHECK_LEVELS),xcheck-$(level) xcheck-$(level)-rtl xcheck-$(level)-netlist)

xcheck: $(foreach level,$(XCHECK_LEVELS),xcheck-$(level))

# Runs bench $(1) for every seed with the files $(3), logs under $(2).
# Passes only on exit 0 with XCHECK PASS as the verdict of every seed.
define xcheck_run
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(3) > $(2).f
	@status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(2)_seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(XCHECK_SIMULATOR) -f $(2).f --top $(1)_xcheck --seed $$seed > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $$log | tail -1); \
	  printf '%-18s %-8s seed %-3s %6.1f s  %s\n' $(1) $(notdir $(2)) $$seed $$seconds "$$(grep -E '^XCHECK [0-9]' $$log)"; \
	  grep -E '^(ERROR|Error|%Error)' $$log | head -5; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "XCHECK PASS" ]; then \
	    echo "$(1) $(notdir $(2)) seed $$seed: FAIL (exit $$code, $${verdict:-no verdict}), log in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

define xcheck_rules

xcheck-$(1): xcheck-$(1)-rtl xcheck-$(1)-netlist

xcheck-$(1)-rtl:
	$$(call xcheck_run,$(1),$(XCHECK_BUILD)/$(1)/rtl,$(xcheck_models) $$(call level_rtl,$(1)) $(call xcheck_bench,$(1)))

xcheck-$(1)-netlist: $(XCHECK_BUILD)/cells.v
	@for netlist in $(call xcheck_netlists,$(1)); do \
	  test -f $$$$netlist || { echo "xcheck-$(1)-netlist: $$$$netlist is missing, run make synth-$(1) first"; exit 1; }; \
	done
	$$(call xcheck_run,$(1),$(XCHECK_BUILD)/$(1)/netlist,$(xcheck_models) $(XCHECK_BUILD)/cells.v rtl/presence_pkg.sv $(call xcheck_netlists,$(1)) $(call xcheck_bench,$(1)))

endef

$(foreach level,$(XCHECK_LEVELS),$(eval $(call xcheck_rules,$(level))))

# Cell models from the Liberty. The clock gate gets none and takes the
# project's own model from tb/cells.
$(XCHECK_BUILD)/cells.v:
	@mkdir -p $(dir $@)
	gatesyn models --lib $(xcheck_liberty) -o $@ > $(XCHECK_BUILD)/cells.log 2>&1 || { tail -20 $(XCHECK_BUILD)/cells.log; exit 1; }

# The first zone_valid clear is the one in the reset branch. Only a run that
# ends with X reported on zone_valid counts, not a build error.
xcheck_bad_files = $(xcheck_models) $(patsubst rtl/zone_stream.sv,$(XCHECK_BUILD)/bad/zone_stream.sv,$(call level_rtl,presence_engine)) $(call xcheck_bench,presence_engine)

xcheck-bad:
	@mkdir -p $(XCHECK_BUILD)/bad
	sed "0,/zone_valid <= 1'b0;/{//d}" rtl/zone_stream.sv > $(XCHECK_BUILD)/bad/zone_stream.sv
	@! cmp -s rtl/zone_stream.sv $(XCHECK_BUILD)/bad/zone_stream.sv || { echo "xcheck-bad: no reset of zone_valid found"; exit 1; }
	@printf '%s\n' $(xcheck_bad_files) > $(XCHECK_BUILD)/bad/rtl.f
	@$(XCHECK_SIMULATOR) -f $(XCHECK_BUILD)/bad/rtl.f --top presence_engine_xcheck --seed 1 > $(XCHECK_BUILD)/bad/rtl.log 2>&1; \
	  code=$$?; \
	  grep -m 3 'XCHECK zone_valid' $(XCHECK_BUILD)/bad/rtl.log; \
	  grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_BUILD)/bad/rtl.log; \
	  if [ $$code -ne 0 ] && grep -q 'XCHECK zone_valid is x' $(XCHECK_BUILD)/bad/rtl.log; then \
	    echo "xcheck-bad: the unreset zone_valid was caught"; \
	  else \
	    echo "xcheck-bad: exit $$code without X on zone_valid, log in $(XCHECK_BUILD)/bad/rtl.log"; exit 1; \
	  fi
