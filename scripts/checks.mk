# Project checks beyond sign-off, included by the Makefile at the root.

STA ?= sta
OPENROAD ?= openroad
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 4
CHECKS_BUILD ?= build/own-checks

.PHONY: own-checks own-checks-test flat-timing clock-report check-tm2-spacing check-ir-total dry-views flat-timing-dry outline-figures \
  congestion-map repair-report filled-timing filled-timing-test spare-picture clock-groups clock-power

own-checks: flat-timing clock-report check-tm2-spacing check-ir-total congestion-map filled-timing

# Flat timing and clock report
# Sign-off's final netlists and parasitics by default. The SPEF folders may
# be any others that hold slow.spef and fast.spef, or the same under the
# kit's corner names.
FLAT_TOP ?= build/signoff/presence_engine
FLAT_PARTITION ?= build/signoff/clutter_partition
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/parasitics
FLAT_PARTITION_SPEF ?= $(FLAT_PARTITION)/parasitics
FLAT_RESULTS ?= $(CHECKS_BUILD)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

flat_setting = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) $(if $(FLAT_SDC),FLAT_SDC=$(FLAT_SDC))

# Sign-off's resolved constraints of the top, for the port reference registers
flat_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
flat_reference = $(wildcard $(FLAT_TOP)/timing/$(1)/$(call flat_corner,$(2))/effective.sdc)

# One sta session, its log and last lines
define flat_run
@mkdir -p $(FLAT_RESULTS)
@echo "$(2): $(3) $(4)"
@FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(FLAT_RESULTS) CLOCK_OUT=$(FLAT_RESULTS) $(flat_setting) \
  $(if $(call flat_reference,$(3),$(4)),FLAT_REFERENCE_SDC=$(call flat_reference,$(3),$(4))) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/$(1).tcl > $(FLAT_RESULTS)/$(2)_$(3)_$(4).log 2>&1; \
  status=$$?; grep -v '^Warning' $(FLAT_RESULTS)/$(2)_$(3)_$(4).log | tail -$(5); exit $$status
endef

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(call flat_run,flat_timing,timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),9)

clock-report: $(addprefix clock-report-,$(FLAT_CORNERS))

.PHONY: $(addprefix clock-report-,$(FLAT_CORNERS))
$(addprefix clock-report-,$(FLAT_CORNERS)): clock-report-%:
	$(call flat_run,clock_report,clock,func,$*,20)

# Dry run on the flow's own layouts
# Parasitics are extracted from a routed DEF and estimated on a placed one,
# with one set for both corners. Name other layouts with DRY_PARTITION_DEF,
# DRY_TOP_DEF and DRY_BLOCK_VIEWS (the partition's LEF and slow Liberty).
latest_def = $(firstword $(wildcard $(addprefix build/$(1)/,5_final.def 4_route.def 3_cts.def 2_place.def)))
DRY_PARTITION_DEF ?= $(call latest_def,clutter_partition)
DRY_TOP_DEF ?= $(call latest_def,presence_engine)
DRY_BLOCK_VIEWS ?= build/clutter_partition/clutter_partition.lef build/clutter_partition/clutter_partition_slow.lib
DRY_VIEWS ?= $(CHECKS_BUILD)/dry

dry-views:
	@test -n "$(DRY_PARTITION_DEF)" -a -n "$(DRY_TOP_DEF)" || { echo "no layout of both levels yet; name them with DRY_PARTITION_DEF and DRY_TOP_DEF"; exit 1; }
	@mkdir -p $(DRY_VIEWS)
	VIEWS_DEF=$(DRY_PARTITION_DEF) VIEWS_OUT=$(DRY_VIEWS)/clutter_partition \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/layout_views.tcl > $(DRY_VIEWS)/clutter_partition.log 2>&1 \
	  || { tail -20 $(DRY_VIEWS)/clutter_partition.log; exit 1; }
	VIEWS_DEF=$(DRY_TOP_DEF) VIEWS_OUT=$(DRY_VIEWS)/presence_engine BLOCK_VIEWS="$(DRY_BLOCK_VIEWS)" \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/layout_views.tcl > $(DRY_VIEWS)/presence_engine.log 2>&1 \
	  || { tail -20 $(DRY_VIEWS)/presence_engine.log; exit 1; }

