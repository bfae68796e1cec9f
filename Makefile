TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

FLOW ?= build/flow
NETLIST ?= build/synth/frdemod.v
SDC_FUNC ?= constraints/frdemod_func.sdc

export FLOW_RESULTS := $(FLOW)
export NETLIST SDC_FUNC

LAYOUT_THREADS ?= 8
LAYOUT_TARGETS := floorplan scan grid place-global stitch place cts route-global route gds final \
  picture check-floorplan check-floorplan-test ci-flow
$(LAYOUT_TARGETS): THREADS = $(LAYOUT_THREADS)

.PHONY: floorplan scan grid place-global stitch place picture check-floorplan check-floorplan-test ci-flow

# settings sections that a stage reads, besides libraries and routing
section = awk -v name='$(1)' '/^\# (libraries|floorplan|routing|power grid|scan|placement)$$/ { on = ($$0 == "\# " name) } on' flow/settings.tcl

# a stage reruns only when the hash of its inputs differs from the one it last ran with
# usage: $(call stage,name,input files,settings section,script)
define stage
@mkdir -p $(FLOW)
@key=$$( { cat $(2) flow/setup.tcl $(TOOLS_MK); $(call section,libraries); $(call section,routing); \
  $(call section,$(3)); } | sha256sum | cut -d' ' -f1 ); \
if [ -f $(FLOW)/$(1).odb ] && [ "$$key" = "$$(cat $(FLOW)/$(1).key 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1): running $(4)"; rm -f $(FLOW)/$(1).key; \
  start=$$(date +%s); \
  $(call pnr,$(4),$(FLOW)/$(1).log) && echo $$key > $(FLOW)/$(1).key && \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

$(NETLIST):
	$(MAKE) synth

floorplan: $(NETLIST)
	$(call stage,1_floorplan,$(NETLIST) flow/floorplan.tcl,floorplan,flow/floorplan.tcl)

scan: floorplan
	$(call stage,2_scan,$(FLOW)/1_floorplan.key flow/scan_swap.tcl,scan,flow/scan_swap.tcl)

grid: scan
	$(call stage,3_grid,$(FLOW)/2_scan.key flow/power_grid.tcl,power grid,flow/power_grid.tcl)

place-global: grid
	$(call stage,4_global,$(FLOW)/3_grid.key $(SDC_FUNC) flow/place_global.tcl,placement,flow/place_global.tcl)

stitch: place-global
	$(call stage,5_stitch,$(FLOW)/4_global.key flow/scan_stitch.tcl,scan,flow/scan_stitch.tcl)

place: stitch
	$(call stage,6_place,$(FLOW)/5_stitch.key $(SDC_FUNC) flow/place_detail.tcl,placement,flow/place_detail.tcl)

picture: place
	PICTURE_DEF=$(FLOW)/placed.def PICTURE_PNG=$(FLOW)/placed.png PICTURE_WIDTH=800 \
	  $(call view,scripts/picture.tcl,$(FLOW)/picture.log)

# the check reads a DEF; CHECK_STAGE says how far the flow has come
check = CHECK_STAGE=$(1) CHECK_DEF=$(2) FLOW_RESULTS=$(FLOW)/check $(call pnr,scripts/check_floorplan.tcl,$(3))

check-floorplan: place
	@mkdir -p $(FLOW)/check
	@$(call check,placed,$(FLOW)/placed.def,$(FLOW)/check/placed.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(FLOW)/check/placed.log; exit $$status

# a floorplan with sums_q1 turned to face away from its channel and frame_buffer off the grid must fail
check-floorplan-test: floorplan
	@mkdir -p $(FLOW)/check
	sed -e '/sums_q1.*u_macro/s/) FS ;/) N ;/' \
	    -e '/frame_buffer.*u_macro/s/( \([0-9]*\)0 \([0-9]*\) ) FS/( \11 \2 ) FS/' \
	    $(FLOW)/1_floorplan.def > $(FLOW)/check/floorplan_bad.def
	@if $(call check,floorplan,$(FLOW)/check/floorplan_bad.def,$(FLOW)/check/floorplan_bad.log); then \
	  echo "check-floorplan-test: the bad floorplan passed"; exit 1; fi
	@grep -E '^FAIL' $(FLOW)/check/floorplan_bad.log
	@grep -q '^FAIL  macro        sums_q1: .*faces its pins south' $(FLOW)/check/floorplan_bad.log
	@grep -q '^FAIL  macro        frame_buffer: .*off the manufacturing grid' $(FLOW)/check/floorplan_bad.log
	@echo "check-floorplan-test: the bad floorplan failed as it should"

ci-flow: place-global check-floorplan-test
	@mkdir -p $(FLOW)/check
	@$(call check,global,$(FLOW)/4_global.def,$(FLOW)/check/global.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(FLOW)/check/global.log; exit $$status

include ci.mk
