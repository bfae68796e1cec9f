# E: the two-lane derivative, laid out by the whole flow from B1's RTL with LANES = 2 in an outline of its own
E ?= build/e
E_RTL := $(E)/rtl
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

# B1's patched RTL with the top's lane count set to two; the copy must differ from B1's in that one line
e-rtl: $(E_RTL)/patched.key

$(E_RTL)/patched.key: $(B1_RTL)/patched.key
	@rm -rf $(E_RTL) && mkdir -p $(E) && cp -r $(B1_RTL) $(E_RTL) && rm -f $(E_RTL)/patched.key
	@sed -i 's/^  parameter int LANES = 1$$/  parameter int LANES = 2/' $(E_RTL)/$(DESIGN_TOP).sv
	@changed=$$(diff -r -x patched.key $(B1_RTL) $(E_RTL) | grep -c "^[<>]"); [ "$$changed" = 2 ] || \
	  { echo "e-rtl: expected one line of $(DESIGN_TOP).sv changed, found:"; diff -r -x patched.key $(B1_RTL) $(E_RTL); exit 1; }
	@{ cat $(B1_RTL)/patched.key; echo LANES=2; } | sha256sum | cut -d' ' -f1 > $@
	@echo "e-rtl: $(E_RTL) is $(B1_RTL) with LANES = 2"
