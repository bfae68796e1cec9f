# B1 reports: the SRAM enables with the spares and scan_en nets near them, and the digests of B
B1_REPORT_TARGETS := enable-pins enable-pins-test b1-base-digest b1-base-check b1-base-check-test b1-masks \
  b1-release-digest b1-release-check b1-release-check-test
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

# digests of release 1.2's B: the DEF byte for byte, the GDS layer by layer
DIGEST = $(or $(PYTHON_EXE),python3) scripts/layout_digest.py
B_RELEASE_DIGEST := eco/b_release_1_2.digest
B1_BASE_DEF ?= $(ECO)/final/$(DESIGN_TOP).def
B1_BASE_GDS ?= $(ECO)/final/$(DESIGN_TOP).gds
B1_BASE_OUT ?= build/checks/b1_base
B1_MASKS_BEFORE ?= $(B1_BASE_GDS)
B1_MASKS_AFTER ?= $(B1)/final/$(DESIGN_TOP).gds
B1_MASKS_MAY_DIFFER ?= Metal1 Via1 Metal2 Via2 Metal3

# written once from the build of a clean clone of release 1.2, such as make b1-base-digest B1_RELEASE_BUILD=CLONE/build
b1-base-digest:
	@test -n "$(B1_RELEASE_BUILD)" || { echo "b1-base-digest: set B1_RELEASE_BUILD to the build folder of release 1.2"; exit 1; }
	$(DIGEST) write --def $(B1_RELEASE_BUILD)/eco/final/$(DESIGN_TOP).def --gds $(B1_RELEASE_BUILD)/eco/final/$(DESIGN_TOP).gds \
	  --out $(B_RELEASE_DIGEST) \
	  --how "through make b1-base-digest from build/eco/final of a clean clone of release 1.2 (commit 1c74f64)"

# the rebuilt B against the release, before B1 is built on it
b1-base-check: $(if $(filter $(ECO)/final/$(DESIGN_TOP).def,$(B1_BASE_DEF)),eco-gds) $(B_RELEASE_DIGEST)
	@$(DIGEST) check $(B_RELEASE_DIGEST) --def $(B1_BASE_DEF) --gds $(B1_BASE_GDS) \
	  || { echo "b1-base-check: FAIL, $(B1_BASE_DEF) and $(B1_BASE_GDS) are not release 1.2's B"; exit 1; }
	@echo "b1-base-check: the DEF and every GDS layer equal release 1.2's B"

# a DEF with one coordinate changed and a GDS with a square added on Metal4 must fail the check, and the
# second also the mask comparison; a GDS with its shapes in reverse order must pass
b1-base-check-test: $(if $(filter $(ECO)/final/$(DESIGN_TOP).def,$(B1_BASE_DEF)),eco-gds) $(B_RELEASE_DIGEST)
	@mkdir -p $(B1_BASE_OUT)
	sed -e '/^    - spare_sums_i1_and2_0 /s/PLACED ( \([0-9]*\)0 /PLACED ( \11 /' $(B1_BASE_DEF) > $(B1_BASE_OUT)/moved.def
	@! cmp -s $(B1_BASE_DEF) $(B1_BASE_OUT)/moved.def || { echo "b1-base-check-test: the coordinate was not changed"; exit 1; }
	@if $(DIGEST) check $(B_RELEASE_DIGEST) --def $(B1_BASE_OUT)/moved.def --gds $(B1_BASE_GDS) > $(B1_BASE_OUT)/moved.log; then \
	  echo "b1-base-check-test: a changed DEF passed"; exit 1; fi
	@grep '^FAIL' $(B1_BASE_OUT)/moved.log
	@grep -q '^FAIL  def ' $(B1_BASE_OUT)/moved.log
	$(DIGEST) mutate $(B1_BASE_GDS) $(B1_BASE_OUT)/reversed.gds --reverse
	@$(DIGEST) check $(B_RELEASE_DIGEST) --def $(B1_BASE_DEF) --gds $(B1_BASE_OUT)/reversed.gds > $(B1_BASE_OUT)/reversed.log \
	  || { cat $(B1_BASE_OUT)/reversed.log; echo "b1-base-check-test: a GDS in another order failed"; exit 1; }
	$(DIGEST) mutate $(B1_BASE_GDS) $(B1_BASE_OUT)/metal4.gds --layer 50/0
	@if $(DIGEST) check $(B_RELEASE_DIGEST) --def $(B1_BASE_DEF) --gds $(B1_BASE_OUT)/metal4.gds > $(B1_BASE_OUT)/metal4.log; then \
	  echo "b1-base-check-test: a changed GDS passed"; exit 1; fi
	@grep '^FAIL' $(B1_BASE_OUT)/metal4.log
	@grep -q '^FAIL  layer 50/0 Metal4.drawing differs$$' $(B1_BASE_OUT)/metal4.log
	@test $$(grep -c '^FAIL' $(B1_BASE_OUT)/metal4.log) -eq 1
	@if $(DIGEST) compare $(B1_BASE_GDS) $(B1_BASE_OUT)/metal4.gds --may-differ $(B1_MASKS_MAY_DIFFER) > $(B1_BASE_OUT)/masks.log; then \
	  echo "b1-base-check-test: a change on Metal4 passed the mask comparison"; exit 1; fi
	@grep -q '^FAIL  layer 50/0 Metal4.drawing differs, and only ' $(B1_BASE_OUT)/masks.log
	@echo "b1-base-check-test: the changed DEF and GDS failed and the reordered GDS passed, as they should"

