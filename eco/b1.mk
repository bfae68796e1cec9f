# B1 stepping: a metal-only revision of the routed B database that holds every SRAM enable low in scan shift
# and lets the ring node wait for the core's answer where only the ring edge before its raise saw a core reset
B1 ?= build/b1
B1_RTL := $(B1)/rtl
B1_BASE_PATCH := eco/b1_scan_enable.patch
B1_PATCH := $(B1_BASE_PATCH) eco/b1_ring_reset.patch

.PHONY: b1-rtl

# the frozen RTL copied and patched; A and B keep building from rtl/
b1-rtl: $(B1_RTL)/patched.key

$(B1_RTL)/patched.key: $(wildcard rtl/*.sv) $(B1_PATCH)
	@rm -rf $(B1_RTL) && mkdir -p $(B1) && cp -r rtl $(B1_RTL)
	cd $(B1) && for patch in $(B1_PATCH); do patch -p1 --quiet < $(CURDIR)/$$patch || exit 1; done
	@cat $(wildcard rtl/*.sv) $(B1_PATCH) | sha256sum | cut -d' ' -f1 > $@
	@echo "b1-rtl: $(B1_RTL) is rtl/ with $(B1_PATCH)"

# rtl/ with the scan-enable patch alone, as B1 was before the ring node's change: C, D and E are laid
# out from it, and the ring node's change reaches their layouts as a metal change (eco/ring.mk)
B1_BASE := $(B1)/base
B1_BASE_RTL := $(B1_BASE)/rtl
.PHONY: b1-base-rtl

b1-base-rtl: $(B1_BASE_RTL)/patched.key

$(B1_BASE_RTL)/patched.key: $(wildcard rtl/*.sv) $(B1_BASE_PATCH)
	@rm -rf $(B1_BASE) && mkdir -p $(B1_BASE) && cp -r rtl $(B1_BASE_RTL)
	cd $(B1_BASE) && patch -p1 --quiet < $(CURDIR)/$(B1_BASE_PATCH)
	@cat $(wildcard rtl/*.sv) $(B1_BASE_PATCH) | sha256sum | cut -d' ' -f1 > $@
	@echo "b1-base-rtl: $(B1_BASE_RTL) is rtl/ with $(B1_BASE_PATCH)"

# the patched RTL synthesized, the reference of B1's equivalence check
B1_SYNTH := $(B1)/synth
.PHONY: b1-synth b1 b1-gds b1-picture

b1-synth: b1-rtl
	$(MAKE) synth RTL_DIR=$(B1_RTL) SYNTH_DIR=$(B1_SYNTH)

# the change on B's routed design: rewire the spares, cut the enables, route only the changed nets
# on Metal1 to Metal3 and splice their wires into B's DEF; each step reruns when its inputs change
B1_START_DEF := $(ECO)/final/$(DESIGN_TOP).def
B1_SDC_SHIFT ?= $(ECO_SDC_SHIFT)
B1_THREADS ?= 8
B1_ENV = FLOW_RESULTS=$(B1) B1_START_DEF=$(B1_START_DEF) B1_SDC_SHIFT=$(B1_SDC_SHIFT) B1_PLAN=$(B1)/plan.txt \
  B1_CONNECT_DEF=$(B1)/connect.def B1_SCRATCH_DEF=$(B1)/scratch.def B1_ANCHORS=$(B1)/anchors.txt \
  B1_ROUTED_DEF=$(B1)/routed.def B1_DEF=$(B1)/final/$(DESIGN_TOP).def DESIGN_TOP=$(DESIGN_TOP)
b1 eco-b1: THREADS = $(B1_THREADS)

# usage: $(call b1_step,name,input files,command)
define b1_step
@mkdir -p $(B1)/final $(B1)/reports
@key=$$(cat $(2) flow/setup.tcl flow/settings.tcl eco/settings.tcl $(TOOLS_MK) | sha256sum | cut -d' ' -f1); \
if [ "$$key" = "$$(cat $(B1)/$(1).key 2>/dev/null)" ]; then \
  echo "b1 $(1): inputs unchanged"; \
else \
  echo "b1 $(1): running"; rm -f $(B1)/$(1).key; start=$$(date +%s); \
  ( $(3) ) && echo $$key > $(B1)/$(1).key && echo "b1 $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

b1: b1-base-check
	$(call b1_step,connect,$(B1_START_DEF) $(B1_SDC_SHIFT) eco/b1_connect.tcl eco/ring_connect.tcl eco/spares.tcl,\
	  $(B1_ENV) B1_TAP_REPORT=$(B1)/reports/taps_before.txt $(call pnr,eco/b1_connect.tcl,$(B1)/connect.log))
	$(call b1_step,prepare,$(B1)/connect.key eco/b1_splice.py,\
	  python3 eco/b1_splice.py prepare --connect $(B1)/connect.def --plan $(B1)/plan.txt \
	  --out $(B1)/scratch.def --anchors $(B1)/anchors.txt > $(B1)/prepare.log || { cat $(B1)/prepare.log; false; })
	$(call b1_step,route,$(B1)/prepare.key eco/b1_route.tcl,\
	  $(B1_ENV) $(call pnr,eco/b1_route.tcl,$(B1)/route.log))
	$(call b1_step,splice,$(B1)/route.key eco/b1_splice.py,\
	  python3 eco/b1_splice.py splice --start $(B1_START_DEF) --connect $(B1)/connect.def --plan $(B1)/plan.txt \
	  --prepared $(B1)/scratch.def --routed $(B1)/routed.def --out $(B1)/final/$(DESIGN_TOP).def)
	$(call b1_step,final,$(B1)/splice.key eco/b1_final.tcl,\
	  $(B1_ENV) B1_TAP_REPORT=$(B1)/reports/taps_after.txt $(call pnr,eco/b1_final.tcl,$(B1)/final.log))
	@grep -h "^b1\|removed\|cut\|B1 " $(B1)/prepare.log | tail -1
	@sed -n '/^Violations left/,/^\[INFO DRT-0198/p' $(B1)/route.log | head -8
	@cat $(B1)/reports/taps_before.txt $(B1)/reports/taps_after.txt

# the GDS is streamed again only when B1's DEF or the merge script changes
b1-gds: b1
	@key=$$(cat $(B1)/final/$(DESIGN_TOP).def scripts/def_to_gds.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(B1)/final/$(DESIGN_TOP).gds ] && [ "$$key" = "$$(cat $(B1)/final/gds.key 2>/dev/null)" ]; then \
	  echo "b1-gds: inputs unchanged"; \
	else \
	  rm -f $(B1)/final/gds.key; \
	  klayout -b -r scripts/def_to_gds.py -rd def_file=$(B1)/final/$(DESIGN_TOP).def \
	    -rd gds_out=$(B1)/final/$(DESIGN_TOP).gds -rd design=$(DESIGN_TOP) -rd macros="$(SRAM_MACROS)" \
	    > $(B1)/final/gds.log 2>&1 || { cat $(B1)/final/gds.log; exit 1; }; \
	  cat $(B1)/final/gds.log; echo $$key > $(B1)/final/gds.key; \
	fi

b1-picture: b1-gds
	PICTURE_DEF=$(B1)/final/$(DESIGN_TOP).def PICTURE_PNG=$(B1)/final/$(DESIGN_TOP).png PICTURE_WIDTH=800 \
	  $(call view,scripts/picture.tcl,$(B1)/final/picture.log)
	magick $(B1)/final/$(DESIGN_TOP).png -colors 64 PNG8:$(B1)/final/$(DESIGN_TOP).png

# B1's views and clock arrivals, from its database and constraints, which source those of B and A
B1_VIEWS = VIEWS=build/views_b1 VIEW_FLOW=$(B1) VIEW_STAGE=12_b1 VIEW_TARGET=b1-gds \
  VIEW_SDC_FUNC=constraints/frdemod_b1_func.sdc VIEW_SDC_SHIFT=constraints/frdemod_b1_shift.sdc \
  VIEW_SDC_SOURCED="$(SDC_FUNC) $(ECO_SDC_FUNC) $(SDC_SHIFT) $(ECO_SDC_SHIFT)"
.PHONY: views-b1 port-clocks-b1

views-b1: b1-gds
	$(MAKE) views $(B1_VIEWS)

port-clocks-b1: b1-gds
	$(MAKE) port-clocks $(B1_VIEWS)

# the enables of B1 with B1's constraints, beside the same report of B
B1_ENABLE_PINS = ENABLE_PINS_DEF=$(B1)/final/$(DESIGN_TOP).def ENABLE_PINS_SDC_FUNC=constraints/frdemod_b1_func.sdc \
  ENABLE_PINS_SDC_SHIFT=constraints/frdemod_b1_shift.sdc ENABLE_PINS_OUT=build/checks/enable_pins_b1