flat-timing-dry: dry-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k flat-timing clock-report FLAT_TOP=$(DRY_VIEWS)/presence_engine FLAT_PARTITION=$(DRY_VIEWS)/clutter_partition \
	  FLAT_RESULTS=$(CHECKS_BUILD)/flat-dry

# Timing of the filled layouts
# Each level's final layout with its metal fill, which sign-off's extraction
# leaves out, extracted and timed as the flow does. Setup at the slow corner
# and hold at the fast one must not be negative.
FILLED_LEVELS ?= clutter_partition presence_engine
FILLED_RESULTS ?= $(CHECKS_BUILD)/filled

# $(call filled_run,LEVEL,NAME,DATABASE,SDC)
define filled_run
@mkdir -p $(FILLED_RESULTS)
@rm -f $(FILLED_RESULTS)/$(2).txt
@$(call layout_run,$(1),scripts/filled_timing.tcl,$(FILLED_RESULTS)/$(2).log,FILLED_DB=$(3) FILLED_SDC=$(4) \
  FILLED_REPORT=$(FILLED_RESULTS)/$(2).txt); status=$$?; \
  if [ -f $(FILLED_RESULTS)/$(2).txt ]; then cat $(FILLED_RESULTS)/$(2).txt; else tail -20 $(FILLED_RESULTS)/$(2).log; fi; \
  exit $$status
endef

filled-timing: $(addprefix filled-timing-,$(FILLED_LEVELS))

.PHONY: $(addprefix filled-timing-,$(FILLED_LEVELS))
$(addprefix filled-timing-,$(FILLED_LEVELS)): filled-timing-%:
	$(call filled_run,$*,$*,$(FLOW_BUILD)/$*/5_final.odb,flow/$*/$*.sdc)

# The partition's filled layout under a tightened clock, and its layout
# before fill, must both fail.
FILLED_CASES = $(FILLED_RESULTS)/cases

filled-timing-test:
	@mkdir -p $(FILLED_CASES)
	! $(call layout_run,clutter_partition,scripts/filled_timing.tcl,$(FILLED_CASES)/tight.log,FILLED_DB=$(FLOW_BUILD)/clutter_partition/5_final.odb \
	  FILLED_SDC=$(CASES)/filled_timing_tight.sdc FILLED_REPORT=$(FILLED_CASES)/tight.txt)
	cat $(FILLED_CASES)/tight.txt
	grep -q '^FAIL  slow     setup *-' $(FILLED_CASES)/tight.txt
	grep -q '^FAIL  fast     hold *-' $(FILLED_CASES)/tight.txt
	! $(call layout_run,clutter_partition,scripts/filled_timing.tcl,$(FILLED_CASES)/unfilled.log,FILLED_DB=$(FLOW_BUILD)/clutter_partition/4_eco.odb \
	  FILLED_SDC=flow/clutter_partition/clutter_partition.sdc FILLED_REPORT=$(FILLED_CASES)/unfilled.txt)
	cat $(FILLED_CASES)/unfilled.txt
	grep -q '^FAIL  clutter_partition: no metal fill in ' $(FILLED_CASES)/unfilled.txt

# TopMetal2 spacing
TM2_GDS ?= build/presence_engine/presence_engine.gds

check-tm2-spacing:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(TM2_GDS) --report $(CHECKS_BUILD)/tm2_spacing.txt

# IR drop of both levels
IR_REPORTS ?= build/signoff/clutter_partition/report.json build/signoff/presence_engine/report.json

