# D: the 172.8 MHz speed grade of B1, laid out by the whole flow from B1's RTL in A's outline with B1's pins
D ?= build/d
D_RTL := $(D)/rtl
D_SDC_FUNC := constraints/frdemod_d_func.sdc
D_SDC_SHIFT := constraints/frdemod_d_shift.sdc
# the files that D's constraints read as text
D_SDC_SOURCED := constraints/frdemod_b1_func.sdc $(ECO_SDC_FUNC) $(SDC_FUNC) constraints/frdemod_b1_shift.sdc \
  $(ECO_SDC_SHIFT) $(SDC_SHIFT)
D_SETTINGS = FLOW=$(D)/flow RTL_DIR=$(D_RTL) SYNTH_DIR=$(D)/synth NETLIST=$(D)/synth/$(DESIGN_TOP).v \
  SDC_FUNC=$(D_SDC_FUNC) SDC_SHIFT=$(D_SDC_SHIFT) FUNC_SDC=$(D_SDC_FUNC) FLOW_LEVEL=d PIN_DEF=$(B1)/final/$(DESIGN_TOP).def

.PHONY: d-rtl

# B1's patched RTL, with D's own changes where a path report shows that the flow cannot close a path
D_PATCHES := $(sort $(wildcard flow/d_*.patch))
d-rtl: $(D_RTL)/patched.key

$(D_RTL)/patched.key: $(B1_RTL)/patched.key $(D_PATCHES)
	@rm -rf $(D_RTL) && mkdir -p $(D) && cp -r $(B1_RTL) $(D_RTL) && rm -f $(D_RTL)/patched.key
	@for patch in $(D_PATCHES); do (cd $(D) && patch -p1 --quiet < $(CURDIR)/$$patch) || exit 1; done
	@cat $(B1_RTL)/patched.key $(D_PATCHES) | sha256sum | cut -d' ' -f1 > $@
	@echo "d-rtl: $(D_RTL) is $(B1_RTL)$(if $(D_PATCHES), with $(D_PATCHES))"

D_TARGETS := $(addprefix d-,synth floorplan place-global spares stitch place cts route-global route final-db gds final timing \
  clock-tree clock-tree-test picture check-floorplan check-floorplan-final check-floorplan-test check-supply-test \
  check-floorplan-global check-constraints-test)
.PHONY: $(D_TARGETS)

# D takes B1's socket, so its floorplan copies the pins of B1's routed layout
$(D_TARGETS): d-%: b1 d-rtl
	$(MAKE) --no-print-directory $* $(D_SETTINGS)

# setup endpoints by class of path at the slow corner: B1's routed layout timed at D's clock, which
# decides the SRAM offsets and any change of the RTL, and D's own layout at global route and routed
# usage: $(call path_classes,DEF= or DB= layout,parasitics,report)
path_classes = CLASS_$(1) CLASS_SDC=$(D_SDC_FUNC) CLASS_PARASITICS=$(2) CLASS_NEAR=0.3 CLASS_REPORT=$(3) \
  FLOW_RESULTS=$(D)/classes $(call pnr,scripts/path_classes.tcl,$(basename $(3)).log)
.PHONY: d-classes-b1 d-classes
d-classes-b1 d-classes: THREADS = $(LAYOUT_THREADS)

d-classes-b1: b1
	@mkdir -p $(D)/classes
	@$(call path_classes,DEF=$(B1)/final/$(DESIGN_TOP).def,extracted,$(D)/classes/b1_at_d.rpt)
	@cat $(D)/classes/b1_at_d.rpt

d-classes: d-final-db
	@mkdir -p $(D)/classes
	@$(call path_classes,DB=$(D)/flow/8_route_global.odb,global,$(D)/classes/d_global.rpt)
	@$(call path_classes,DB=$(D)/flow/10_final.odb,extracted,$(D)/classes/d_routed.rpt)
	@grep -E '^(#|class|failing)' $(D)/classes/d_global.rpt $(D)/classes/d_routed.rpt
