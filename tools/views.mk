# Hand-off views of both levels, made from their final layouts, included by
# the Makefile at the root. make views runs view-table once the flow is done.
#
#   make view-files   every view in build/views/
#   make view-check   each level's LEF, Liberty and SDC read back and held to
#                     its layout and its committed constraints, and each SPEF
#                     to the flow's extraction at its corner
#   make view-table   build/views/views.rst, each view with what made it
#
# VIEWS_FROM names another build folder to take the layouts from.

VIEWS ?= build/views
VIEWS_FROM ?= $(FLOW_BUILD)
VIEWS_WORK ?= $(VIEWS)/work
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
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

# One layout tool session on a level's final layout, at one corner or, for
# the constraints of a mode, at all of them
# $(call view_session,LEVEL,CORNER,PARTS[,MODE])
view_session = LEVEL=$(1) $(if $(2),CORNER=$(2)) $(if $(4),MODE=$(4)) VIEWS_WRITE='$(3)' BUILD_DIR=$(VIEWS_FROM)/$(1) \
  STAGE_IN=$(VIEWS_FROM)/$(1)/5_final.odb VIEWS_OUT=$(VIEWS) VIEWS_WORK=$(VIEWS_WORK) THREADS=$(THREADS) \
  $(LAYOUT) -threads $(THREADS) -exit flow/common/views.tcl > $(VIEWS_WORK)/$(1)_$(or $(2),$(4))_$(lastword $(3)).log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/$(1)_$(or $(2),$(4))_$(lastword $(3)).log; rm -f $(call view_outputs,$(1),$(2),$(3),$(4)); exit 1; }
view_outputs = $(patsubst %,$(VIEWS)/$(1)_$(2).%,$(filter spef lib,$(3))) $(if $(filter lef,$(3)),$(VIEWS)/$(1).lef) \
  $(if $(filter sdc,$(3)),$(VIEWS)/$(call view_sdc,$(1),$(4)))
view_session_text = flow/common/views.tcl with LEVEL=$(1) $(if $(2),CORNER=$(2),MODE=$(4)) VIEWS_WRITE="$(3)" on $(VIEWS_FROM)/$(1)/5_final.odb

# The constraints of a level's mode, the functional one under the level's name
# $(call view_sdc,LEVEL,MODE)
view_sdc = $(1)$(if $(filter-out func,$(2)),_$(2)).sdc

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

# Liberty of a level's cells, SRAMs and blocks, one list a corner
# The cells are read with the flow platform's Liberty, with which the layout
# and sign-off time them. With the kit's newer revision the written
# constraints' reference register arrived 11.6 ps from the timer's own pick at
# the slow corner, against 2.0 ps with the same Liberty.
view_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
view_cell_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
view_cells_slow := slow_1p08V_125C
view_cells_typ := typ_1p20V_25C
view_cells_fast := fast_1p32V_m40C
view_srams_slow := slow_1p08V_125C
view_srams_typ := typ_1p20V_25C
view_srams_fast := fast_1p32V_m55C
view_macros = $(shell sed -n 's/^set macros {\(.*\)}$$/\1/p' flow/$(1)/config.tcl)
view_blocks = $(if $(filter $(VIEW_TOP),$(1)),$(VIEW_PARTITION))
view_liberty = $(foreach corner,$(VIEW_CORNERS),$(corner) {$(view_cell_liberty)/sg13g2_stdcell_$(view_cells_$(corner)).lib \
  $(foreach macro,$(call view_macros,$(1)),$(view_kit)/sg13g2_sram/lib/$(macro)_$(view_srams_$(corner)).lib) \
  $(foreach block,$(call view_blocks,$(1)),$(VIEWS)/$(block)_$(corner).lib)})

# A level's constraints of one mode read back by the timer on its netlist and
# parasitics, once as committed and once as written, each into its own file
# of FOLDER
# $(call view_sdc_readback,TOP,NETLIST,CORNER {LIBERTY ...} ...,CORNER SPEF ...,COMMITTED,WRITTEN,FOLDER)
view_sdc_session = READBACK_TOP=$(1) READBACK_NETLIST=$(2) READBACK_LIBERTY='$(3)' READBACK_SPEF='$(4)' READBACK_SDC=$(5) \
  READBACK_WRITTEN=$(6)/$(7).sdc READBACK_OUT=$(6)/$(7).txt \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_readback_sdc.tcl > $(6)/$(7).log 2>&1 \
  || { tail -20 $(6)/$(7).log; exit 1; }
define view_sdc_readback
@mkdir -p $(7)
$(call view_sdc_session,$(1),$(2),$(3),$(4),$(5),$(7),committed)
$(call view_sdc_session,$(1),$(2),$(3),$(4),$(6),$(7),written)
endef

# A level's SPEF of one corner read back by the timer beside the flow's
# nominal extraction, one session a corner
# $(call view_spef_readback,TOP,NETLIST,CORNER {LIBERTY ...} ...,CORNER,SPEF,NOMINAL,FOLDER)
define view_spef_readback
@mkdir -p $(7)
READBACK_TOP=$(1) READBACK_NETLIST=$(2) READBACK_LIBERTY='$(3)' READBACK_CORNER=$(4) READBACK_SPEF=$(5) \
  READBACK_NOMINAL=$(6) READBACK_OUT=$(7)/readback.txt \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_readback_spef.tcl > $(7)/readback.log 2>&1 \
  || { tail -20 $(7)/readback.log; exit 1; }
endef

top_final := $(VIEWS_FROM)/$(VIEW_TOP)/5_final.odb
partition_final := $(VIEWS_FROM)/$(VIEW_PARTITION)/5_final.odb
partition_abstract := $(VIEWS_FROM)/$(VIEW_PARTITION)/$(VIEW_PARTITION).lef

VIEW_FILES := $(foreach level,$(VIEW_TOP) $(VIEW_PARTITION),$(addprefix $(VIEWS)/$(level),.gds .lef .v) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(call view_sdc,$(level),$(mode)) $(VIEWS)/$(basename $(call view_sdc,$(level),$(mode))).committed.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef))

.PHONY: view-files view-check view-table

view-files: $(VIEW_FILES)

# Top timing views and parasitics, one session a corner
$(VIEWS)/$(VIEW_TOP)_%.lib $(VIEWS)/$(VIEW_TOP)_%.spef: $(top_final) flow/common/views.tcl flow/common/extraction.tcl \
  flow/$(VIEW_TOP)/$(VIEW_TOP).sdc $(partition_abstract)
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
$(VIEWS)/$(VIEW_PARTITION)_%.spef: $(partition_final) flow/common/views.tcl flow/common/extraction.tcl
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

endef

# Constraints of a mode, written from the final layout and its parasitics,
# and the committed file beside them for its comments
define mode_views

$(VIEWS)/$(call view_sdc,$(1),$(2)): $(VIEWS_FROM)/$(1)/5_final.odb flow/common/views.tcl flow/$(1)/$(call view_sdc,$(1),$(2)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).spef) $(if $(call view_blocks,$(1)),$(partition_abstract))
	@mkdir -p $(VIEWS_WORK)
	$$(call view_session,$(1),,sdc,$(2))
	$$(call view_made,$(call view_sdc,$(1),$(2)),$$(call view_session_text,$(1),,sdc,$(2)) and its SPEF views)

$(VIEWS)/$(basename $(call view_sdc,$(1),$(2))).committed.sdc: flow/$(1)/$(call view_sdc,$(1),$(2))
	$$(call view_copy,$$<,$$@)
	$$(call view_made,$$(notdir $$@),flow/$(1)/$(call view_sdc,$(1),$(2)) copied)

# Read-back of the constraints against the committed file
view-check-$(1)-$(2): $(VIEWS)/$(call view_sdc,$(1),$(2)) $(VIEWS)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).spef) \
  $(foreach block,$(call view_blocks,$(1)),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(block)_$(corner).lib))
	$$(call view_sdc_readback,$(1),$(VIEWS)/$(1).v,$(call view_liberty,$(1)),$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$(1)_$(corner).spef),flow/$(1)/$(call view_sdc,$(1),$(2)),$(VIEWS)/$(call view_sdc,$(1),$(2)),$(VIEWS_WORK)/readback/$(1)_$(2))
	$(PYTHON) scripts/check_views.py sdc $(VIEWS)/$(call view_sdc,$(1),$(2)) $(VIEWS_WORK)/readback/$(1)_$(2) \
	  > $(VIEWS_WORK)/readback/$(1)_$(2)/check.txt; status=$$$$?; cat $(VIEWS_WORK)/readback/$(1)_$(2)/check.txt; exit $$$$status

endef

# Read-back of a corner's SPEF against the flow's nominal extraction, which
# the finishing step wrote beside the final layout
define spef_views

view-check-$(1)-spef-$(2): $(VIEWS)/$(1)_$(2).spef $(VIEWS)/$(1).v $(VIEWS_FROM)/$(1)/5_final.spef \
  $(foreach block,$(call view_blocks,$(1)),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(block)_$(corner).lib))
	$$(call view_spef_readback,$(1),$(VIEWS)/$(1).v,$(call view_liberty,$(1)),$(2),$(VIEWS)/$(1)_$(2).spef,$(VIEWS_FROM)/$(1)/5_final.spef,$(VIEWS_WORK)/readback/$(1)_spef_$(2))
	$(PYTHON) scripts/check_views.py spef $(VIEWS)/$(1)_$(2).spef $(VIEWS_FROM)/$(1)/5_final.spef $(VIEWS_WORK)/readback/$(1)_spef_$(2)/readback.txt \
	  > $(VIEWS_WORK)/readback/$(1)_spef_$(2)/check.txt; status=$$$$?; cat $(VIEWS_WORK)/readback/$(1)_spef_$(2)/check.txt; exit $$$$status

endef

$(foreach level,$(VIEW_TOP) $(VIEW_PARTITION),$(eval $(call level_views,$(level))) \
  $(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(level),$(mode)))) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call spef_views,$(level),$(corner)))))

# Read-back of every level's views
VIEW_CHECKS := $(foreach level,$(VIEW_TOP) $(VIEW_PARTITION),view-check-$(level) $(foreach mode,$(VIEW_MODES),view-check-$(level)-$(mode)) \
  $(foreach corner,$(VIEW_CORNERS),view-check-$(level)-spef-$(corner)))
.PHONY: $(VIEW_CHECKS)

view-check: $(VIEW_CHECKS)

# LEF and Liberty of a level against its layout
view-check-$(VIEW_TOP) view-check-$(VIEW_PARTITION): view-check-%: $(VIEWS)/%.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/%_$(corner).lib)
	$(call view_readback,$*,$(VIEWS_FROM)/$*/5_final.def,$(VIEWS)/$*.lef,$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS)/$*_$(corner).lib),$(VIEWS_WORK)/readback/$*)
	$(PYTHON) scripts/check_views.py check $(VIEWS_FROM)/$*/5_final.def $(VIEWS_WORK)/readback/$*/layout.txt \
	  $(VIEWS_WORK)/readback/$*/timing.txt > $(VIEWS_WORK)/readback/$*/check.txt; status=$$?; cat $(VIEWS_WORK)/readback/$*/check.txt; exit $$status

view-table: view-files view-check
	$(PYTHON) scripts/views_table.py $(VIEWS) $(VIEWS_WORK)/made $(VIEWS)/views.rst
