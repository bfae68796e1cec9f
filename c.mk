# C: the compact derivative, laid out by the whole flow from B1's RTL in an outline of its own
C ?= build/c
C_SDC_FUNC := constraints/frdemod_c_func.sdc
C_SDC_SHIFT := constraints/frdemod_c_shift.sdc
C_SETTINGS = FLOW=$(C)/flow RTL_DIR=$(B1_RTL) SYNTH_DIR=$(C)/synth NETLIST=$(C)/synth/$(DESIGN_TOP).v \
  SDC_FUNC=$(C_SDC_FUNC) SDC_SHIFT=$(C_SDC_SHIFT) FLOW_LEVEL=c

C_TARGETS := $(addprefix c-,synth floorplan place-global spares stitch place cts route-global route final-db gds final timing \
  clock-tree picture check-floorplan check-floorplan-final check-floorplan-test check-supply-test check-floorplan-global \
  check-floorplan-level-test)
.PHONY: $(C_TARGETS)

$(C_TARGETS): c-%: b1-rtl
	$(MAKE) --no-print-directory $* $(C_SETTINGS)

# a die one row taller, which misses the area goal, and a south port on a layer outside the list must each fail
check-floorplan-level-test: floorplan
	@mkdir -p $(FLOW)/check
	awk '/^DIEAREA / { $$8 += 3780 } { print }' $(FLOW)/1_floorplan.def > $(FLOW)/check/floorplan_tall.def
	awk '/^    - / { name = $$2 } /^PINS/ { pins = 1 } pins && !moved && /LAYER Metal4/ && name ~ /^scan_/ { sub(/Metal4/, "Metal3"); moved = 1 } \
	  { print }' $(FLOW)/1_floorplan.def > $(FLOW)/check/floorplan_layer.def
	@for case in tall layer; do \
	  if $(call check,floorplan,$(FLOW)/check/floorplan_$$case.def,$(FLOW)/check/floorplan_$$case.log); then \
	    echo "check-floorplan-level-test: the $$case floorplan passed"; exit 1; fi; \
	  grep -E '^FAIL' $(FLOW)/check/floorplan_$$case.log; \
	done
	@grep -q '^FAIL  die          area 2049719 um2 is over 2049000 um2' $(FLOW)/check/floorplan_tall.log
	@grep -q '^FAIL  pin          scan_.* on south Metal3, not south Metal2 or Metal4' $(FLOW)/check/floorplan_layer.log
	@echo "check-floorplan-level-test: both bad floorplans failed as they should"

# C's views and clock arrivals, from its database and constraints, which source those of B and A
C_VIEWS = VIEWS=build/views_c VIEW_FLOW=$(C)/flow VIEW_STAGE=10_final VIEW_TARGET=c-final FLOW_LEVEL=c \
  VIEW_SDC_FUNC=$(C_SDC_FUNC) VIEW_SDC_SHIFT=$(C_SDC_SHIFT) \
  VIEW_SDC_SOURCED="$(SDC_FUNC) $(ECO_SDC_FUNC) $(SDC_SHIFT) $(ECO_SDC_SHIFT)"
.PHONY: views-c port-clocks-c enable-pins-c enable-pins-c-test workload-power-c check-men-c check-men-c-test

views-c: c-gds
	$(MAKE) views $(C_VIEWS)

port-clocks-c: c-gds
	$(MAKE) port-clocks $(C_VIEWS)

# the enables of C with C's constraints, and the check itself on a loose enable
C_ENABLE_PINS = ENABLE_PINS_DEF=$(C)/flow/final/$(DESIGN_TOP).def ENABLE_PINS_SDC_FUNC=$(C_SDC_FUNC) \
  ENABLE_PINS_SDC_SHIFT=$(C_SDC_SHIFT) ENABLE_PINS_OUT=build/checks/enable_pins_c

enable-pins-c: c-final-db
	$(MAKE) enable-pins $(C_ENABLE_PINS)

enable-pins-c-test: c-final-db
	$(MAKE) enable-pins-test $(C_ENABLE_PINS)

# standard-cell power over the streaming window, the window of A's target
workload-power-c: views-c
	$(MAKE) workload-power WORKLOAD_POWER=build/c/workload_power WORKLOAD_NETLIST=$(C)/flow/final/$(DESIGN_TOP).v \
	  WORKLOAD_DB=$(C)/flow/10_final.odb WORKLOAD_SPEF=build/views_c/spef/$(DESIGN_TOP)_typ.spef \
	  WORKLOAD_SDC=$(C_SDC_FUNC) WORKLOAD_SIGNOFF=build/signoff/frdemod_c/power/instances.tsv WORKLOAD_WINDOWS=samples \
	  WORKLOAD_RUN=49

# the SRAM enables of C's routed netlist held low in shift and followed at capture, with both self-tests
check-men-c: c-final-db
	$(call scan_sram_held,c,$(C)/flow/final/$(DESIGN_TOP).v)

check-men-c-test: c-final-db
	$(call scan_sram_held_test,c,$(C)/flow/final/$(DESIGN_TOP).v)
