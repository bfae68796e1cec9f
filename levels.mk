# derived levels, each laid out by the whole flow from its own RTL, constraints and settings
# (flow/level_NAME.tcl over the block's), with the same targets, views and own checks
LEVEL_TARGETS := synth floorplan place-global spares stitch place cts route-global route final-db gds final timing \
  clock-tree picture check-floorplan check-floorplan-final check-floorplan-test check-supply-test check-floorplan-global

# a level NAME with variables PREFIX, PREFIX_RTL, PREFIX_LAYOUT_RTL (the RTL it is laid out from, where
# that is not PREFIX_RTL), PREFIX_SDC_FUNC, PREFIX_SDC_SHIFT, PREFIX_SDC_SOURCED,
# PREFIX_DEPENDS, PREFIX_MORE_TARGETS, PREFIX_MORE_SETTINGS, PREFIX_PERIOD, PREFIX_WORKLOAD_RUN and
# PREFIX_SHIFT_RUN set before it
# usage: $(eval $(call level,NAME,PREFIX))
define level
$(2)_SETTINGS = FLOW=$$($(2))/flow RTL_DIR=$$(or $$($(2)_LAYOUT_RTL),$$($(2)_RTL)) SYNTH_DIR=$$($(2))/synth NETLIST=$$($(2))/synth/$$(DESIGN_TOP).v \
  SDC_FUNC=$$($(2)_SDC_FUNC) SDC_SHIFT=$$($(2)_SDC_SHIFT) FLOW_LEVEL=$(1) RING_CHANGE=1 $$($(2)_MORE_SETTINGS)
$(2)_TARGETS := $$(addprefix $(1)-,$$(LEVEL_TARGETS) $$($(2)_MORE_TARGETS))
.PHONY: $$($(2)_TARGETS)

$$($(2)_TARGETS): $(1)-%: $$($(2)_DEPENDS)
	$$(MAKE) --no-print-directory $$* $$($(2)_SETTINGS)

# the level's RTL with the ring node's change synthesized, the reference of its sign-off
.PHONY: $(1)-synth-ring
$(1)-synth-ring: $$($(2)_DEPENDS)
	$$(MAKE) --no-print-directory synth $$($(2)_SETTINGS) RTL_DIR=$$($(2)_RTL) SYNTH_DIR=$$($(2))/synth_ring

# views and clock arrivals from the level's database and constraints
$(2)_VIEWS = VIEWS=build/views_$(1) VIEW_FLOW=$$($(2))/flow VIEW_STAGE=11_ring VIEW_TARGET=$(1)-final FLOW_LEVEL=$(1) \
  VIEW_SDC_FUNC=$$($(2)_SDC_FUNC) VIEW_SDC_SHIFT=$$($(2)_SDC_SHIFT) VIEW_SDC_SOURCED="$$($(2)_SDC_SOURCED)"
.PHONY: views-$(1) port-clocks-$(1) enable-pins-$(1) enable-pins-$(1)-test workload-power-$(1) shift-power-$(1) \
  check-men-$(1) check-men-$(1)-test

views-$(1): $(1)-gds
	$$(MAKE) views $$($(2)_VIEWS)

port-clocks-$(1): $(1)-gds
	$$(MAKE) port-clocks $$($(2)_VIEWS)

# the SRAM enables with the level's constraints, and the check itself on a loose enable
$(2)_ENABLE_PINS = ENABLE_PINS_DEF=$$($(2))/flow/final/$$(DESIGN_TOP).def ENABLE_PINS_SDC_FUNC=$$($(2)_SDC_FUNC) \
  ENABLE_PINS_SDC_SHIFT=$$($(2)_SDC_SHIFT) ENABLE_PINS_OUT=build/checks/enable_pins_$(1)

enable-pins-$(1): $(1)-final-db
	$$(MAKE) enable-pins $$($(2)_ENABLE_PINS)

enable-pins-$(1)-test: $(1)-final-db
	$$(MAKE) enable-pins-test $$($(2)_ENABLE_PINS)

# standard-cell power over the streaming window at the level's clock, the window of A's target
workload-power-$(1): views-$(1)
	$$(MAKE) workload-power WORKLOAD_POWER=build/$(1)/workload_power WORKLOAD_NETLIST=$$($(2))/flow/final/$$(DESIGN_TOP).v \
	  WORKLOAD_DB=$$($(2))/flow/11_ring.odb WORKLOAD_SPEF=build/views_$(1)/spef/$$(DESIGN_TOP)_typ.spef \
	  WORKLOAD_SDC=$$($(2)_SDC_FUNC) WORKLOAD_SIGNOFF=build/signoff/frdemod_$(1)/power/instances.tsv WORKLOAD_WINDOWS=samples \
	  WORKLOAD_RUN=$$($(2)_WORKLOAD_RUN) WORKLOAD_PERIOD=$$($(2)_PERIOD) $$(if $$($(2)_WORKLOAD_CASE),WORKLOAD_CASE=$$($(2)_WORKLOAD_CASE))

# shift power of the routed layout at 25 MHz, B's estimate with the same random scan pattern
shift-power-$(1): views-$(1)
	$$(MAKE) shift-power SHIFT_POWER=build/$(1)/shift_power SHIFT_NETLIST=$$($(2))/flow/final/$$(DESIGN_TOP).v \
	  SHIFT_DB=$$($(2))/flow/11_ring.odb SHIFT_SPEF=build/views_$(1)/spef/$$(DESIGN_TOP)_typ.spef \
	  SHIFT_SDC_B=$$($(2)_SDC_SHIFT) SHIFT_RUN=$$($(2)_SHIFT_RUN)

# the SRAM enables of the routed netlist held low in shift and followed at capture, with both self-tests
check-men-$(1): $(1)-final-db
	$$(call scan_sram_held,$(1),$$($(2))/flow/final/$$(DESIGN_TOP).v)

check-men-$(1)-test: $(1)-final-db
	$$(call scan_sram_held_test,$(1),$$($(2))/flow/final/$$(DESIGN_TOP).v)
endef

# a die one row taller than the level's largest, and a south scan port moved to a layer outside the
# list, must each fail the floorplan check
check-floorplan-level-test: floorplan
	@mkdir -p $(FLOW)/check
	awk '/^DIEAREA / { $$8 += 3780 } { print }' $(FLOW)/1_floorplan.def > $(FLOW)/check/floorplan_tall.def
	awk '/^    - / { name = $$2 } /^PINS/ { pins = 1 } pins && !moved && /LAYER Metal[24]/ && name ~ /^scan_/ { sub(/Metal[24]/, "Metal3"); moved = 1 } \
	  { print }' $(FLOW)/1_floorplan.def > $(FLOW)/check/floorplan_layer.def
	@for case in tall layer; do \
	  if $(call check,floorplan,$(FLOW)/check/floorplan_$$case.def,$(FLOW)/check/floorplan_$$case.log); then \
	    echo "check-floorplan-level-test: the $$case floorplan passed"; exit 1; fi; \
	  grep -E '^FAIL' $(FLOW)/check/floorplan_$$case.log; \
	done
	@grep -q '^FAIL  die          area [0-9]* um2 is over [0-9]* um2' $(FLOW)/check/floorplan_tall.log
	@grep -q '^FAIL  pin          scan_.* on south Metal3, not south ' $(FLOW)/check/floorplan_layer.log
	@echo "check-floorplan-level-test: both bad floorplans failed as they should"
