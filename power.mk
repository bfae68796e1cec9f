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

# power of stepping A over the workload, in the streaming window and over the whole run, by group and by unit
WORKLOAD_POWER ?= build/workload_power
WORKLOAD_NETLIST ?= $(FLOW)/final/$(DESIGN_TOP).v
WORKLOAD_DB ?= $(FLOW)/10_final.odb
WORKLOAD_SPEF ?= build/views/spef/$(DESIGN_TOP)_typ.spef
WORKLOAD_SDC ?= $(SDC_FUNC)
WORKLOAD_RUN ?= 25
# the core clock's period, in the bench and in the estimate, and the bench case of the workload
WORKLOAD_PERIOD ?= 6.944
WORKLOAD_CASE ?= workload
# sign-off's power by instance, beside which the window that it covers is reported; the [power]
# tables of the configurations set sign-off to the samples window
WORKLOAD_SIGNOFF ?= build/signoff/$(DESIGN_TOP)/power/instances.tsv
WORKLOAD_SIGNOFF_WINDOW ?= samples
WORKLOAD_WINDOWS := samples run
WORKLOAD_ACTIVITY = $(WORKLOAD_POWER)/activity

# read, write and write-through energy in pJ of each macro port, typical Liberty
WORKLOAD_ACCESS_PJ ?= RM_IHPSG13_2P_256x32_c2_bm_bist {26.0 33.4 37.7} RM_IHPSG13_1P_256x64_c2_bm_bist {49.6 63.4 72.6} \
  RM_IHPSG13_1P_256x48_c2_bm_bist {37.8 48.4 55.1} RM_IHPSG13_1P_256x32_c2_bm_bist {26.0 33.4 37.7}

workload_power_env = POWER_OUT=$(WORKLOAD_POWER)/$(1) POWER_RUN=$(WORKLOAD_RUN) POWER_WINDOW=$(1) \
  POWER_LIBS="$(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)" POWER_DB=$(WORKLOAD_DB) POWER_SPEF=$(WORKLOAD_SPEF) POWER_SDC=$(WORKLOAD_SDC) \
  POWER_VCD=$(WORKLOAD_ACTIVITY)/$(1).vcd POWER_SCOPE=$(2) POWER_ACCESSES=$(WORKLOAD_ACTIVITY)/$(1)_accesses.txt \
  POWER_ACCESS_PJ="$(WORKLOAD_ACCESS_PJ)" POWER_PERIOD=$(WORKLOAD_PERIOD)

.PHONY: workload-power workload-power-test workload-power-clock-test FORCE

FORCE:

# each window's activity is simulated again only when the netlist or the bench differs from the last run's
$(WORKLOAD_ACTIVITY)/%.key: $(WORKLOAD_NETLIST) tb/frdemod_tb.sv tests/power/power_window.sv tools/workload_activity.sh FORCE
	@mkdir -p $(dir $@)
	@key=$(call content_key,$(filter-out FORCE,$^))-$(WORKLOAD_PERIOD)$(if $(filter-out workload,$(WORKLOAD_CASE)),-$(WORKLOAD_CASE)); \
	if [ -s $(WORKLOAD_ACTIVITY)/$*.vcd ] && [ "$$(cat $@ 2>/dev/null)" = "$$key" ]; then \
	  echo "workload activity ($*): netlist and bench unchanged, kept"; \
	else \
	  rm -f $@; SIM="$(SIM)" tools/workload_activity.sh $(WORKLOAD_NETLIST) $(WORKLOAD_ACTIVITY) $* $(WORKLOAD_PERIOD) $(WORKLOAD_CASE) || exit 1; \
	  echo "$$key" > $@; \
	fi

