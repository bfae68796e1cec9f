# views
VIEWS ?= build/views
VIEW_FLOW ?= $(FLOW)
VIEW_STAGE ?= 10_final
VIEW_TARGET ?= final
VIEW_SDC_FUNC ?= $(SDC_FUNC)
VIEW_SDC_SHIFT ?= $(SDC_SHIFT)
# constraints that the mode's files source, copied beside them
VIEW_SDC_SOURCED ?=
FINAL_DB := $(VIEW_FLOW)/$(VIEW_STAGE).odb
FINAL_DEF := $(VIEW_FLOW)/final/$(DESIGN_TOP).def
FINAL_GDS := $(VIEW_FLOW)/final/$(DESIGN_TOP).gds
FINAL_NETLIST := $(VIEW_FLOW)/final/$(DESIGN_TOP).v
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
VIEW_LIBS_typ = $(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)
VIEW_LIBS_fast = $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST)

VIEW_GDS := $(VIEWS)/gds/$(DESIGN_TOP).gds
VIEW_LEF := $(VIEWS)/lef/$(DESIGN_TOP).lef
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(DESIGN_TOP)_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spef/$(DESIGN_TOP)_$(corner).spef)
VIEW_NETLIST := $(VIEWS)/verilog/$(DESIGN_TOP).v
VIEW_SDC := $(foreach sdc,$(VIEW_SDC_SOURCED) $(VIEW_SDC_FUNC) $(VIEW_SDC_SHIFT),$(VIEWS)/sdc/$(notdir $(sdc)))
MODEL_SDC := $(VIEWS)/work/$(DESIGN_TOP)_model.sdc

# every script of a view keeps its scratch files in work/, away from the flow's results
view_env = FLOW_RESULTS=$(VIEWS)/work VIEW_THREADS=$(THREADS) VIEW_DB=$(FINAL_DB)

.PHONY: views views-gds views-lef views-liberty views-spef views-netlist views-sdc check-views signoff

