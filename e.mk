# E: the two-lane derivative, laid out by the whole flow from B1's RTL with LANES = 2 in an outline of its own
E ?= build/e
E_RTL := $(E)/rtl
E_LAYOUT_RTL := $(E)/base/rtl
E_SDC_FUNC := constraints/frdemod_e_func.sdc
E_SDC_SHIFT := constraints/frdemod_e_shift.sdc
E_SDC_SOURCED = $(SDC_FUNC) $(ECO_SDC_FUNC) $(SDC_SHIFT) $(ECO_SDC_SHIFT)
E_DEPENDS := e-rtl
E_MORE_TARGETS := check-floorplan-level-test clock-tree-test
E_PERIOD := 6.944
E_WORKLOAD_CASE := lanes2_workload
E_WORKLOAD_RUN ?= 84
E_SHIFT_RUN ?= 85
$(eval $(call level,e,E))

.PHONY: e-rtl

# B1's patched RTL with the top's lane count set to two, and the same from B1's RTL before the ring
# node's change, which E is laid out from; each copy must differ from B1's in that one line
e-rtl: $(E_RTL)/patched.key $(E_LAYOUT_RTL)/patched.key

# usage: $(call e_rtl,B1 folder,E folder)
define e_rtl
$(2)/patched.key: $(1)/patched.key
	@rm -rf $(2) && mkdir -p $$(dir $(2)) && cp -r $(1) $(2) && rm -f $(2)/patched.key
	@sed -i 's/^  parameter int LANES = 1$$$$/  parameter int LANES = 2/' $(2)/$$(DESIGN_TOP).sv
	@changed=$$$$(diff -r -x patched.key $(1) $(2) | grep -c "^[<>]"); [ "$$$$changed" = 2 ] || \
	  { echo "e-rtl: expected one line of $$(DESIGN_TOP).sv changed, found:"; diff -r -x patched.key $(1) $(2); exit 1; }
	@{ cat $(1)/patched.key; echo LANES=2; } | sha256sum | cut -d' ' -f1 > $$@
	@echo "e-rtl: $(2) is $(1) with LANES = 2"
endef
$(eval $(call e_rtl,$(B1_RTL),$(E_RTL)))
$(eval $(call e_rtl,$(B1_BASE_RTL),$(E_LAYOUT_RTL)))