workload-power: workload-power-clock-test $(foreach window,$(WORKLOAD_WINDOWS),$(WORKLOAD_ACTIVITY)/$(window).key)
	@for file in $(WORKLOAD_NETLIST) $(WORKLOAD_DB) $(WORKLOAD_SPEF) $(WORKLOAD_SDC); do \
	  [ -s $$file ] || { echo "workload-power: no $$file"; exit 1; }; done
	@for window in $(WORKLOAD_WINDOWS); do \
	  start=$$(date +%s); \
	  $(call workload_power_env,$${window},frdemod_tb/dut) $(call pnr,scripts/workload_power.tcl,$(WORKLOAD_POWER)/$$window.log) || exit 1; \
	  grep -q '^WORKLOAD POWER DONE' $(WORKLOAD_POWER)/$$window.log || { tail -5 $(WORKLOAD_POWER)/$$window.log; exit 1; }; \
	  echo "workload-power ($$window): $$(( $$(date +%s) - start )) s"; \
	done
	@python3 scripts/register_loads.py --vcd $(WORKLOAD_ACTIVITY)/samples.vcd --scope frdemod_tb.dut \
	  --out $(WORKLOAD_POWER)/samples > $(WORKLOAD_POWER)/samples_loads.log || { tail -5 $(WORKLOAD_POWER)/samples_loads.log; exit 1; }
	@python3 scripts/register_loads.py --report $(WORKLOAD_POWER) --windows $(WORKLOAD_WINDOWS) --run $(WORKLOAD_RUN) \
	  $(if $(wildcard $(WORKLOAD_SIGNOFF)),--signoff $(WORKLOAD_SIGNOFF) --signoff-window $(WORKLOAD_SIGNOFF_WINDOW)) \
	  > $(WORKLOAD_POWER)/report.txt \
	  || { tail -5 $(WORKLOAD_POWER)/report.txt; exit 1; }
	@cat $(WORKLOAD_POWER)/report.txt
	@[ -s $(WORKLOAD_SIGNOFF) ] || echo "workload-power: no $(WORKLOAD_SIGNOFF), so no window is set beside sign-off's"

# activity read at the testbench's level, where no pin of the design matches, must stop the estimate
workload-power-test:
	@[ -s $(WORKLOAD_ACTIVITY)/samples.vcd ] || { echo "workload-power-test: no activity, run make workload-power first"; exit 1; }
	@if $(call workload_power_env,samples,frdemod_tb) POWER_OUT=$(WORKLOAD_POWER)/test \
	  $(call pnr,scripts/workload_power.tcl,$(WORKLOAD_POWER)/test.log) >/dev/null; then \
	  echo "workload-power-test: the estimate ran without activity"; exit 1; fi
	@grep '^WORKLOAD POWER FAIL' $(WORKLOAD_POWER)/test.log
	@grep -q '^WORKLOAD POWER FAIL: no pin took its activity' $(WORKLOAD_POWER)/test.log
	@echo "workload-power-test: the estimate without activity failed as it should"

# an idle flop draws the clock-pin energy of the one Liberty table whose condition holds; OpenSTA,
# which sign-off runs, adds the pin's default table on top and doubles every idle register, so the
# estimate stops on such a figure, and a Liberty whose default table also holds must fail
CLOCK_PIN_TEST = $(WORKLOAD_POWER)/clock_pin
clock_pin_env = CLOCK_PIN_LIB=$(1) CLOCK_PIN_LEFS="$(TECH_LEF) $(STDCELL_LEF)" CLOCK_PIN_PERIOD=6.944 CLOCK_PIN_SLEW=0.0966
clock_pin_check = python3 tests/power/clock_pin.py --lib $(STDCELL_LIB_TYP) --period 6.944 --slew 0.0966 --log $(1)

workload-power-clock-test:
	@mkdir -p $(CLOCK_PIN_TEST)
	@$(call clock_pin_env,$(STDCELL_LIB_TYP)) $(call pnr,tests/power/clock_pin.tcl,$(CLOCK_PIN_TEST)/kit.log)
	@$(call clock_pin_check,$(CLOCK_PIN_TEST)/kit.log)
	@python3 tests/power/clock_pin.py --lib $(STDCELL_LIB_TYP) --bad-lib $(CLOCK_PIN_TEST)/doubled.lib
	@$(call clock_pin_env,$(CLOCK_PIN_TEST)/doubled.lib) $(call pnr,tests/power/clock_pin.tcl,$(CLOCK_PIN_TEST)/doubled.log)
	@if $(call clock_pin_check,$(CLOCK_PIN_TEST)/doubled.log) > $(CLOCK_PIN_TEST)/doubled_check.log; then \
	  echo "workload-power-clock-test: a clock pin with two tables passed"; exit 1; fi
	@grep -c '^CLOCK PIN CHECK FAIL: .* with the default table' $(CLOCK_PIN_TEST)/doubled_check.log | grep -qx 2 \
	  || { cat $(CLOCK_PIN_TEST)/doubled_check.log; exit 1; }
	@echo "workload-power-clock-test: both flops with two tables failed as they should"
