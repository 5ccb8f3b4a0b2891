# Hand-off views of both levels, made from their final layouts, included by
# the Makefile at the root. make views runs view-table once the flow is done.
#
#   make view-files   every view in build/views/
#   make view-check   the top's LEF and Liberty read back and held to its layout
#   make view-table   build/views/views.rst, each view with what made it
#
# VIEWS_FROM names another build folder to take the layouts from.

VIEWS ?= build/views
VIEWS_FROM ?= $(FLOW_BUILD)
VIEWS_WORK ?= $(VIEWS)/work
VIEW_CORNERS := slow typ fast
VIEW_TOP := presence_engine
VIEW_PARTITION := clutter_partition
STA ?= sta

view_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

# What made a view, and at which commit, for the table
# $(call view_made,VIEW,TEXT)
view_made = @mkdir -p $(VIEWS_WORK)/made && printf '%s\n%s\n' '$(2)' '$(view_commit)' > $(VIEWS_WORK)/made/$(notdir $(1))

# A copy that is whole or absent
# $(call view_copy,FROM,TO)
view_copy = mkdir -p $(dir $(2)) && cp $(1) $(2).part && mv $(2).part $(2)

# One layout tool session on a level's final layout at one corner
# $(call view_session,LEVEL,CORNER,PARTS)
view_session = LEVEL=$(1) CORNER=$(2) VIEWS_WRITE='$(3)' BUILD_DIR=$(VIEWS_FROM)/$(1) STAGE_IN=$(VIEWS_FROM)/$(1)/5_final.odb \
  VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) THREADS=$(THREADS) \
  $(LAYOUT) -threads $(THREADS) -exit flow/common/views.tcl > $(VIEWS_WORK)/$(1)_$(2)_$(lastword $(3)).log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/$(1)_$(2)_$(lastword $(3)).log; rm -f $(call view_outputs,$(1),$(2),$(3)); exit 1; }
view_outputs = $(patsubst %,$(VIEWS)/$(1)_$(2).%,$(filter spef lib,$(3))) $(if $(filter lef,$(3)),$(VIEWS)/$(1).lef)
view_session_text = flow/common/views.tcl with LEVEL=$(1) CORNER=$(2) VIEWS_WRITE="$(3)" on $(VIEWS_FROM)/$(1)/5_final.odb

# A block's LEF and Liberty read back in the layout tool and the timer, each
# with a wrapper that wires every port of the block's layout by name, and the
# wrapper routed in the layout tool from the die edge to each pin
# $(call view_readback,TOP,DEF,LEF,CORNER LIBERTY ...,FOLDER)
define view_readback
@mkdir -p $(5)
$(PYTHON) scripts/check_views.py wrapper $(2) $(5)/soc_wrapper.v $(5)/ports.txt
READBACK_TOP=$(1) READBACK_LEF=$(3) READBACK_LIBERTY=$(word 2,$(4)) READBACK_WRAPPER=$(5)/soc_wrapper.v \
  READBACK_PORTS=$(5)/ports.txt READBACK_OUT=$(5)/layout.txt $(LAYOUT) -threads $(THREADS) -exit scripts/views_readback_layout.tcl \
  > $(5)/layout.log 2>&1 || { tail -20 $(5)/layout.log; exit 1; }
READBACK_TOP=$(1) READBACK_CORNERS='$(4)' READBACK_WRAPPER=$(5)/soc_wrapper.v READBACK_OUT=$(5)/timing.txt \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_readback_timing.tcl \
  > $(5)/timing.log 2>&1 || { tail -20 $(5)/timing.log; exit 1; }
endef

top_final := $(VIEWS_FROM)/$(VIEW_TOP)/5_final.odb
partition_final := $(VIEWS_FROM)/$(VIEW_PARTITION)/5_final.odb
partition_abstract := $(VIEWS_FROM)/$(VIEW_PARTITION)/$(VIEW_PARTITION).lef

VIEW_FILES := $(foreach level,$(VIEW_TOP) $(VIEW_PARTITION),$(addprefix $(VIEWS)/$(level),.gds .lef .v .sdc _shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef))

.PHONY: view-files view-check view-table

view-files: $(VIEW_FILES)