check-ir-total:
	$(CHECK_PYTHON) scripts/check_ir_total.py $(IR_REPORTS)

# Outline figures of both levels
# Synthesis reports and netlists, routed DEFs and the partition's LEF from
# one build folder
OUTLINE_BUILD ?= build

outline-figures:
	$(CHECK_PYTHON) scripts/outline_figures.py --build $(OUTLINE_BUILD)

# Spare cells of each level, shown on its final layout
SPARE_LEVELS ?= clutter_partition presence_engine
SPARE_PICTURES ?= $(CHECKS_BUILD)/spares

spare-picture: $(addprefix spare-picture-,$(SPARE_LEVELS))

.PHONY: $(addprefix spare-picture-,$(SPARE_LEVELS))
$(addprefix spare-picture-,$(SPARE_LEVELS)): spare-picture-%:
	@mkdir -p $(SPARE_PICTURES)
	LEVEL=$* BUILD_DIR=$(FLOW_BUILD)/$* IMAGE_IN=$(FLOW_BUILD)/$*/5_final.def IMAGE_OUT=$(SPARE_PICTURES)/$*_spares.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit scripts/spare_picture.tcl > $(SPARE_PICTURES)/$*.log 2>&1 \
	  || { tail -20 $(SPARE_PICTURES)/$*.log; exit 1; }

# Congestion map of the top's global route
# Estimated from the guides kept in the routed database, with the DEF written
# beside it. An edge over CONGESTION_FAIL_OVER percent fails.
CONGESTION_DB ?= build/presence_engine/4_route.odb
CONGESTION_LEF ?= build/clutter_partition/clutter_partition.lef
CONGESTION_OUT ?= $(CHECKS_BUILD)/congestion
CONGESTION_FAIL_OVER ?= 100

congestion-map:
	@mkdir -p $(CONGESTION_OUT)
	$(call write_guides,presence_engine,$(CONGESTION_DB),$(CONGESTION_OUT)/presence_engine.guide,$(CONGESTION_OUT)/write_guides.log)
	$(CHECK_PYTHON) scripts/congestion_map.py $(CONGESTION_OUT)/presence_engine.guide $(basename $(CONGESTION_DB)).def \
	  $(CONGESTION_LEF) --fail-over $(CONGESTION_FAIL_OVER) --png $(CONGESTION_OUT)/presence_engine_congestion.png \
	  --text $(CONGESTION_OUT)/presence_engine_congestion.txt

# Repair buffers, SRAM clock arrival and power split
# One level of a flow build and the sign-off run on it. The word LEVEL in
# SIGNOFF_BUILD stands for the level, so one setting serves both. Timing
# sessions read the routed DEF with sign-off's Liberty and parasitics, and the
# clock tree database with the flow's Liberty and estimated wires.
REPAIR_LEVELS ?= clutter_partition presence_engine
REPAIR_REPORT ?= build/repair_report
SIGNOFF_BUILD ?= build/signoff/LEVEL
REPAIR_TIMER ?= $(LAYOUT)
repair_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
repair_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
repair_macros = $(shell sed -n 's/^set macros {\(.*\)}/\1/p' flow/$(1)/config.tcl)
repair_blocks = $(shell sed -n 's/^set blocks {\(.*\)}/\1/p' flow/$(1)/config.tcl)
repair_sram_corner = $(subst m40C,m55C,$(1))

# Sign-off reads the platform's cell Liberty, and its SRAM Liberty where the
# platform has one. The flow reads the same cell Liberty and the kit's SRAMs.
repair_signoff_liberty = $(repair_platform)/lib/sg13g2_stdcell_$(2).lib \
  $(foreach m,$(call repair_macros,$(1)),$(firstword $(wildcard $(repair_platform)/lib/$(m)_$(call repair_sram_corner,$(2)).lib) \
  $(repair_kit)/sg13g2_sram/lib/$(m)_$(call repair_sram_corner,$(2)).lib)) \
  $(foreach b,$(call repair_blocks,$(1)),$(FLOW_BUILD)/$(b)/$(b)_$(3).lib)
