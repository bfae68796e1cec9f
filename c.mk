# C: the compact derivative, laid out by the whole flow from B1's RTL in an outline of its own
C ?= build/c
C_SDC_FUNC := constraints/frdemod_c_func.sdc
C_SDC_SHIFT := constraints/frdemod_c_shift.sdc
C_SETTINGS = FLOW=$(C)/flow RTL_DIR=$(B1_RTL) SYNTH_DIR=$(C)/synth NETLIST=$(C)/synth/$(DESIGN_TOP).v \
  SDC_FUNC=$(C_SDC_FUNC) SDC_SHIFT=$(C_SDC_SHIFT) FLOW_LEVEL=c

C_TARGETS := $(addprefix c-,synth floorplan place-global place cts route-global route final-db gds final timing \
  clock-tree picture check-floorplan check-floorplan-final check-floorplan-level-test ci-flow)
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