# the layers in which B1 differs from B, of which only the metal-only layers may
b1-masks: $(B1_MASKS_BEFORE) $(B1_MASKS_AFTER)
	@$(DIGEST) compare $(B1_MASKS_BEFORE) $(B1_MASKS_AFTER) --may-differ $(B1_MASKS_MAY_DIFFER)

# B1 as built for release 1.8, the first with the ring node's change, so that a later level is seen
# to leave it as it was
B1_RELEASE_DIGEST := eco/b1_release_1_8.digest
B1_RELEASE_OUT ?= build/checks/b1_release

# written once from the build of commit af51d70, such as make b1-release-digest B1_RELEASE_BUILD=build
b1-release-digest:
	@test -n "$(B1_RELEASE_BUILD)" || { echo "b1-release-digest: set B1_RELEASE_BUILD to the build folder of commit af51d70"; exit 1; }
	$(DIGEST) write --def $(B1_RELEASE_BUILD)/b1/final/$(DESIGN_TOP).def --gds $(B1_RELEASE_BUILD)/b1/final/$(DESIGN_TOP).gds \
	  --out $(B1_RELEASE_DIGEST) \
	  --how "through make b1-release-digest from build/b1/final of a build of commit af51d70, whose B1 inputs release 1.8 keeps"

b1-release-check: b1-gds $(B1_RELEASE_DIGEST)
	@$(DIGEST) check $(B1_RELEASE_DIGEST) --def $(B1)/final/$(DESIGN_TOP).def --gds $(B1)/final/$(DESIGN_TOP).gds \
	  || { echo "b1-release-check: FAIL, B1 is not release 1.8's"; exit 1; }
	@echo "b1-release-check: B1's DEF byte for byte and every GDS layer equal release 1.8's"

# a B1 DEF with one spare moved by a database unit must fail
b1-release-check-test: b1-gds $(B1_RELEASE_DIGEST)
	@mkdir -p $(B1_RELEASE_OUT)
	sed -e '/^    - spare_sums_i1_and2_0 /s/PLACED ( \([0-9]*\)0 /PLACED ( \11 /' $(B1)/final/$(DESIGN_TOP).def > $(B1_RELEASE_OUT)/moved.def
	@! cmp -s $(B1)/final/$(DESIGN_TOP).def $(B1_RELEASE_OUT)/moved.def || { echo "b1-release-check-test: the coordinate was not changed"; exit 1; }
	@if $(DIGEST) check $(B1_RELEASE_DIGEST) --def $(B1_RELEASE_OUT)/moved.def --gds $(B1)/final/$(DESIGN_TOP).gds > $(B1_RELEASE_OUT)/moved.log; then \
	  echo "b1-release-check-test: a changed DEF passed"; exit 1; fi
	@grep -q '^FAIL  def ' $(B1_RELEASE_OUT)/moved.log
	@echo "b1-release-check-test: the moved spare failed as it should"
