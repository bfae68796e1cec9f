# B1 reports: the SRAM enables with the spares and scan_en nets near them
B1_REPORT_TARGETS := enable-pins enable-pins-test
$(B1_REPORT_TARGETS): THREADS = 4

.PHONY: $(B1_REPORT_TARGETS)

# enable pins, one corner a session with both modes
ENABLE_PINS_DEF ?= $(ECO)/final/$(DESIGN_TOP).def
ENABLE_PINS_SDC_FUNC ?= $(ECO_SDC_FUNC)
ENABLE_PINS_SDC_SHIFT ?= $(ECO_SDC_SHIFT)
ENABLE_PINS_CORNERS ?= slow typ fast
# extracted in the session, or a folder of sign-off SPEF files named by library corner
ENABLE_PINS_PARASITICS ?= extracted
ENABLE_PINS_REACH ?= 60
ENABLE_PINS_FANOUT_LIMIT ?= 8
ENABLE_PINS_OUT ?= build/checks/enable_pins

# usage: $(call enable_pins,corner,def,report)
enable_pins = mkdir -p $(ENABLE_PINS_OUT)/work $(dir $(3)) && FLOW_RESULTS=$(ENABLE_PINS_OUT)/work \
  ENABLE_CORNER=$(1) ENABLE_DEF=$(2) ENABLE_SDC_FUNC=$(ENABLE_PINS_SDC_FUNC) ENABLE_SDC_SHIFT=$(ENABLE_PINS_SDC_SHIFT) \
  ENABLE_PARASITICS=$(ENABLE_PINS_PARASITICS) ENABLE_REACH=$(ENABLE_PINS_REACH) \
  ENABLE_FANOUT_LIMIT=$(ENABLE_PINS_FANOUT_LIMIT) ENABLE_REPORT=$(3) \
  $(call pnr,scripts/enable_pins.tcl,$(basename $(3)).log)

enable-pins: $(ENABLE_PINS_DEF) $(ENABLE_PINS_SDC_FUNC) $(ENABLE_PINS_SDC_SHIFT)
	@for corner in $(ENABLE_PINS_CORNERS); do \
	  start=$$(date +%s); \
	  $(call enable_pins,$$corner,$(ENABLE_PINS_DEF),$(ENABLE_PINS_OUT)/enable_pins_$$corner.rpt) || exit 1; \
	  cat $(ENABLE_PINS_OUT)/enable_pins_$$corner.rpt; \
	  echo "$$corner: $$(( $$(date +%s) - start )) s"; echo; \
	done
	@echo "ENABLE PINS DONE"

# a layout in which the A_MEN pin of sums_q1 is on no net must fail
enable-pins-test: $(ENABLE_PINS_DEF) $(ENABLE_PINS_SDC_FUNC) $(ENABLE_PINS_SDC_SHIFT)
	@mkdir -p $(ENABLE_PINS_OUT)/test
	sed -e 's/ ( sums_q1\.u_macro A_MEN )//' $(ENABLE_PINS_DEF) > $(ENABLE_PINS_OUT)/test/loose_enable.def
	@! cmp -s $(ENABLE_PINS_DEF) $(ENABLE_PINS_OUT)/test/loose_enable.def || { echo "enable-pins-test: the pin was left on its net"; exit 1; }
	@if $(call enable_pins,slow,$(ENABLE_PINS_OUT)/test/loose_enable.def,$(ENABLE_PINS_OUT)/test/loose_enable.rpt) >/dev/null; then \
	  echo "enable-pins-test: an enable on no net passed"; exit 1; fi
	@grep '^error: ' $(ENABLE_PINS_OUT)/test/loose_enable.rpt
	@grep -q '^error: sums_q1.u_macro/A_MEN is on no net$$' $(ENABLE_PINS_OUT)/test/loose_enable.rpt
	@echo "enable-pins-test: the loose enable failed as it should"
