# Equivalence of each level's last netlist with its RTL, included by the Makefile at the root.
#
#   make equivalence-LEVEL   proves build/LEVEL's last netlist (final, routed, clock tree,
#                            placed or floorplan database, else synth.v) equal to the RTL
#   make equivalence         both levels
#   make equivalence-bad     the partition with one gate changed, which must fail
#
# The netlist is never rebuilt here: run the flow first.

EQUIVALENCE_LEVELS ?= clutter_partition presence_engine
EQUIVALENCE_BUILD ?= build/equivalence
EQUIVALENCE_WALL_S ?= 1800
EQUIVALENCE_THREADS ?= $(or $(THREADS),4)

# EQUIVALENCE_DESIGN_SUFFIX=_eco takes the design files of the ECO's RTL.
equivalence_json = $(firstword $(wildcard designs/$(1)$(EQUIVALENCE_DESIGN_SUFFIX).json) \
  $(if $(filter presence_engine,$(1)),$(if $(EQUIVALENCE_DESIGN_SUFFIX),,$(wildcard design.json))))

equivalence_environment = DESIGN_FILE=$(call equivalence_json,$(1)) BLOCKS="$($(1)_BLOCKS)" \
  THREADS=$(EQUIVALENCE_THREADS) WALL_S=$(EQUIVALENCE_WALL_S) FLOW_BUILD=$(or $(FLOW_BUILD),build)

.PHONY: equivalence equivalence-bad $(foreach level,$(EQUIVALENCE_LEVELS),equivalence-$(level))

equivalence: $(foreach level,$(EQUIVALENCE_LEVELS),equivalence-$(level))

$(foreach level,$(EQUIVALENCE_LEVELS),equivalence-$(level)): equivalence-%:
	@test -n "$(call equivalence_json,$*)" || { echo "$*: no design file"; exit 1; }
	$(call equivalence_environment,$*) bash tools/eqcheck/prove.sh $* $(EQUIVALENCE_BUILD)/$*

# Only "not equivalent" counts here. No answer or a refused input fails.
equivalence-bad:
	$(call equivalence_environment,clutter_partition) BREAK_GATE=1 \
	  bash tools/eqcheck/prove.sh clutter_partition $(EQUIVALENCE_BUILD)/clutter_partition_bad; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence-bad: the changed gate was found"; \
	  else echo "equivalence-bad: exit $$status where 1 (not equivalent) was due"; exit 1; fi
