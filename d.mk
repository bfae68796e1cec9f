# D: the 172.8 MHz speed grade of B1, laid out by the whole flow from B1's RTL in A's outline with B1's pins
D ?= build/d
D_RTL := $(D)/rtl
D_LAYOUT_RTL := $(D)/base/rtl
D_SDC_FUNC := constraints/frdemod_d_func.sdc
D_SDC_SHIFT := constraints/frdemod_d_shift.sdc
# the files that D's shift constraints source
D_SDC_SOURCED := constraints/frdemod_b1_shift.sdc $(ECO_SDC_SHIFT) $(SDC_SHIFT)
# D's functional constraints are generated, flat, from B1's with the period of clk_core changed
D_SDC_BASE := constraints/frdemod_b1_func.sdc
D_SDC_GENERATE = python3 scripts/level_sdc.py $(D_SDC_BASE) --variable core_period --old 6.944 --new $(1) \
  --title "D: B1's constraints with clk_core at 5.787 ns (172.8 MHz), the only change"
D_DEPENDS := b1 d-rtl
D_MORE_TARGETS := clock-tree-test clock-tree-early-test check-constraints-test
# D takes B1's socket, so its floorplan copies the pins of B1's routed layout
D_MORE_SETTINGS = FUNC_SDC=$(D_SDC_FUNC) PIN_DEF=$(B1)/final/$(DESIGN_TOP).def
D_PERIOD := 5.787

.PHONY: d-rtl

# B1's patched RTL, with D's own changes where a path report shows that the flow cannot close a path,
# and the same from B1's RTL before the ring node's change, which D is laid out from
D_PATCHES := $(sort $(wildcard flow/d_*.patch))
d-rtl: $(D_RTL)/patched.key $(D_LAYOUT_RTL)/patched.key

# usage: $(call d_rtl,B1 folder,D folder)
define d_rtl
$(2)/patched.key: $(1)/patched.key $$(D_PATCHES)
	@rm -rf $(2) && mkdir -p $$(dir $(2)) && cp -r $(1) $(2) && rm -f $(2)/patched.key
	@for patch in $$(D_PATCHES); do (cd $$(dir $(2)) && patch -p1 --quiet < $$(CURDIR)/$$$$patch) || exit 1; done
	@cat $(1)/patched.key $$(D_PATCHES) | sha256sum | cut -d' ' -f1 > $$@
	@echo "d-rtl: $(2) is $(1)$$(if $$(D_PATCHES), with $$(D_PATCHES))"
endef
$(eval $(call d_rtl,$(B1_RTL),$(D_RTL)))
$(eval $(call d_rtl,$(B1_BASE_RTL),$(D_LAYOUT_RTL)))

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
	@$(call path_classes,DB=$(D)/flow/11_ring.odb,extracted,$(D)/classes/d_routed.rpt)
	@grep -E '^(#|class|failing)' $(D)/classes/d_global.rpt $(D)/classes/d_routed.rpt

# D's tree: the registers' spread within A's 0.272 ns and each early SRAM pin inside its window,
# which the tree report checks at the slow corner, with the typical corner's transition at each pin
D_CLOCK_TREE_OUT := build/checks/clock_tree_d
.PHONY: d-tree d-tree-test
d-tree:
	$(MAKE) --no-print-directory d-clock-tree CLOCK_TREE_OUT=$(D_CLOCK_TREE_OUT) CLOCK_SPREAD_LIMIT=0.272

# an early SRAM pin behind a slower delay gate, and a spread limit that no tree meets, must each fail
d-tree-test:
	$(MAKE) --no-print-directory d-clock-tree-early-test CLOCK_TREE_OUT=$(D_CLOCK_TREE_OUT)

# the runs that the own power estimates of D are recorded under
D_WORKLOAD_RUN ?= 57
D_SHIFT_RUN ?= 62
$(eval $(call level,d,D))

# D's functional constraints written again from B1's, and the check that the committed file is current,
# with the generator's own failure on a period that B1's constraints do not set
.PHONY: d-constraints d-constraints-check d-constraints-check-test
d-constraints:
	$(call D_SDC_GENERATE,5.787) > $(D_SDC_FUNC)

d-constraints-check:
	@mkdir -p build/checks
	@$(call D_SDC_GENERATE,5.787) > build/checks/frdemod_d_func.sdc
	@cmp $(D_SDC_FUNC) build/checks/frdemod_d_func.sdc || { echo "d-constraints-check: $(D_SDC_FUNC) is not current"; exit 1; }
	@echo "d-constraints-check: $(D_SDC_FUNC) is B1's constraints with clk_core at 5.787 ns"

d-constraints-check-test:
	@mkdir -p build/checks
	@if python3 scripts/level_sdc.py $(D_SDC_BASE) --variable core_period --old 5.787 --new 6.944 --title test \
	  > build/checks/level_sdc_test.sdc 2> build/checks/level_sdc_test.log; then \
	  echo "d-constraints-check-test: a period that the constraints do not set passed"; exit 1; fi
	@grep -q "stands 0 times" build/checks/level_sdc_test.log
	@$(call D_SDC_GENERATE,5.788) > build/checks/frdemod_d_func_bad.sdc
	@if cmp -s $(D_SDC_FUNC) build/checks/frdemod_d_func_bad.sdc; then \
	  echo "d-constraints-check-test: another period compared equal"; exit 1; fi
	@echo "d-constraints-check-test: the absent period and the changed file both failed as they should"
