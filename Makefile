TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

FLOW ?= build/flow
NETLIST ?= build/synth/frdemod.v
SDC_FUNC ?= constraints/frdemod_func.sdc
SDC_SHIFT ?= constraints/frdemod_shift.sdc

export FLOW_RESULTS := $(FLOW)
export NETLIST SDC_FUNC

# a derived level reads flow/level_NAME.tcl over the block's settings
FLOW_LEVEL ?=
LEVEL_SETTINGS := $(if $(FLOW_LEVEL),flow/level_$(FLOW_LEVEL).tcl)
export FLOW_LEVEL

# a derived level ends on the ring node's change (eco/ring.mk), stage 11_ring
RING_CHANGE ?=
FINAL_STAGE := $(if $(RING_CHANGE),11_ring,10_final)

LAYOUT_THREADS ?= 8
LAYOUT_TARGETS := floorplan scan grid place-global spares stitch place cts route-global route final-db gds final \
  timing clock-tree clock-tree-test clock-tree-early-test picture check-floorplan check-floorplan-test check-supply-test check-constraints-test check-floorplan-global ci-flow
$(LAYOUT_TARGETS): THREADS = $(LAYOUT_THREADS)

.PHONY: floorplan scan grid place-global spares stitch place cts route-global route final-db gds final timing clock-tree clock-tree-test clock-tree-early-test picture check-floorplan check-floorplan-test check-supply-test check-constraints-test check-floorplan-global ci-flow

# settings sections that a stage reads, besides libraries and routing
section = awk -v name='$(1)' 'FNR == 1 { on = 0 } /^\# (libraries|floorplan|routing|power grid|scan|placement|spares|clock tree|global route|detailed route)$$/ { on = ($$0 == "\# " name) } on' flow/settings.tcl $(LEVEL_SETTINGS)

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

# synthesis is keyed on the content of the RTL, so a changed RTL is synthesized again before the floorplan
# a level that takes another layout's socket names that layout's DEF, whose pins the floorplan copies
PIN_DEF ?=
export PIN_DEF

floorplan: $(if $(filter $(SYNTH_NETLIST),$(NETLIST)),synth,$(NETLIST))
	$(call stage,1_floorplan,$(NETLIST) flow/floorplan.tcl $(PIN_DEF),floorplan,flow/floorplan.tcl)

scan: floorplan
	$(call stage,2_scan,$(FLOW)/1_floorplan.key flow/scan_swap.tcl,scan,flow/scan_swap.tcl)

grid: scan
	$(call stage,3_grid,$(FLOW)/2_scan.key flow/power_grid.tcl,power grid,flow/power_grid.tcl)

place-global: grid
	$(call stage,4_global,$(FLOW)/3_grid.key $(SDC_FUNC) flow/place_global.tcl,placement,flow/place_global.tcl)

spares: place-global
	$(call stage,4_spares,$(FLOW)/4_global.key flow/spares.tcl,spares,flow/spares.tcl)

stitch: spares
	$(call stage,5_stitch,$(FLOW)/4_spares.key flow/scan_stitch.tcl,scan,flow/scan_stitch.tcl)

place: stitch
	$(call stage,6_place,$(FLOW)/5_stitch.key $(SDC_FUNC) flow/place_detail.tcl,placement,flow/place_detail.tcl)

cts: place
	$(call stage,7_cts,$(FLOW)/6_place.key $(SDC_FUNC) flow/cts.tcl,clock tree,flow/cts.tcl)

route-global: cts
	$(call stage,8_route_global,$(FLOW)/7_cts.key $(SDC_FUNC) flow/route_global.tcl,global route,flow/route_global.tcl)

route: route-global
	$(call stage,9_route,$(FLOW)/8_route_global.key $(SDC_FUNC) flow/route_detail.tcl,detailed route,flow/route_detail.tcl)

final-db: route
	$(call stage,10_final,$(FLOW)/9_route.key flow/final.tcl,detailed route,flow/final.tcl)
	$(if $(RING_CHANGE),$(ring_steps))

