# B stepping: a timing ECO on the routed A database
ECO ?= build/eco
ECO_SDC_FUNC ?= constraints/frdemod_b_func.sdc
ECO_SDC_SHIFT ?= constraints/frdemod_b_shift.sdc
ECO_START_DB := $(FLOW)/10_final.odb
ECO_START_DEF := $(FLOW)/final/$(DESIGN_TOP).def
ECO_THREADS ?= 8
ECO_TARGETS := eco eco-gds eco-picture check-floorplan-eco check-reference-test
$(ECO_TARGETS): THREADS = $(ECO_THREADS)

.PHONY: $(ECO_TARGETS) views-b port-clocks-b

# a stage reruns only when the hash of its inputs differs from the one it last ran with
# usage: $(call eco_stage,name,input files,script,environment)
define eco_stage
@mkdir -p $(ECO)
@key=$$(cat $(2) flow/setup.tcl flow/settings.tcl $(TOOLS_MK) | sha256sum | cut -d' ' -f1); \
if [ -f $(ECO)/$(1).odb ] && [ "$$key" = "$$(cat $(ECO)/$(1).key 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  echo "$(1): running $(3)"; rm -f $(ECO)/$(1).key; \
  start=$$(date +%s); \
  $(4) FLOW_RESULTS=$(ECO) $(call pnr,$(3),$(ECO)/$(1).log) && echo $$key > $(ECO)/$(1).key && \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

eco: final-db
	$(call eco_stage,11_eco,$(FLOW)/10_final.key eco/eco.tcl eco/settings.tcl $(SDC_FUNC) $(ECO_SDC_FUNC),eco/eco.tcl,\
	  ECO_START=$(ECO_START_DB) ECO_SDC=$(ECO_SDC_FUNC))

# the GDS is streamed again only when the final DEF or the merge script changes
eco-gds: eco
	@key=$$(cat $(ECO)/final/$(DESIGN_TOP).def scripts/def_to_gds.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO)/final/$(DESIGN_TOP).gds ] && [ "$$key" = "$$(cat $(ECO)/final/gds.key 2>/dev/null)" ]; then \
	  echo "eco-gds: inputs unchanged"; \
	else \
	  rm -f $(ECO)/final/gds.key; \
	  klayout -b -r scripts/def_to_gds.py -rd def_file=$(ECO)/final/$(DESIGN_TOP).def \
	    -rd gds_out=$(ECO)/final/$(DESIGN_TOP).gds -rd design=$(DESIGN_TOP) -rd macros="$(SRAM_MACROS)" \
	    > $(ECO)/final/gds.log 2>&1 || { cat $(ECO)/final/gds.log; exit 1; }; \
	  cat $(ECO)/final/gds.log; echo $$key > $(ECO)/final/gds.key; \
	fi

eco-picture: eco-gds
	PICTURE_DEF=$(ECO)/final/$(DESIGN_TOP).def PICTURE_PNG=$(ECO)/final/$(DESIGN_TOP).png PICTURE_WIDTH=800 \
	  $(call view,scripts/picture.tcl,$(ECO)/final/picture.log)
	magick $(ECO)/final/$(DESIGN_TOP).png -colors 64 PNG8:$(ECO)/final/$(DESIGN_TOP).png

# the B views and clock arrivals, from the ECO's database and B's constraints, which source A's
ECO_VIEWS = VIEWS=build/views_b VIEW_FLOW=$(ECO) VIEW_STAGE=11_eco VIEW_TARGET=eco-gds \
  VIEW_SDC_FUNC=$(ECO_SDC_FUNC) VIEW_SDC_SHIFT=$(ECO_SDC_SHIFT) VIEW_SDC_SOURCED="$(SDC_FUNC) $(SDC_SHIFT)"

views-b: eco-gds
	$(MAKE) views $(ECO_VIEWS)

port-clocks-b: eco-gds
	$(MAKE) port-clocks $(ECO_VIEWS)

# the floorplan rules on the ECO's layout, with every macro held to its place in A
check-floorplan-eco: eco
	@mkdir -p $(ECO)/check
	@CHECK_REFERENCE_DEF=$(ECO_START_DEF) $(call check,routed,$(ECO)/final/$(DESIGN_TOP).def,$(ECO)/check/final.log); status=$$?; \
	  grep -E '^(PASS|FAIL|----|note)' $(ECO)/check/final.log; exit $$status

# a start in which cal_curve stands elsewhere and turned must fail the ECO's layout
check-reference-test: eco
	@mkdir -p $(ECO)/check
	sed -e '/ cal_curve.u_macro RM_/s/( \([0-9]*\) \([0-9]*\) ) N ;/( \1 1 ) FN ;/' $(ECO_START_DEF) > $(ECO)/check/reference_bad.def
	@if CHECK_REFERENCE_DEF=$(ECO)/check/reference_bad.def $(call check,routed,$(ECO)/final/$(DESIGN_TOP).def,$(ECO)/check/reference_bad.log); then \
	  echo "check-reference-test: the moved macro passed"; exit 1; fi
	@grep -q '^FAIL  reference    cal_curve R0 at .*, the start has MY at' $(ECO)/check/reference_bad.log
	@echo "check-reference-test: the moved macro failed as it should"