repair_flow_liberty = $(repair_platform)/lib/sg13g2_stdcell_$(2).lib \
  $(foreach m,$(call repair_macros,$(1)),$(repair_kit)/sg13g2_sram/lib/$(m)_$(call repair_sram_corner,$(2)).lib) \
  $(foreach b,$(call repair_blocks,$(1)),$(FLOW_BUILD)/$(b)/$(b)_$(3).lib)
repair_lefs = $(repair_platform)/lef/sg13g2_tech.lef $(repair_platform)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(call repair_macros,$(1)),$(repair_kit)/sg13g2_sram/lef/$(m).lef) \
  $(foreach b,$(call repair_blocks,$(1)),$(FLOW_BUILD)/$(b)/$(b).lef)
repair_sdc = flow/$(1)/$(1)$(if $(filter shift,$(2)),_shift).sdc

# $(call repair_session,LEVEL,TAG,PARTS,CORNER,MODE,signoff|estimate)
define repair_session
REPAIR_OUT=$(REPAIR_REPORT)/$(1)/sessions REPAIR_TAG=$(2) REPAIR_PARTS="$(3)" REPAIR_SDC=$(call repair_sdc,$(1),$(5)) \
  $(if $(filter signoff,$(6)),REPAIR_LIBERTY="$(call repair_signoff_liberty,$(1),$(4),$(firstword $(subst _, ,$(4))))" \
    REPAIR_LEFS="$(call repair_lefs,$(1))" REPAIR_DEF=$(FLOW_BUILD)/$(1)/5_final.def \
    REPAIR_SPEF=$(subst LEVEL,$(1),$(SIGNOFF_BUILD))/parasitics/$(4).spef, \
    REPAIR_LIBERTY="$(call repair_flow_liberty,$(1),$(4),$(firstword $(subst _, ,$(4))))" \
    REPAIR_DB=$(FLOW_BUILD)/$(1)/3_cts.odb REPAIR_RC=flow/common/rc.tcl \
    REPAIR_ENDPOINTS=$(REPAIR_REPORT)/$(1)/sessions/signoff_fast_$(5).hold_endpoints.tsv) \
  $(REPAIR_TIMER) -exit -threads $(THREADS) scripts/repair_report.tcl > $(REPAIR_REPORT)/$(1)/sessions/$(2).log 2>&1 \
  || { tail -5 $(REPAIR_REPORT)/$(1)/sessions/$(2).log; exit 1; }
endef

repair-report: $(addprefix repair-report-,$(REPAIR_LEVELS))

.PHONY: $(addprefix repair-report-,$(REPAIR_LEVELS))
$(addprefix repair-report-,$(REPAIR_LEVELS)): repair-report-%:
	@rm -rf $(REPAIR_REPORT)/$*
	@mkdir -p $(REPAIR_REPORT)/$*/sessions
	$(call repair_session,$*,signoff_fast_func,hold sram,fast_1p32V_m40C,func,signoff)
	$(call repair_session,$*,signoff_fast_shift,hold,fast_1p32V_m40C,shift,signoff)
	$(call repair_session,$*,signoff_slow_func,sram,slow_1p08V_125C,func,signoff)
	$(call repair_session,$*,estimate_fast_func,hold,fast_1p32V_m40C,func,estimate)
	$(call repair_session,$*,estimate_fast_shift,hold,fast_1p32V_m40C,shift,estimate)
	$(CHECK_PYTHON) scripts/repair_report.py --level $* --flow-build $(FLOW_BUILD) \
	  --signoff $(subst LEVEL,$*,$(SIGNOFF_BUILD)) --sessions $(REPAIR_REPORT)/$*/sessions \
	  --lef $(repair_platform)/lef/sg13g2_stdcell.lef $(foreach m,$(call repair_macros,$*),$(repair_kit)/sg13g2_sram/lef/$(m).lef) \
	  --liberty $(repair_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --out $(REPAIR_REPORT)/$*

# Partition clock arrival by clock gate
# The final DEF with sign-off's parasitics, at the slow corner for setup and
# the fast one for the hold buffers, which come from the repair report's
# sessions on the same layout.
CLOCK_GROUPS ?= build/clock_groups
clock_groups_session = CLOCK_GROUPS_OUT=$(CLOCK_GROUPS) CLOCK_GROUPS_TAG=$(1) \
  CLOCK_GROUPS_LIBERTY="$(call repair_signoff_liberty,clutter_partition,$(2),$(1))" \
  CLOCK_GROUPS_LEFS="$(call repair_lefs,clutter_partition)" CLOCK_GROUPS_DEF=$(FLOW_BUILD)/clutter_partition/5_final.def \
  CLOCK_GROUPS_SPEF=$(subst LEVEL,clutter_partition,$(SIGNOFF_BUILD))/parasitics/$(2).spef \
  CLOCK_GROUPS_SDC=flow/clutter_partition/clutter_partition.sdc CLOCK_GROUPS_HOLD_CHAINS=$(3) \
  $(REPAIR_TIMER) -exit -threads $(THREADS) scripts/clock_groups.tcl > $(CLOCK_GROUPS)/$(1).log 2>&1 \
  || { tail -5 $(CLOCK_GROUPS)/$(1).log; exit 1; }

clock-groups:
	@mkdir -p $(CLOCK_GROUPS)
	$(call clock_groups_session,slow,slow_1p08V_125C,)
	$(call clock_groups_session,fast,fast_1p32V_m40C,$(REPAIR_REPORT)/clutter_partition/sessions/signoff_fast_func.hold_chains.tsv)

# Top clock tree by cell size, role and layer
# The final DEF and sign-off's per-instance power of the workload run, the
# same table that the repair report splits.
CLOCK_POWER ?= build/clock_power
clock-power:
	$(CHECK_PYTHON) scripts/clock_power.py --def $(FLOW_BUILD)/presence_engine/5_final.def \
	  --power $(subst LEVEL,presence_engine,$(SIGNOFF_BUILD))/power/instances.tsv \
	  --lef $(repair_platform)/lef/sg13g2_stdcell.lef $(foreach m,$(call repair_macros,presence_engine),$(repair_kit)/sg13g2_sram/lef/$(m).lef) \
	  --out $(CLOCK_POWER)

# Good and bad inputs
# Every check must pass its good case and fail its bad one for the reason
# the case was made for.
CASES := tests/cases
CASE_RESULTS := $(CHECKS_BUILD)/cases
case_flat = FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(CASE_RESULTS) CLOCK_OUT=$(CASE_RESULTS) \
  FLAT_PARTITION_NETLIST=$(CASES)/flat_timing_partition.v FLAT_TOP_SPEF=$(CASES)/flat_timing_spef_top \
  FLAT_PARTITION_SPEF=$(CASES)/flat_timing_spef_partition
case_sta = $(STA) -no_init -no_splash -threads 1 -exit
case_sdc_liberty = slow $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

own-checks-test:
	@mkdir -p $(CASE_RESULTS)
	$(case_flat) FLAT_TOP_NETLIST=$(CASES)/flat_timing_top.v FLAT_SDC=$(CASES)/flat_timing_func.sdc \
	  $(case_sta) scripts/flat_timing.tcl > $(CASE_RESULTS)/flat_good.log 2>&1
	! $(case_flat) FLAT_TOP_NETLIST=$(CASES)/flat_timing_top.v FLAT_SDC=$(CASES)/flat_timing_tight.sdc \
	  $(case_sta) scripts/flat_timing.tcl > $(CASE_RESULTS)/flat_bad.log 2>&1
	grep -q 'func   slow   setup *-' $(CASE_RESULTS)/flat_bad.log
	$(case_flat) FLAT_TOP_NETLIST=$(CASES)/flat_timing_top.v FLAT_SDC=$(CASES)/flat_timing_func.sdc \
	  $(case_sta) scripts/clock_report.tcl > $(CASE_RESULTS)/clock_good.log 2>&1
	! $(case_flat) FLAT_TOP_NETLIST=$(CASES)/clock_report_top_open_clock.v FLAT_SDC=$(CASES)/flat_timing_func.sdc \
	  $(case_sta) scripts/clock_report.tcl > $(CASE_RESULTS)/clock_bad.log 2>&1
	grep -q 'no arrival of clk at u_partition_3/' $(CASE_RESULTS)/clock_bad.log
	$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(CASES)/check_tm2_spacing_good.gds > $(CASE_RESULTS)/tm2_good.log
	! $(CHECK_PYTHON) scripts/check_tm2_spacing.py $(CASES)/check_tm2_spacing_bad.gds > $(CASE_RESULTS)/tm2_bad.log
	grep -q '^3 places' $(CASE_RESULTS)/tm2_bad.log
	$(CHECK_PYTHON) scripts/check_ir_total.py $(CASES)/check_ir_total_partition.json $(CASES)/check_ir_total_top.json > $(CASE_RESULTS)/ir_good.log
	! $(CHECK_PYTHON) scripts/check_ir_total.py $(CASES)/check_ir_total_partition.json $(CASES)/check_ir_total_top_over.json > $(CASE_RESULTS)/ir_over.log
	grep -q '^VDD .* over$$' $(CASE_RESULTS)/ir_over.log
	! $(CHECK_PYTHON) scripts/check_ir_total.py $(CASES)/check_ir_total_partition.json $(CASES)/check_ir_total_top_unmeasured.json > $(CASE_RESULTS)/ir_unmeasured.log 2>&1
	grep -q 'has no ir check' $(CASE_RESULTS)/ir_unmeasured.log
	$(CHECK_PYTHON) scripts/outline_figures.py --build $(CASES)/outline_figures > $(CASE_RESULTS)/outline_good.log
	! $(CHECK_PYTHON) scripts/outline_figures.py --build $(CASES)/outline_figures \
	  --def clutter_partition=$(CASES)/outline_figures_no_diearea.def > $(CASE_RESULTS)/outline_no_diearea.log
	grep -q 'outline_figures_no_diearea.def: no DIEAREA$$' $(CASE_RESULTS)/outline_no_diearea.log
	$(CHECK_PYTHON) scripts/congestion_map.py $(CASES)/congestion_map_good.guide $(CASES)/congestion_map_top.def \
	  $(CASES)/congestion_map_partition.lef --fail-over 100 > $(CASE_RESULTS)/congestion_good.log
	! $(CHECK_PYTHON) scripts/congestion_map.py $(CASES)/congestion_map_bad.guide $(CASES)/congestion_map_top.def \
	  $(CASES)/congestion_map_partition.lef --fail-over 100 > $(CASE_RESULTS)/congestion_bad.log
	grep -q '^  Metal3 .* 108% (14 of 13) at x 7.2, y 900.0 to 907.2$$' $(CASE_RESULTS)/congestion_bad.log
	$(CHECK_PYTHON) $(CASES)/merge_gds_cases.py $(CASE_RESULTS)/merge
	$(CHECK_PYTHON) scripts/merge_gds.py $(CASE_RESULTS)/merge/own_good.gds $(CASE_RESULTS)/merge/good.gds \
	  $(foreach f,macro_a macro_b block,$(CASE_RESULTS)/merge/$(f).gds) > $(CASE_RESULTS)/merge_good.log
	grep -q '^level: 3 cells filled from 3 layouts, 1 renamed, 1 placed nowhere left out$$' $(CASE_RESULTS)/merge_good.log
	! $(CHECK_PYTHON) scripts/merge_gds.py $(CASE_RESULTS)/merge/own_missing.gds $(CASE_RESULTS)/merge/bad.gds \
	  $(foreach f,macro_a macro_b block,$(CASE_RESULTS)/merge/$(f).gds) > $(CASE_RESULTS)/merge_bad.log 2>&1
	grep -q "^no layout given for \['macro_c'\]" $(CASE_RESULTS)/merge_bad.log
	$(call view_readback,views_case,$(CASES)/views_check.def,$(CASES)/views_check_good.lef,slow $(CASES)/views_check.lib,$(CASE_RESULTS)/views_good)
	$(CHECK_PYTHON) scripts/check_views.py check $(CASES)/views_check.def $(CASE_RESULTS)/views_good/layout.txt \
	  $(CASE_RESULTS)/views_good/timing.txt > $(CASE_RESULTS)/views_good.log
	$(call view_readback,views_case,$(CASES)/views_check.def,$(CASES)/views_check_bad.lef,slow $(CASES)/views_check.lib,$(CASE_RESULTS)/views_bad)
	! $(CHECK_PYTHON) scripts/check_views.py check $(CASES)/views_check.def $(CASE_RESULTS)/views_bad/layout.txt \
	  $(CASE_RESULTS)/views_bad/timing.txt > $(CASE_RESULTS)/views_bad.log
	grep -q '^FAIL pin cube_ready: missing from the LEF$$' $(CASE_RESULTS)/views_bad.log
	$(call view_readback,views_case,$(CASES)/views_check.def,$(CASES)/views_check_extra_supply.lef,slow $(CASES)/views_check.lib,$(CASE_RESULTS)/views_supply)
	! $(CHECK_PYTHON) scripts/check_views.py check $(CASES)/views_check.def $(CASE_RESULTS)/views_supply/layout.txt \
	  $(CASE_RESULTS)/views_supply/timing.txt > $(CASE_RESULTS)/views_supply.log
	grep -q '^FAIL pin VSS: TopMetal2 0 0 100 10 in the LEF, no shape of the layout.s pin$$' $(CASE_RESULTS)/views_supply.log
	$(call view_sdc_readback,views_sdc_case,$(CASES)/views_sdc_case.v,$(case_sdc_liberty),,$(CASES)/views_sdc_committed.sdc,$(CASES)/views_sdc_good.sdc,$(CASE_RESULTS)/views_sdc_good)
	$(CHECK_PYTHON) scripts/check_views.py sdc $(CASES)/views_sdc_good.sdc $(CASE_RESULTS)/views_sdc_good > $(CASE_RESULTS)/views_sdc_good.log
	$(call view_sdc_readback,views_sdc_case,$(CASES)/views_sdc_case.v,$(case_sdc_liberty),,$(CASES)/views_sdc_committed.sdc,$(CASES)/views_sdc_bad.sdc,$(CASE_RESULTS)/views_sdc_bad)
	! $(CHECK_PYTHON) scripts/check_views.py sdc $(CASES)/views_sdc_bad.sdc $(CASE_RESULTS)/views_sdc_bad > $(CASE_RESULTS)/views_sdc_bad.log
	grep -q '^FAIL set_output_delay: 2 committed, 1 in the file, 2 read back$$' $(CASE_RESULTS)/views_sdc_bad.log
	$(call view_spef_readback,views_sdc_case,$(CASES)/views_sdc_case.v,$(case_sdc_liberty),slow,$(CASES)/views_spef_slow.spef,$(CASES)/views_spef_nominal.spef,$(CASE_RESULTS)/views_spef_good)
	$(CHECK_PYTHON) scripts/check_views.py spef $(CASES)/views_spef_slow.spef $(CASES)/views_spef_nominal.spef \
	  $(CASE_RESULTS)/views_spef_good/readback.txt > $(CASE_RESULTS)/views_spef_good.log
	$(call view_spef_readback,views_sdc_case,$(CASES)/views_sdc_case.v,$(case_sdc_liberty),slow,$(CASES)/views_spef_nominal.spef,$(CASES)/views_spef_nominal.spef,$(CASE_RESULTS)/views_spef_bad)
	! $(CHECK_PYTHON) scripts/check_views.py spef $(CASES)/views_spef_nominal.spef $(CASES)/views_spef_nominal.spef \
	  $(CASE_RESULTS)/views_spef_bad/readback.txt > $(CASE_RESULTS)/views_spef_bad.log
	grep -q '^FAIL C_UNIT 1 PF, the slow corner.s is 1.12 PF (the nominal 1 PF times 1.12)$$' $(CASE_RESULTS)/views_spef_bad.log
	grep -q '^FAIL wire capacitance of 6 of 7 nets off by more than 0.5%, ' $(CASE_RESULTS)/views_spef_bad.log
	! $(CHECK_PYTHON) scripts/repair_report.py --level clutter_partition --flow-build $(CASES)/repair_report_missing_stage \
	  --signoff $(CASE_RESULTS) --sessions $(CASE_RESULTS) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --liberty $(word 2,$(case_sdc_liberty)) --out $(CASE_RESULTS)/repair_report > $(CASE_RESULTS)/repair_missing_stage.log 2>&1
	grep -q 'missing input .*repair_report_missing_stage/clutter_partition/4_route.def$$' $(CASE_RESULTS)/repair_missing_stage.log
	@echo "own checks: 11 passed their good cases and failed their bad ones, and the repair report failed on a missing stage"

# ECO on a routed partition broken on purpose
# Twenty delay cells come out and the cells of the ten worst setup paths
# drop to their smallest drive, then the ECO stage must repair setup, hold
# and slew and reroute clean. The ECO report check and the flow results check
# must both fail on the bad ECO report kept with the flow results cases.
ECO_TEST_FROM ?= $(FLOW_BUILD)/clutter_partition/4_route.odb
ECO_TEST_BUILD ?= $(CHECKS_BUILD)/eco/clutter_partition
eco_test_session = LEVEL=clutter_partition BUILD_DIR=$(ECO_TEST_BUILD) THREADS=$(THREADS) STAGE_IN=$(1) STAGE_OUT=$(2) \
  BREAK_HOLD_CELLS=20 BREAK_SETUP_PATHS=10 BREAK_SETUP_SLACK=0.3 $(LAYOUT) -threads $(THREADS) -exit $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

.PHONY: eco-test
eco-test:
	@rm -rf $(ECO_TEST_BUILD)
	@mkdir -p $(ECO_TEST_BUILD)/reports
	$(call eco_test_session,$(ECO_TEST_FROM),$(ECO_TEST_BUILD)/4_route.odb,tests/eco/break_timing.tcl,$(ECO_TEST_BUILD)/break.log)
	$(call eco_test_session,$(ECO_TEST_BUILD)/4_route.odb,$(ECO_TEST_BUILD)/4_eco.odb,flow/common/eco.tcl,$(ECO_TEST_BUILD)/eco.log)
	$(CHECK_PYTHON) scripts/check_eco_report.py $(ECO_TEST_BUILD)/reports/4_eco.rpt
	! $(CHECK_PYTHON) scripts/check_eco_report.py $(CASES)/flow_results_bad/reports/4_eco.rpt > $(ECO_TEST_BUILD)/report_bad.log
	grep -q '^FAIL  router violations: 3$$' $(ECO_TEST_BUILD)/report_bad.log
	! $(PYTHON) scripts/check_flow_results.py bad $(CASES)/flow_results_bad signoff/pending > $(ECO_TEST_BUILD)/flow_results_bad.log
	grep -q '^FAIL  bad eco_drc 3 ' $(ECO_TEST_BUILD)/flow_results_bad.log