# the GDS is streamed again only when the final DEF or the merge script changes
gds: final-db
	@key=$$(cat $(FLOW)/final/$(DESIGN_TOP).def scripts/def_to_gds.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW)/final/$(DESIGN_TOP).gds ] && [ "$$key" = "$$(cat $(FLOW)/final/gds.key 2>/dev/null)" ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(FLOW)/final/gds.key; \
	  klayout -b -r scripts/def_to_gds.py -rd def_file=$(FLOW)/final/$(DESIGN_TOP).def \
	    -rd gds_out=$(FLOW)/final/$(DESIGN_TOP).gds -rd design=$(DESIGN_TOP) -rd macros="$(SRAM_MACROS)" \
	    > $(FLOW)/final/gds.log 2>&1 || { cat $(FLOW)/final/gds.log; exit 1; }; \
	  cat $(FLOW)/final/gds.log; echo $$key > $(FLOW)/final/gds.key; \
	fi

final: gds
	PICTURE_DEF=$(FLOW)/final/$(DESIGN_TOP).def PICTURE_PNG=$(FLOW)/final/$(DESIGN_TOP).png PICTURE_WIDTH=800 \
	  $(call view,scripts/picture.tcl,$(FLOW)/final/picture.log)
	magick $(FLOW)/final/$(DESIGN_TOP).png -colors 64 PNG8:$(FLOW)/final/$(DESIGN_TOP).png
	@ls -l $(FLOW)/final/$(DESIGN_TOP).def $(FLOW)/final/$(DESIGN_TOP).gds $(FLOW)/final/$(DESIGN_TOP).v $(FLOW)/final/$(DESIGN_TOP).png

# the routed design timed in each mode on extracted wires
timing: route
	@for mode in func shift; do \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  REPORT_STAGE=9_route REPORT_MODE=$$mode REPORT_SDC=$$sdc REPORT_BUILT=1 REPORT_PARASITICS=extracted \
	    $(call pnr,scripts/report_timing.tcl,$(FLOW)/reports/timing_$$mode.log) || exit 1; \
	  echo "$$mode:"; sed -n '/^placed cells/,$$p' $(FLOW)/reports/timing_$$mode.log; \
	done

# clock arrival at every register and SRAM clock pin, and the figures of each tree, one corner a session
CLOCK_TREE_DB ?= $(FLOW)/$(FINAL_STAGE).odb
CLOCK_TREE_OUT ?= $(FLOW)/clock_tree
CLOCK_TREE_CORNERS ?= slow typ fast
CLOCK_SLEW_LIMIT ?= 0.7
# a limit on the spread of the registers' arrivals at the slow corner, where a level sets one
CLOCK_SPREAD_LIMIT ?=
# usage: $(call clock_tree,corner,CLOCK_DB= or CLOCK_DEF= layout,slew limit,report)
clock_tree = CLOCK_CORNER=$(1) $(2) CLOCK_SDC=$(SDC_FUNC) CLOCK_PARASITICS=extracted CLOCK_SLEW_LIMIT=$(3) \
  CLOCK_SPREAD_LIMIT=$(CLOCK_SPREAD_LIMIT) \
  CLOCK_REPORT=$(4) FLOW_RESULTS=$(CLOCK_TREE_OUT) $(call pnr,scripts/clock_tree.tcl,$(basename $(4)).log)

clock-tree: $(if $(filter $(FLOW)/$(FINAL_STAGE).odb,$(CLOCK_TREE_DB)),final-db)
	@mkdir -p $(CLOCK_TREE_OUT)
	@for corner in $(CLOCK_TREE_CORNERS); do \
	  $(call clock_tree,$$corner,CLOCK_DB=$(CLOCK_TREE_DB),$(CLOCK_SLEW_LIMIT),$(CLOCK_TREE_OUT)/clock_tree_$$corner.rpt) || exit 1; \
	  cat $(CLOCK_TREE_OUT)/clock_tree_$$corner.rpt; \
	done

# a register taken off its leaf net, and a transition limit that no tree meets, must each fail
clock-tree-test: final-db
	@mkdir -p $(CLOCK_TREE_OUT)
	sed -e '/^    - clknet_clk_core_1_1 /s/ ( [^ ]* CLK )//' $(FLOW)/final/$(DESIGN_TOP).def > $(CLOCK_TREE_OUT)/unclocked.def
	@if $(call clock_tree,slow,CLOCK_DEF=$(CLOCK_TREE_OUT)/unclocked.def,$(CLOCK_SLEW_LIMIT),$(CLOCK_TREE_OUT)/unclocked.rpt) >/dev/null; then \
	  echo "clock-tree-test: a register without a clock passed"; exit 1; fi
	@grep -q '^error: .*/CLK is reached by no clock port' $(CLOCK_TREE_OUT)/unclocked.rpt
	@if $(call clock_tree,slow,CLOCK_DB=$(FLOW)/$(FINAL_STAGE).odb,0.01,$(CLOCK_TREE_OUT)/slow_edges.rpt) >/dev/null; then \
	  echo "clock-tree-test: a transition over the limit passed"; exit 1; fi
	@grep -q '^error: clk_core: a transition of .* is over 0.010 ns' $(CLOCK_TREE_OUT)/slow_edges.rpt
	@echo "clock-tree-test: both faulty inputs failed as they should"

# on a level with early SRAM clock pins: one pin behind a slower delay gate, and a spread limit
# that no tree meets, must each fail
clock-tree-early-test: final-db
	@mkdir -p $(CLOCK_TREE_OUT)
	sed -e '/^    - clkbuf_early_sums_i1_a_clk sg13g2_/s/ sg13g2_[a-z0-9_]* / sg13g2_dlygate4sd3_1 /' \
	  $(FLOW)/final/$(DESIGN_TOP).def > $(CLOCK_TREE_OUT)/late_pin.def
	@! cmp -s $(FLOW)/final/$(DESIGN_TOP).def $(CLOCK_TREE_OUT)/late_pin.def || { echo "clock-tree-early-test: no early driver of sums_i1 A_CLK"; exit 1; }
	@if $(call clock_tree,slow,CLOCK_DEF=$(CLOCK_TREE_OUT)/late_pin.def,$(CLOCK_SLEW_LIMIT),$(CLOCK_TREE_OUT)/late_pin.rpt) >/dev/null; then \
	  echo "clock-tree-early-test: a pin outside its window passed"; exit 1; fi
	@grep '^error: sums_i1.u_macro/A_CLK: early by .* outside its window' $(CLOCK_TREE_OUT)/late_pin.rpt
	@if $(MAKE) --no-print-directory clock-tree CLOCK_TREE_CORNERS=slow CLOCK_SPREAD_LIMIT=0.01 \
	  CLOCK_TREE_OUT=$(CLOCK_TREE_OUT)/tight > /dev/null 2>&1; then \
	  echo "clock-tree-early-test: a spread over the limit passed"; exit 1; fi
	@grep '^error: clk_core: the registers. arrivals spread over .* over 0.010 ns' $(CLOCK_TREE_OUT)/tight/clock_tree_slow.rpt
	@echo "clock-tree-early-test: both faulty inputs failed as they should"

picture: place
	PICTURE_DEF=$(FLOW)/placed.def PICTURE_PNG=$(FLOW)/placed.png PICTURE_WIDTH=800 \
	  $(call view,scripts/picture.tcl,$(FLOW)/picture.log)

# the check reads a DEF; CHECK_STAGE says how far the flow has come
check = CHECK_STAGE=$(1) CHECK_DEF=$(2) FLOW_RESULTS=$(FLOW)/check $(call pnr,scripts/check_floorplan.tcl,$(3))

check-floorplan: place
	@mkdir -p $(FLOW)/check
	@$(call check,placed,$(FLOW)/placed.def,$(FLOW)/check/placed.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(FLOW)/check/placed.log; exit $$status

check-floorplan-final: final
	@mkdir -p $(FLOW)/check
	@$(call check,routed,$(FLOW)/final/$(DESIGN_TOP).def,$(FLOW)/check/final.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(FLOW)/check/final.log; exit $$status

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

# a grid whose SRAM array supply is left off the net must fail
check-supply-test: place-global
	@mkdir -p $(FLOW)/check
	sed -e '/^    - VDD ( PIN VDD )/s/ ( \* VDDARRAY! )//' $(FLOW)/4_global.def > $(FLOW)/check/supply_bad.def
	@if $(call check,global,$(FLOW)/check/supply_bad.def,$(FLOW)/check/supply_bad.log); then \
	  echo "check-supply-test: the loose supply passed"; exit 1; fi
	@grep -q '^FAIL  supply .*supply pins on no net' $(FLOW)/check/supply_bad.log
	@echo "check-supply-test: the loose supply failed as it should"

# constraints that leave the frame outputs untimed, or name a port that does not exist, must fail
constraints_check = CHECK_DB=$(FLOW)/3_grid.odb CHECK_SDC=$(1) FLOW_RESULTS=$(FLOW)/check $(call pnr,scripts/check_constraints.tcl,$(2))

check-constraints-test: grid
	@mkdir -p $(FLOW)/check
	sed -e '/^set_output_delay .*frame_outputs$$/d' $(SDC_FUNC) > $(FLOW)/check/untimed.sdc
	{ cat $(SDC_FUNC); echo 'set_input_delay -clock clk_core 1.0 [get_ports smp_absent]'; } > $(FLOW)/check/unmatched.sdc
	@if $(call constraints_check,$(FLOW)/check/untimed.sdc,$(FLOW)/check/untimed.log) >/dev/null; then \
	  echo "check-constraints-test: untimed outputs passed"; exit 1; fi
	@grep -q '^FLOW-ERROR: .* endpoints are unconstrained' $(FLOW)/check/untimed.log
	@if $(call constraints_check,$(FLOW)/check/unmatched.sdc,$(FLOW)/check/unmatched.log) >/dev/null; then \
	  echo "check-constraints-test: a pattern that matches nothing passed"; exit 1; fi
	@grep -q '^constraint matches nothing: get_ports smp_absent' $(FLOW)/check/unmatched.log
	@echo "check-constraints-test: both faulty constraint sets failed as they should"

ci-flow: place-global check-floorplan-test check-supply-test check-constraints-test check-floorplan-global

check-floorplan-global: place-global
	@mkdir -p $(FLOW)/check
	@$(call check,global,$(FLOW)/4_global.def,$(FLOW)/check/global.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(FLOW)/check/global.log; exit $$status

include ci.mk
include views.mk
include eco/eco.mk
include eco/b1.mk
include eco/ring.mk
include eco/b1_reports.mk
include levels.mk
include c.mk
include d.mk
include e.mk
include tests/scan/scan.mk
include power.mk