# Top timing views and parasitics, one session a corner
$(VIEWS)/$(VIEW_TOP)_%.lib $(VIEWS)/$(VIEW_TOP)_%.spef: $(top_final) flow/common/views.tcl flow/$(VIEW_TOP)/$(VIEW_TOP).sdc $(partition_abstract)
	@mkdir -p $(VIEWS_WORK)
	$(call view_session,$(VIEW_TOP),$*,spef lib)
	$(call view_made,$(VIEW_TOP)_$*.lib,$(call view_session_text,$(VIEW_TOP),$*,spef lib))
	$(call view_made,$(VIEW_TOP)_$*.spef,$(call view_session_text,$(VIEW_TOP),$*,spef lib))

# Top abstract with the L outline
$(VIEWS)/$(VIEW_TOP).lef: $(top_final) flow/common/views.tcl $(partition_abstract)
	@mkdir -p $(VIEWS_WORK)
	$(call view_session,$(VIEW_TOP),slow,lef)
	$(call view_made,$@,$(call view_session_text,$(VIEW_TOP),slow,lef))

# Partition parasitics, one session a corner
$(VIEWS)/$(VIEW_PARTITION)_%.spef: $(partition_final) flow/common/views.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call view_session,$(VIEW_PARTITION),$*,spef)
	$(call view_made,$@,$(call view_session_text,$(VIEW_PARTITION),$*,spef))

# Partition abstract, as the flow wrote it for the top
$(VIEWS)/$(VIEW_PARTITION).lef: $(partition_abstract)
	$(call view_copy,$<,$@)
	$(call view_made,$@,make abstract-$(VIEW_PARTITION) (flow/common/abstract.tcl at the slow corner) then copied)

$(VIEWS)/$(VIEW_PARTITION)_%.lib: $(partition_abstract)
	$(call view_copy,$(VIEWS_FROM)/$(VIEW_PARTITION)/$(VIEW_PARTITION)_$*.lib,$@)
	$(call view_made,$@,make abstract-$(VIEW_PARTITION) (flow/common/abstract.tcl at the $* corner) then copied)

# GDS, netlist and constraints of a level
define level_views

$(VIEWS)/$(1).gds: $(VIEWS_FROM)/$(1)/$(1).gds
	$$(call view_copy,$$<,$$@)
	$$(call view_made,$(1).gds,make gds-$(1) (tools/gds.tcl) then copied)

$(VIEWS)/$(1).v: $(VIEWS_FROM)/$(1)/5_final.odb
	$$(call view_copy,$(VIEWS_FROM)/$(1)/5_final.v,$$@)
	$$(call view_made,$(1).v,make finish-$(1) (flow/$(1)/finish.tcl) then copied from 5_final.v)

$(VIEWS)/$(1).sdc: flow/$(1)/$(1).sdc
	$$(call view_copy,$$<,$$@)
	$$(call view_made,$(1).sdc,flow/$(1)/$(1).sdc copied)

$(VIEWS)/$(1)_shift.sdc: flow/$(1)/$(1)_shift.sdc
	$$(call view_copy,$$<,$$@)
	$$(call view_made,$(1)_shift.sdc,flow/$(1)/$(1)_shift.sdc copied)

endef

$(foreach level,$(VIEW_TOP) $(VIEW_PARTITION),$(eval $(call level_views,$(level))))

# Read-back of the top's views
view-check: $(VIEWS)/$(VIEW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_TOP)_$(corner).lib)
	$(call view_readback,$(VIEW_TOP),$(VIEWS_FROM)/$(VIEW_TOP)/5_final.def,$(VIEWS)/$(VIEW_TOP).lef,$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$(VIEW_TOP)_$(corner).lib),$(VIEWS_WORK)/readback)
	$(PYTHON) scripts/check_views.py check $(VIEWS_FROM)/$(VIEW_TOP)/5_final.def $(VIEWS_WORK)/readback/layout.txt \
	  $(VIEWS_WORK)/readback/timing.txt > $(VIEWS_WORK)/readback/check.txt; status=$$?; cat $(VIEWS_WORK)/readback/check.txt; exit $$status

view-table: view-files view-check
	$(PYTHON) scripts/views_table.py $(VIEWS) $(VIEWS_WORK)/made $(VIEWS)/views.rst