views: check-views
	@cd $(VIEWS) && ls -l gds/* lef/* lib/* spef/* verilog/* sdc/* | awk '{ printf "%12d  %s\n", $$5, $$NF }'

views-gds: $(VIEW_GDS)
views-lef: $(VIEW_LEF)
views-liberty: $(VIEW_LIBERTY)
views-spef: $(VIEW_SPEF)
views-netlist: $(VIEW_NETLIST)
views-sdc: $(VIEW_SDC)

# a missing layout is built by the flow, and a view never reruns a stage by itself
$(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &:
	$(MAKE) $(VIEW_TARGET)

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_LEF): $(FINAL_DB) flow/view_abstract.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(dir $@) $(VIEWS)/logs
	$(view_env) VIEW_LEF=$@ $(call pnr,flow/view_abstract.tcl,$(VIEWS)/logs/lef.log)

# extracted by OpenROAD from the final DEF, as sign-off extracts, because the router's extraction of its
# own database read 3.6% more wire capacitance on the same layout
$(VIEW_SPEF) &: $(FINAL_DEF) flow/view_parasitics.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)/spef $(VIEWS)/logs
	$(view_env) VIEW_DEF=$(FINAL_DEF) VIEW_SPEF_DIR=$(VIEWS)/spef $(call view,flow/view_parasitics.tcl,$(VIEWS)/logs/spef.log)

# the port drivers are left out of the model's constraints, because a driving cell on the clock
# port would be counted into every arc of the model and the top would read hold too optimistically;
# sourced files are written in ahead of the file that sources them
$(MODEL_SDC): $(VIEW_SDC_SOURCED) $(VIEW_SDC_FUNC)
	@mkdir -p $(dir $@)
	cat $(filter %_func.sdc,$(VIEW_SDC_SOURCED)) $(VIEW_SDC_FUNC) \
	  | grep -v -e '^[[:space:]]*set_driving_cell' -e '^source \[file join' > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

$(VIEWS)/lib/$(DESIGN_TOP)_%.lib: $(FINAL_DB) $(VIEWS)/spef/$(DESIGN_TOP)_%.spef $(MODEL_SDC) flow/view_timing.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(dir $@) $(VIEWS)/logs
	$(view_env) VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(MODEL_SDC) \
	  VIEW_SPEF=$(VIEWS)/spef/$(DESIGN_TOP)_$*.spef VIEW_LIBERTY=$@ \
	  $(call pnr,flow/view_timing.tcl,$(VIEWS)/logs/lib_$*.log)
	@grep -E '^$* worst (setup|hold) slack' $(VIEWS)/logs/lib_$*.log

# each view is read back by the layout viewer, the SPEF of each corner against the final netlist
check-views: $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_NETLIST) $(VIEW_SDC) check-standalone check-standalone-test
	@mkdir -p $(VIEWS)/logs
	@cmp -s $(VIEW_GDS) $(FINAL_GDS) || { echo "check-views: $(VIEW_GDS) differs from $(FINAL_GDS)"; exit 1; }
	@cmp -s $(VIEW_NETLIST) $(FINAL_NETLIST) || { echo "check-views: $(VIEW_NETLIST) differs from $(FINAL_NETLIST)"; exit 1; }
	@for sdc in $(VIEW_SDC_SOURCED) $(VIEW_SDC_FUNC) $(VIEW_SDC_SHIFT); do \
	  cmp -s $$sdc $(VIEWS)/sdc/$$(basename $$sdc) || { echo "check-views: $(VIEWS)/sdc/$$(basename $$sdc) differs from $$sdc"; exit 1; }; \
	done
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  box = top.dbbox(); print(f"gds      {top.name}: {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")' $(VIEW_GDS)
	@$(view_env) VIEW_CHECK=models VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTY="$(VIEW_LIBERTY)" \
	  $(call view,flow/view_check.tcl,$(VIEWS)/logs/check_models.log)
	@grep -E '^(lef|liberty) ' $(VIEWS)/logs/check_models.log
	@$(foreach corner,$(VIEW_CORNERS),\
	  $(view_env) VIEW_CHECK=parasitics VIEW_LIBS="$(VIEW_LIBS_$(corner))" VIEW_NETLIST=$(VIEW_NETLIST) \
	    VIEW_SPEF=$(VIEWS)/spef/$(DESIGN_TOP)_$(corner).spef \
	    $(call view,flow/view_check.tcl,$(VIEWS)/logs/check_spef_$(corner).log) && \
	  grep -E '^spef ' $(VIEWS)/logs/check_spef_$(corner).log && ) true

# clock arrival at the registers of each port group, one corner a session
PORT_CLOCKS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/port_clocks/$(DESIGN_TOP)_$(corner).rpt)

.PHONY: port-clocks

port-clocks: $(PORT_CLOCKS)
	@cat $^

$(VIEWS)/port_clocks/$(DESIGN_TOP)_%.rpt: $(FINAL_DB) $(VIEW_SDC_SOURCED) $(VIEW_SDC_FUNC) scripts/port_clocks.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(dir $@) $(VIEWS)/logs
	$(view_env) VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC_FUNC) VIEW_REPORT=$@ \
	  $(call pnr,scripts/port_clocks.tcl,$(VIEWS)/logs/port_clocks_$*.log)

# standalone constraints, one file a mode and corner
# the budgets are resolved by OpenROAD, as sign-off resolves them, because the router's session takes the
# other branch of the sign-off helper, which picked other reference pins
VIEW_MODES := func shift
view_sdc_func = $(VIEW_SDC_FUNC)
view_sdc_shift = $(VIEW_SDC_SHIFT)
view_sdc_name = $(basename $(notdir $(view_sdc_$(1))))
# usage: $(call standalone_sdc,mode,corner) and $(call standalone_figures,mode,corner,committed or standalone)
standalone_sdc = $(VIEWS)/sdc/$(call view_sdc_name,$(1))_$(2).standalone.sdc
standalone_figures = $(VIEWS)/check_sdc/$(call view_sdc_name,$(1))_$(2).$(3).txt
VIEW_STANDALONE := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call standalone_sdc,$(mode),$(corner))))
VIEW_STANDALONE_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call standalone_figures,$(mode),$(corner),standalone)))

# usage: $(call sdc_check,mode,corner,constraints,kind,figures,log,more environment)
sdc_check = $(view_env) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_SDC_KIND=$(4) VIEW_FIGURES=$(5) \
  VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEWS)/spef/$(DESIGN_TOP)_$(2).spef $(7) \
  $(call view,flow/view_sdc_check.tcl,$(6))

.PHONY: views-standalone check-standalone check-standalone-test

views-standalone: $(VIEW_STANDALONE)

define standalone_rules
$(call standalone_sdc,$(1),$(2)): $(FINAL_DEF) $(VIEWS)/spef/$(DESIGN_TOP)_$(2).spef $(VIEW_SDC_SOURCED) $(view_sdc_$(1)) \
  flow/view_sdc.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $$(dir $$@) $(VIEWS)/logs
	$(view_env) VIEW_DEF=$(FINAL_DEF) VIEW_CORNER=$(2) VIEW_SDC=$(view_sdc_$(1)) \
	  VIEW_SPEF=$(VIEWS)/spef/$(DESIGN_TOP)_$(2).spef VIEW_STANDALONE=$$@ \
	  $$(call view,flow/view_sdc.tcl,$(VIEWS)/logs/standalone_$(1)_$(2).log)
	@grep '^standalone ' $(VIEWS)/logs/standalone_$(1)_$(2).log

$(call standalone_figures,$(1),$(2),committed): $(VIEW_NETLIST) $(VIEWS)/spef/$(DESIGN_TOP)_$(2).spef $(VIEW_SDC_SOURCED) \
  $(view_sdc_$(1)) flow/view_sdc_check.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $$(dir $$@) $(VIEWS)/logs
	$$(call sdc_check,$(1),$(2),$(view_sdc_$(1)),committed,$$@,$(VIEWS)/logs/check_sdc_$(1)_$(2)_committed.log)

$(call standalone_figures,$(1),$(2),standalone): $(call standalone_sdc,$(1),$(2)) $(call standalone_figures,$(1),$(2),committed)
	@mkdir -p $$(dir $$@) $(VIEWS)/logs
	@$$(call sdc_check,$(1),$(2),$$<,standalone,$$@,$(VIEWS)/logs/check_sdc_$(1)_$(2).log,\
	  VIEW_REFERENCE=$(call standalone_figures,$(1),$(2),committed)); \
	  status=$$$$?; grep -E '^(PASS|FAIL)  |figures, ' $(VIEWS)/logs/check_sdc_$(1)_$(2).log | grep -v '^PASS' ; exit $$$$status
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_rules,$(mode),$(corner)))))

# the standalone file of each mode and corner against the committed files, on the view's netlist and parasitics
check-standalone: $(VIEW_STANDALONE_CHECKS)
	@cat $^

# a standalone file with the frm_ready budget 10 ps later, one without the hold cut from the resets, and one
# that carries a clock-gating setup slack 10 ps above its own must fail
STANDALONE_TEST_SDC := $(call standalone_sdc,func,slow)
STANDALONE_TEST_REFERENCE := $(call standalone_figures,func,slow,committed)
STANDALONE_TEST_DIR := $(VIEWS)/check_sdc/test

check-standalone-test: $(STANDALONE_TEST_SDC) $(STANDALONE_TEST_REFERENCE)
	@mkdir -p $(STANDALONE_TEST_DIR)
	awk '/^set_input_delay .* -max .*\{frm_ready\}/ { $$2 = sprintf("%.6f", $$2 + 0.010) } { print }' \
	  $(STANDALONE_TEST_SDC) > $(STANDALONE_TEST_DIR)/budget.sdc
	awk '{ block = block $$0 "\n" } /\\$$/ { next } !(block ~ /^set_false_path -hold/ && block ~ /rst_core_n/) { printf "%s", block } { block = "" }' \
	  $(STANDALONE_TEST_SDC) > $(STANDALONE_TEST_DIR)/exception.sdc
	awk '/^# clock-gating checks / { $$13 = sprintf("%.6f", $$13 + 0.010) } { print }' \
	  $(STANDALONE_TEST_SDC) > $(STANDALONE_TEST_DIR)/gating.sdc
	@for case in budget exception gating; do \
	  ! cmp -s $(STANDALONE_TEST_SDC) $(STANDALONE_TEST_DIR)/$$case.sdc || { echo "check-standalone-test: the $$case case changed nothing"; exit 1; }; \
	  if $(call sdc_check,func,slow,$(STANDALONE_TEST_DIR)/$$case.sdc,standalone,$(STANDALONE_TEST_DIR)/$$case.txt,\
	    $(STANDALONE_TEST_DIR)/$$case.log,VIEW_REFERENCE=$(STANDALONE_TEST_REFERENCE)) >/dev/null; then \
	    echo "check-standalone-test: the $$case case passed"; exit 1; fi; \
	  grep '^FAIL  ' $(STANDALONE_TEST_DIR)/$$case.log; \
	done
	@grep -q '^FAIL  func slow   setup from frm_ready .* difference 0.0100 ns' $(STANDALONE_TEST_DIR)/budget.log
	@grep -q '^FAIL  func slow   hold from rst_core_n  *committed none  standalone ' $(STANDALONE_TEST_DIR)/exception.log
	@grep -q '^FAIL  func slow   setup clock gating carried .* difference 0.0100 ns' $(STANDALONE_TEST_DIR)/gating.log
	@echo "check-standalone-test: the three bad files failed as they should"

# clock-gating checks of every gate on the routed DEF and sign-off's parasitics, one session a mode and
# corner, the three corners of a mode side by side; the test session adds faults to the slow func run
GATING_OUT ?= build/checks/gating
GATING_DEF ?= $(FINAL_DEF)
GATING_SDC_FUNC ?= $(VIEW_SDC_FUNC)
GATING_SDC_SHIFT ?= $(VIEW_SDC_SHIFT)
GATING_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics
gating_lib_slow := slow_1p08V_125C
gating_lib_typ := typ_1p20V_25C
gating_lib_fast := fast_1p32V_m40C

# usage: $(call gating_session,out,def,mode,corner,constraints,spef folder,log,more environment)
gating_session = mkdir -p $(1)/work/$(3)_$(4) $(1)/logs && FLOW_RESULTS=$(1)/work/$(3)_$(4) VIEW_THREADS=$(THREADS) \
  GATING_DEF=$(2) GATING_MODE=$(3) GATING_CORNER=$(4) GATING_SDC=$(5) GATING_SPEF=$(6)/$(gating_lib_$(4)).spef \
  GATING_REPORT=$(1)/$(3)_$(4).rpt $(8) $(call view,scripts/report_gating.tcl,$(1)/logs/$(7).log)

# usage: $(call gating_report,out,def,func constraints,shift constraints,spef folder)
gating_report = status=0; for mode in func shift; do pids=; \
  [ $$mode = func ] && sdc=$(3) || sdc=$(4); \
  $(foreach corner,$(VIEW_CORNERS),( $(call gating_session,$(1),$(2),$${mode},$(corner),$$sdc,$(5),$${mode}_$(corner)) ) & pids="$$pids $$!";) \
  for pid in $$pids; do wait $$pid || status=1; done; done; \
  cat $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(1)/$(mode)_$(corner).rpt)) || status=1; \
  [ $$status -eq 0 ] && echo "GATING PASS: every gate checked in both modes at every corner" || echo "GATING FAIL"; exit $$status

# usage: $(call gating_test,out,def,func constraints,spef folder)
gating_test = $(call gating_session,$(1)/test,$(2),func,slow,$(3),$(4),test,GATING_TEST=1) && \
  grep -E '^(TEST FAIL|GATING TEST)' $(1)/test/logs/test.log

.PHONY: check-gating check-gating-test

check-gating: $(GATING_DEF) $(GATING_SDC_FUNC) $(GATING_SDC_SHIFT) scripts/report_gating.tcl
	@$(call gating_report,$(GATING_OUT),$(GATING_DEF),$(GATING_SDC_FUNC),$(GATING_SDC_SHIFT),$(GATING_SPEF_DIR))

check-gating-test: $(GATING_DEF) $(GATING_SDC_FUNC) scripts/report_gating.tcl
	@$(call gating_test,$(GATING_OUT),$(GATING_DEF),$(GATING_SDC_FUNC),$(GATING_SPEF_DIR))

# sign-off
SIGNOFF_LOGS ?= build/checks/signoff
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

# the floorplan rules on a routed design, as check-floorplan-final judges them, without a make of its own
# because a line that calls make runs even in a dry run and would leave a result in the summary
# usage: $(call signoff_floorplan,flow results,environment)
signoff_floorplan = mkdir -p $(1)/check && \
  $(2) CHECK_STAGE=routed CHECK_DEF=$(1)/final/$(DESIGN_TOP).def FLOW_RESULTS=$(1)/check \
  $(call pnr,scripts/check_floorplan.tcl,$(1)/check/final.log) && grep -E '^(PASS|FAIL|----|note)' $(1)/check/final.log

# each check runs to its end whatever the others gave, and leaves a line in the summary
# usage: $(call signoff_check,name,command)
signoff_check = @mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
  if ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  tail -3 $(SIGNOFF_LOGS)/$(1).log; \
  printf '%-4s  %-22s %6d s   %s\n' $$result $(1) $$(( $$(date +%s) - start )) $(SIGNOFF_LOGS)/$(1).log \
    | tee -a $(SIGNOFF_LOGS)/summary.txt

# the whole sign-off and the own checks of one stepping
# the spares of a layout, and on B their places in A
# usage: $(call spare_check,flow results,more options)
spare_check = python3 scripts/check_spares.py $(1)/final/$(DESIGN_TOP).def --netlist $(1)/final/$(DESIGN_TOP).v \
  --lef $(STDCELL_LEF) $(SRAM_LEF) $(2)

# usage: $(call signoff_stepping,name,configuration,flow results,floorplan environment,spare options)
define signoff_stepping
$(call signoff_check,$(1)-signoff-run,signoff run signoff/$(2).toml $(SIGNOFF_FLAGS) --out build/signoff/$(2))
$(call signoff_check,$(1)-scan-shift,SCAN_OUT=build/checks/scan_$(1) tools/scan_shift.sh $(3)/final/$(DESIGN_TOP).v)
$(call signoff_check,$(1)-scan-shift-test,SCAN_OUT=build/checks/scan_$(1) tools/scan_shift.sh --self-test $(3)/final/$(DESIGN_TOP).v)
$(call signoff_check,$(1)-hold-share,python3 scripts/hold_share.py $(3)/final/$(DESIGN_TOP).def --lef $(STDCELL_LEF))
$(call signoff_check,$(1)-hold-share-test,python3 scripts/hold_share.py --self-test $(3)/final/$(DESIGN_TOP).def --lef $(STDCELL_LEF))
$(call signoff_check,$(1)-reset-xcheck,XCHECK_OUT=build/checks/xcheck_$(1) tools/reset_xcheck.sh $(3)/final/$(DESIGN_TOP).v)
$(call signoff_check,$(1)-reset-xcheck-test,XCHECK_OUT=build/checks/xcheck_$(1) tools/reset_xcheck.sh --self-test $(3)/final/$(DESIGN_TOP).v)
$(call signoff_check,$(1)-gating,$(call gating_report,build/checks/gating_$(1),$(3)/final/$(DESIGN_TOP).def,$(strip \
  constraints/$(2)_func.sdc),constraints/$(2)_shift.sdc,build/signoff/$(2)/parasitics))
$(call signoff_check,$(1)-gating-test,$(call gating_test,build/checks/gating_$(1),$(3)/final/$(DESIGN_TOP).def,$(strip \
  constraints/$(2)_func.sdc),build/signoff/$(2)/parasitics))
$(call signoff_check,$(1)-floorplan,$(call signoff_floorplan,$(3),$(4)))
$(call signoff_check,$(1)-spares,$(call spare_check,$(3),$(5)))
$(call signoff_check,$(1)-spares-test,$(call spare_check,$(3),$(5) --self-test --out build/checks/spares_$(1)))
endef

# E's whole sign-off and own checks: the tree's rules, the enables in shift, the outline
define signoff_level_e
$(call signoff_stepping,e,frdemod_e,$(E)/flow,FLOW_LEVEL=e,--used $(E)/flow/ring/plan.txt)
$(call signoff_check,e-floorplan-test,make --no-print-directory e-check-floorplan-level-test)
$(call signoff_check,e-clock-tree,make --no-print-directory e-clock-tree CLOCK_TREE_OUT=build/checks/clock_tree_e CLOCK_SPREAD_LIMIT=0.272)
$(call signoff_check,e-enable-pins,make --no-print-directory enable-pins-e)
$(call signoff_check,e-scan-sram,$(call scan_sram_held,e,$(E)/flow/final/$(DESIGN_TOP).v))
$(call signoff_check,e-scan-sram-test,$(call scan_sram_held_test,e,$(E)/flow/final/$(DESIGN_TOP).v))
endef

.PHONY: signoff-e
signoff-e: SIGNOFF_LOGS = build/checks/signoff_e
signoff-e:
	$(MAKE) e-gds e-synth-ring
	$(MAKE) -j 3 views-e
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/summary.txt
	$(signoff_level_e)
	@echo "signoff summary:"; cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

# the views of a stepping are written three at a time, each session with its own threads
signoff:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) -j 3 views
	$(MAKE) eco-gds
	$(MAKE) -j 3 views-b
	$(MAKE) b1-synth
	$(MAKE) b1-gds
	$(MAKE) -j 3 views-b1
	$(MAKE) c-gds c-synth-ring
	$(MAKE) -j 3 views-c
	$(MAKE) d-gds d-synth-ring
	$(MAKE) -j 3 views-d
	$(MAKE) e-gds e-synth-ring
	$(MAKE) -j 3 views-e
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/summary.txt
	$(call signoff_stepping,a,frdemod,$(FLOW),)
	$(call signoff_stepping,b,frdemod_b,$(ECO),CHECK_REFERENCE_DEF=$(ECO_START_DEF),--reference $(ECO_START_DEF))
	$(call signoff_stepping,b1,frdemod_b1,$(B1),CHECK_REFERENCE_DEF=$(B1_START_DEF),--reference $(B1_START_DEF) --used $(B1)/plan.txt)
	$(call signoff_check,b1-base,make --no-print-directory b1-base-check)
	$(call signoff_check,b1-base-test,make --no-print-directory b1-base-check-test)
	$(call signoff_check,b1-masks,make --no-print-directory b1-masks)
	$(call signoff_check,b1-enable-pins,make --no-print-directory enable-pins $(B1_ENABLE_PINS))
	$(call signoff_check,b1-scan-sram,$(call scan_sram_held,b1,$(B1)/final/$(DESIGN_TOP).v))
	$(call signoff_check,b1-scan-sram-test,$(call scan_sram_held_test,b1,$(B1)/final/$(DESIGN_TOP).v))
	$(call signoff_check,b-scan-sram-open,$(call scan_sram_open,b,$(ECO)/final/$(DESIGN_TOP).v))
	$(call signoff_check,b1-rtl-sram,make --no-print-directory check-men-rtl)
	$(call signoff_check,b1-rtl-sram-test,make --no-print-directory check-men-rtl-test)
	$(call signoff_check,b1-release,make --no-print-directory b1-release-check)
	$(call signoff_check,b1-release-test,make --no-print-directory b1-release-check-test)
	$(call signoff_stepping,c,frdemod_c,$(C)/flow,FLOW_LEVEL=c,--used $(C)/flow/ring/plan.txt)
	$(call signoff_check,c-floorplan-test,make --no-print-directory c-check-floorplan-level-test)
	$(call signoff_check,c-clock-tree,make --no-print-directory c-clock-tree CLOCK_TREE_OUT=build/checks/clock_tree_c)
	$(call signoff_check,c-enable-pins,make --no-print-directory enable-pins-c)
	$(call signoff_check,c-scan-sram,$(call scan_sram_held,c,$(C)/flow/final/$(DESIGN_TOP).v))
	$(call signoff_check,c-scan-sram-test,$(call scan_sram_held_test,c,$(C)/flow/final/$(DESIGN_TOP).v))
	$(call signoff_check,sram-gate-function-test,make --no-print-directory check-men-function-test)
	$(call signoff_stepping,d,frdemod_d,$(D)/flow,FLOW_LEVEL=d CHECK_REFERENCE_DEF=$(B1)/final/$(DESIGN_TOP).def,--used $(D)/flow/ring/plan.txt)
	$(call signoff_check,d-constraints,make --no-print-directory d-constraints-check)
	$(call signoff_check,d-constraints-test,make --no-print-directory d-constraints-check-test)
	$(call signoff_check,d-floorplan-test,make --no-print-directory d-check-floorplan-test)
	$(call signoff_check,d-tree,make --no-print-directory d-tree)
	$(call signoff_check,d-tree-test,make --no-print-directory d-tree-test)
	$(call signoff_check,d-enable-pins,make --no-print-directory enable-pins-d)
	$(call signoff_check,d-scan-sram,$(call scan_sram_held,d,$(D)/flow/final/$(DESIGN_TOP).v))
	$(call signoff_check,d-scan-sram-test,$(call scan_sram_held_test,d,$(D)/flow/final/$(DESIGN_TOP).v))
	$(signoff_level_e)
	@echo "signoff summary:"; cat $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt
