# shift power of stepping B at the typical corner, with the static drop that it implies
SHIFT_POWER ?= build/shift_power
SHIFT_NETLIST ?= $(ECO)/final/$(DESIGN_TOP).v
SHIFT_DB ?= $(ECO)/11_eco.odb
SHIFT_SPEF ?= build/views_b/spef/$(DESIGN_TOP)_typ.spef
SHIFT_SDC_B ?= $(ECO_SDC_SHIFT)
SHIFT_SEED ?= 1
SHIFT_RUN ?= 19
SHIFT_ACTIVITY = $(SHIFT_POWER)/activity

# pessimistic access power of each macro in shift: the fast corner's write-through energy on every port
# in every 40 ns cycle, plus 25%, rounded up to 0.5 mW (the rule of the func estimate, at 25 MHz)
SHIFT_MACRO_MW ?= RM_IHPSG13_2P_256x32_c2_bm_bist 3.0 RM_IHPSG13_1P_256x64_c2_bm_bist 3.0 \
  RM_IHPSG13_1P_256x48_c2_bm_bist 2.5 RM_IHPSG13_1P_256x32_c2_bm_bist 1.5

shift_power_env = SHIFT_OUT=$(SHIFT_POWER)/$(1) SHIFT_RUN=$(SHIFT_RUN) \
  SHIFT_LIBS="$(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)" SHIFT_DB=$(SHIFT_DB) SHIFT_SPEF=$(SHIFT_SPEF) SHIFT_SDC=$(SHIFT_SDC_B) \
  SHIFT_VCD=$(SHIFT_ACTIVITY)/shift.vcd SHIFT_SCOPE=$(2) SHIFT_ACCESSES=$(SHIFT_ACTIVITY)/accesses.txt \
  SHIFT_TECH_LEF=$(TECH_LEF) SHIFT_MACRO_MW="$(SHIFT_MACRO_MW)"

.PHONY: shift-power shift-power-test

# the layout's files are checked, never built, since the ECO's results are not rebuilt from here
shift-power:
	@for file in $(SHIFT_NETLIST) $(SHIFT_DB) $(SHIFT_SPEF) $(SHIFT_SDC_B); do \
	  [ -s $$file ] || { echo "shift-power: no $$file"; exit 1; }; done
	@start=$$(date +%s); \
	SIM="$(SIM)" tools/shift_activity.sh $(SHIFT_NETLIST) $(SHIFT_ACTIVITY) $(SHIFT_SEED) || exit 1; \
	$(call shift_power_env,power,scan_shift_tb/dut) $(call pnr,scripts/shift_power.tcl,$(SHIFT_POWER)/shift_power.log) || exit 1; \
	grep -q '^SHIFT POWER DONE' $(SHIFT_POWER)/shift_power.log || { tail -5 $(SHIFT_POWER)/shift_power.log; exit 1; }; \
	sed -n '/^drop /p; /^shift power table/,/^SHIFT POWER DONE/p' $(SHIFT_POWER)/shift_power.log; \
	echo "shift-power: $$(( $$(date +%s) - start )) s"

# activity read at the testbench's level, where no pin of the design matches, must stop the estimate
shift-power-test:
	@[ -s $(SHIFT_ACTIVITY)/shift.vcd ] || { echo "shift-power-test: no activity, run make shift-power first"; exit 1; }
	@if $(call shift_power_env,power_test,scan_shift_tb) $(call pnr,scripts/shift_power.tcl,$(SHIFT_POWER)/shift_power_test.log) >/dev/null; then \
	  echo "shift-power-test: the estimate ran without activity"; exit 1; fi
	@grep '^SHIFT POWER FAIL' $(SHIFT_POWER)/shift_power_test.log
	@grep -q '^SHIFT POWER FAIL: no pin took its activity' $(SHIFT_POWER)/shift_power_test.log
	@echo "shift-power-test: the estimate without activity failed as it should"
