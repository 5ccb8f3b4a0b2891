# Synthesis and layout of each level, included by the Makefile at the root.
#
#   make synth-LEVEL      build/LEVEL/synth.v
#   make floorplan-LEVEL  build/LEVEL/1_floorplan.odb (outline, macros, pins, scan flops, grid)
#   make place-LEVEL      build/LEVEL/2_place.odb and its picture
#   make cts-LEVEL        build/LEVEL/3_cts.odb
#   make route-LEVEL      build/LEVEL/4_route.odb
#   make eco-LEVEL        build/LEVEL/4_eco.odb (timing repair on extracted wires)
#   make finish-LEVEL     build/LEVEL/5_final.odb
#   make abstract-LEVEL   build/LEVEL/LEVEL.lef and LEVEL_{slow,fast,typ}.lib
#   make gds-LEVEL        build/LEVEL/LEVEL.gds, with cells, SRAMs and blocks merged
#   make cdl-LEVEL        build/LEVEL/LEVEL.cdl, the final layout's netlist for LVS
#   make clean-LEVEL      removes build/LEVEL
#
# A step reruns when the content of its inputs changes, not their dates.
# Each .odb has a .def beside it.

FLOW_LEVELS ?= clutter_partition presence_engine
THREADS ?= 4
FLOW_BUILD ?= build
PYTHON ?= python3
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
VIEWER ?= openroad

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Hardened blocks that a level instantiates
presence_engine_BLOCKS ?= clutter_partition

FLOW_STAGES := floorplan place cts route eco finish
floorplan_DB := 1_floorplan
place_DB := 2_place
cts_DB := 3_cts
route_DB := 4_route
eco_DB := 4_eco
finish_DB := 5_final
place_FROM := floorplan
cts_FROM := place
route_FROM := cts
eco_FROM := route
finish_FROM := eco

# A stage's script, where it is not flow/LEVEL/STAGE.tcl
eco_SCRIPT := flow/common/eco.tcl
stage_script = $(or $($(2)_SCRIPT),flow/$(1)/$(2).tcl)

# Files that a stage reads beyond the common ones
eco_READS = flow/$(1)/routing_layers.tcl flow/common/extraction.tcl flow/common/eco_procs.tcl
route_READS = flow/$(1)/routing_layers.tcl
cts_READS = flow/common/scan_order.tcl
finish_READS := flow/common/metal_fill.tcl flow/common/metal_fill.json flow/common/extraction.tcl tools/wiring_check.tcl

# Checks of the layout tool, each sourced by a stage through its variable
finish_HOOKS := WIRING_CHECK=tools/wiring_check.tcl

.PHONY: FORCE
FORCE:

# Writes the hash of the listed files into $@, touching it only on a change.
define content_stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# RTL of a level, from its design file once that exists
design_json = $(firstword $(wildcard designs/$(1).json) $(if $(filter presence_engine,$(1)),$(wildcard design.json)))
design_key = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(2) $(3))
fallback_rtl = rtl/presence_pkg.sv $(filter-out rtl/presence_pkg.sv,$(sort $(wildcard rtl/*.sv)))
level_rtl = $(or $($(1)_RTL),$(if $(call design_json,$(1)),$(call design_key,$(1),$(call design_json,$(1)),files),$(fallback_rtl)))
level_inc = $(if $(call design_json,$(1)),$(call design_key,$(1),$(call design_json,$(1)),inc))

block_views = $(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).lef $(foreach c,slow fast typ,$(FLOW_BUILD)/$(b)/$(b)_$(c).lib))

# Helper scripts of a level, such as the top's scan stitching, count for every stage.
level_helpers = $(filter-out $(foreach s,config floorplan pdn place cts route finish routing_layers,flow/$(1)/$(s).tcl),$(sort $(wildcard flow/$(1)/*.tcl)))
flow_common = $(filter-out flow/common/abstract.tcl flow/common/cdl.tcl flow/common/eco.tcl flow/common/eco_procs.tcl flow/common/extraction.tcl flow/common/metal_fill.tcl flow/common/picture.tcl flow/common/scan_order.tcl flow/common/spare_eco.tcl flow/common/views.tcl,$(sort $(wildcard flow/common/*.tcl))) flow/$(1)/config.tcl $(sort $(wildcard flow/$(1)/*.sdc)) $(call level_helpers,$(1))

define level_rules

.PHONY: synth-$(1) clean-$(1) abstract-$(1) gds-$(1) cdl-$(1) $(foreach s,$(FLOW_STAGES),$(s)-$(1))

$(FLOW_BUILD)/$(1)/stamps/synth.sha: FORCE
	$$(call content_stamp,$(call level_rtl,$(1)) tools/synth.tcl flow/common/cells.tcl flow/$(1)/config.tcl flow/$(1)/$(1).sdc $(call block_views,$(1)))

$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) \
	  SYNTH_FILES="$(call level_rtl,$(1))" SYNTH_INCLUDES="$(call level_inc,$(1))" \
	  $(SYNTHESIS) tools/synth.tcl > $(FLOW_BUILD)/$(1)/logs/synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/synth.log; exit 1)
	@grep -E 'FLOW-040' $(FLOW_BUILD)/$(1)/logs/synth.log || true

synth-$(1): $(FLOW_BUILD)/$(1)/synth.v

$(FLOW_BUILD)/$(1)/stamps/floorplan.sha: $(FLOW_BUILD)/$(1)/synth.v FORCE
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/synth.v $(call flow_common,$(1)) $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) $(call block_views,$(1)))

$(foreach s,place cts route eco finish,
$(FLOW_BUILD)/$(1)/stamps/$(s).sha: $(FLOW_BUILD)/$(1)/$($($(s)_FROM)_DB).odb FORCE
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/$($($(s)_FROM)_DB).odb $(call flow_common,$(1)) $(call stage_script,$(1),$(s)) $($(s)_READS) $(call block_views,$(1)))
)

$(foreach s,$(FLOW_STAGES),
$(FLOW_BUILD)/$(1)/$($(s)_DB).odb: $(FLOW_BUILD)/$(1)/stamps/$(s).sha
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) \
	  STAGE_IN=$(if $(filter floorplan,$(s)),$(FLOW_BUILD)/$(1)/synth.v,$(FLOW_BUILD)/$(1)/$($($(s)_FROM)_DB).odb) \
	  STAGE_OUT=$(FLOW_BUILD)/$(1)/$($(s)_DB).odb $($(s)_HOOKS) \
	  $(LAYOUT) -threads $(THREADS) -exit $(call stage_script,$(1),$(s)) > $(FLOW_BUILD)/$(1)/logs/$(s).log 2>&1 \
	  || (tail -30 $(FLOW_BUILD)/$(1)/logs/$(s).log; exit 1)

$(s)-$(1): $(FLOW_BUILD)/$(1)/$($(s)_DB).odb
)

place-$(1): $(FLOW_BUILD)/$(1)/reports/2_place.png

$(FLOW_BUILD)/$(1)/reports/%.png: $(FLOW_BUILD)/$(1)/%.odb
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) IMAGE_IN=$(FLOW_BUILD)/$(1)/$$*.def IMAGE_OUT=$$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit flow/common/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture_$$*.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/picture_$$*.log; exit 1)

# The views come from the latest layout before metal fill, which sign-off's
# extraction does not see either: placed until a routed one exists.
$(FLOW_BUILD)/$(1)/stamps/abstract.sha: FORCE
	$$(call content_stamp,$$(firstword $$(wildcard $(FLOW_BUILD)/$(1)/4_eco.odb $(FLOW_BUILD)/$(1)/4_route.odb $(FLOW_BUILD)/$(1)/2_place.odb)) $(call flow_common,$(1)) flow/common/abstract.tcl flow/common/extraction.tcl)

$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/stamps/abstract.sha
	@test -n "$$(firstword $$(wildcard $(FLOW_BUILD)/$(1)/4_eco.odb $(FLOW_BUILD)/$(1)/4_route.odb $(FLOW_BUILD)/$(1)/2_place.odb))" \
	  || (echo "no placed layout of $(1) yet"; exit 1)
	for corner in slow fast typ; do \
	  LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) CORNER=$$$$corner ABSTRACT_VIEW=1 \
	    STAGE_IN=$$(firstword $$(wildcard $(FLOW_BUILD)/$(1)/4_eco.odb $(FLOW_BUILD)/$(1)/4_route.odb $(FLOW_BUILD)/$(1)/2_place.odb)) \
	    $(LAYOUT) -threads $(THREADS) -exit flow/common/abstract.tcl > $(FLOW_BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done

abstract-$(1): $(FLOW_BUILD)/$(1)/$(1).lef

$(FLOW_BUILD)/$(1)/stamps/gds.sha: $(FLOW_BUILD)/$(1)/5_final.odb $(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).gds) FORCE
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/5_final.odb flow/$(1)/config.tcl tools/gds.tcl $(if $($(1)_BLOCKS),scripts/merge_gds.py) $(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).gds))

# A level with blocks writes its own cells first, and the SRAMs and blocks
# are merged in afterwards, each cell once (see tools/gds.tcl).
$(FLOW_BUILD)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/stamps/gds.sha
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) STAGE_IN=$(FLOW_BUILD)/$(1)/5_final.odb \
	  GDS_OUT=$(if $($(1)_BLOCKS),$(FLOW_BUILD)/$(1)/$(1).own.gds MERGE_LIST=$(FLOW_BUILD)/$(1)/$(1).layouts,$$@) \
	  $(LAYOUT) -threads $(THREADS) -exit tools/gds.tcl > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1)
	$(if $($(1)_BLOCKS),$(GDS_PYTHON) scripts/merge_gds.py $(FLOW_BUILD)/$(1)/$(1).own.gds $$@.new \
	  $$$$(cat $(FLOW_BUILD)/$(1)/$(1).layouts) > $(FLOW_BUILD)/$(1)/logs/merge_gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/merge_gds.log; exit 1); mv $$@.new $$@)

gds-$(1): $(FLOW_BUILD)/$(1)/$(1).gds

$(FLOW_BUILD)/$(1)/stamps/cdl.sha: $(FLOW_BUILD)/$(1)/5_final.odb $(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).cdl) FORCE
	$$(call content_stamp,$(FLOW_BUILD)/$(1)/5_final.odb $(call flow_common,$(1)) flow/common/cdl.tcl $(call block_views,$(1)) $(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).cdl))

$(FLOW_BUILD)/$(1)/$(1).cdl: $(FLOW_BUILD)/$(1)/stamps/cdl.sha
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) STAGE_IN=$(FLOW_BUILD)/$(1)/5_final.odb CDL_OUT=$$@ \
	  BLOCK_CDL="$(foreach b,$($(1)_BLOCKS),$(FLOW_BUILD)/$(b)/$(b).cdl)" \
	  $(LAYOUT) -threads $(THREADS) -exit flow/common/cdl.tcl > $(FLOW_BUILD)/$(1)/logs/cdl.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/logs/cdl.log; exit 1)

cdl-$(1): $(FLOW_BUILD)/$(1)/$(1).cdl

clean-$(1):
	rm -rf $(FLOW_BUILD)/$(1)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Guides of a routed layout's global route
# $(call write_guides,LEVEL,DATABASE,GUIDES,LOG)
write_guides = LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) STAGE_IN=$(2) GUIDES_OUT=$(3) \
  $(LAYOUT) -threads $(THREADS) -exit tools/write_guides.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# A script of the layout tool on one level, outside the stages. The recipe's
# next command finds the tool's exit status in $$?.
# $(call layout_run,LEVEL,SCRIPT,LOG,VARIABLES)
layout_run = LEVEL=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) THREADS=$(THREADS) $(4) \
  $(LAYOUT) -threads $(THREADS) -exit $(2) > $(3) 2>&1

# LEVEL=name with a bare stage name
ifdef LEVEL
synth floorplan place cts route eco finish abstract gds cdl: %: %-$(LEVEL)
.PHONY: synth floorplan place cts route eco finish abstract gds cdl
endif
