# Functional ECO on the spare cells of the base layouts, included by the
# Makefile at the root.
#
#   make eco-rtl      $(ECO_BUILD)/src/rtl: rtl/ with every eco/*.patch applied
#   make eco-synth    $(ECO_BUILD)/clutter_partition/synth.v, the patched RTL's synthesis
#   make eco-layout   the partition's final layout with the change wired from its
#                     spare cells, its views and GDS, and the top's unchanged
#                     layout with that partition merged into its GDS
#
# The base layouts in $(FLOW_BUILD) stay as they are. The ECO writes the
# same file names under $(ECO_BUILD), so every later step can take either.

ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVEL := clutter_partition
ECO_SCRIPT := flow/clutter_partition/eco_link_restart.tcl
ECO_READS := $(ECO_SCRIPT) flow/common/spare_eco.tcl flow/common/eco_procs.tcl flow/common/extraction.tcl \
  flow/common/metal_fill.tcl flow/common/metal_fill.json flow/common/kit.tcl flow/common/cells.tcl flow/common/rc.tcl \
  flow/clutter_partition/config.tcl flow/clutter_partition/routing_layers.tcl flow/clutter_partition/clutter_partition.sdc \
  tools/wiring_check.tcl

eco_rtl_files = $(patsubst rtl/%,$(ECO_BUILD)/src/rtl/%,$(call level_rtl,$(1)))

.PHONY: eco-rtl eco-synth eco-layout eco-views

$(ECO_BUILD)/src/stamps/rtl.sha: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES))

# A patch that does not apply cleanly stops the build.
$(ECO_BUILD)/src/rtl/clutter_partition.sv: $(ECO_BUILD)/src/stamps/rtl.sha
	rm -rf $(ECO_BUILD)/src/rtl
	cp -r rtl $(ECO_BUILD)/src/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -F 0 -d $(ECO_BUILD)/src < $$patch || exit 1; \
	done
	@find $(ECO_BUILD)/src/rtl -name '*.orig' -delete

eco-rtl: $(ECO_BUILD)/src/rtl/clutter_partition.sv

eco-synth: eco-rtl
	$(MAKE) synth-$(ECO_LEVEL) FLOW_BUILD=$(ECO_BUILD) $(ECO_LEVEL)_RTL="$(call eco_rtl_files,$(ECO_LEVEL))"

$(ECO_BUILD)/$(ECO_LEVEL)/stamps/eco.sha: $(FLOW_BUILD)/$(ECO_LEVEL)/5_final.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/$(ECO_LEVEL)/5_final.odb $(ECO_READS))

$(ECO_BUILD)/$(ECO_LEVEL)/5_final.odb: $(ECO_BUILD)/$(ECO_LEVEL)/stamps/eco.sha
	@mkdir -p $(ECO_BUILD)/$(ECO_LEVEL)/logs $(ECO_BUILD)/$(ECO_LEVEL)/reports
	LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_BUILD)/$(ECO_LEVEL) THREADS=$(THREADS) \
	  STAGE_IN=$(FLOW_BUILD)/$(ECO_LEVEL)/5_final.odb STAGE_OUT=$@ WIRING_CHECK=tools/wiring_check.tcl \
	  $(LAYOUT) -threads $(THREADS) -exit $(ECO_SCRIPT) > $(ECO_BUILD)/$(ECO_LEVEL)/logs/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/$(ECO_LEVEL)/logs/eco.log; exit 1)

# The top's own layout is the base's, copied so that its GDS merges the
# partition of the ECO.
$(ECO_BUILD)/presence_engine/5_final.odb: $(FLOW_BUILD)/presence_engine/5_final.odb
	@mkdir -p $(ECO_BUILD)/presence_engine/logs $(ECO_BUILD)/presence_engine/reports
	for file in 5_final.odb 5_final.def 5_final.v 5_final.spef synth.v; do \
	  cp $(FLOW_BUILD)/presence_engine/$$file $(ECO_BUILD)/presence_engine/$$file.part || exit 1; \
	  mv $(ECO_BUILD)/presence_engine/$$file.part $(ECO_BUILD)/presence_engine/$$file; \
	done

# The finished databases are taken as they stand (-o), so the stage rules of
# the base flow never run in the ECO's folder.
eco-layout: eco-synth $(ECO_BUILD)/$(ECO_LEVEL)/5_final.odb $(ECO_BUILD)/presence_engine/5_final.odb
	$(MAKE) FLOW_BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/$(ECO_LEVEL)/5_final.odb -o $(ECO_BUILD)/presence_engine/5_final.odb \
	  abstract-$(ECO_LEVEL) gds-$(ECO_LEVEL) gds-presence_engine
	cmp $(FLOW_BUILD)/$(ECO_LEVEL)/$(ECO_LEVEL).lef $(ECO_BUILD)/$(ECO_LEVEL)/$(ECO_LEVEL).lef
	$(MAKE) eco-top-check

# The top's own layout is the base's: its netlist, placement, pins, outline
# and wiring, byte for byte. Sign-off's frozen check refuses a start equal
# to the final layout, so this comparison stands in for it.
.PHONY: eco-top-check eco-top-check-bad
eco-top-check:
	cmp $(FLOW_BUILD)/presence_engine/5_final.def $(ECO_BUILD)/presence_engine/5_final.def
	@echo "presence_engine: the ECO's top layout equals the base's"

# One cell of the top moved by a site must fail the comparison.
eco-top-check-bad:
	@mkdir -p $(ECO_BUILD)/bad
	awk '!done && match($$0, / PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 10, RLENGTH - 11); \
	  $$0 = substr($$0, 1, RSTART + 9) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } { print }' \
	  $(ECO_BUILD)/presence_engine/5_final.def > $(ECO_BUILD)/bad/5_final.def
	! cmp -s $(FLOW_BUILD)/presence_engine/5_final.def $(ECO_BUILD)/bad/5_final.def
	@echo "eco-top-check-bad: the moved cell was found"
