PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# tools
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR_EXE ?= laypnr
SIM ?= poppy sim
VERILATE ?= poppy verilate
VIEW_EXE ?= openroad
THREADS ?= 4

# a Tcl script in the router or in the layout viewer, with its log; the tail of the log shows on failure
pnr = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }
view = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); false; }

# kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STDCELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LIB_TYP := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_LIB_FAST := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

# design
DESIGN_TOP := frdemod
RTL_DIR ?= rtl
RTL_FILES := rtl/frd_pkg.sv $(filter-out rtl/frd_pkg.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
RTL_PARAMETERS ?=
FUNC_SDC := constraints/frdemod_func.sdc
SHIFT_SDC := constraints/frdemod_shift.sdc
SDC_HELPER_DIR := /opt/signoff

# synthesis
# clock gates are instantiated in the RTL and stay, scan flops come with the layout, and delay cells are left to hold repair
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SOURCES = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))
SYNTH_SETTINGS = $(FUNC_SDC) tools/synth.tcl $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)
SYNTH = env \
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_OUT=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(STDCELL_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_RTL="$(SYNTH_SOURCES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	$(GATESYN) tools/synth.tcl

# equivalence
# the reference is built from the copy of the RTL that synthesis read, also for the netlist of the layout
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR = $(realpath $(PROJECT_DIR)/build)/synth/equiv/$(EQ_NAME)
EQ_BUDGET_S ?= 3600
EQ_CLOCKS := clk_core clk_ring
EQ_SCAN_OUTPUTS := scan_out
EQ_CONSTANTS := scan_en=0
EQ_REF = $(EQ_DIR)/in/ref.v
EQ_REF_FLAGS = $(if $(filter 1,$(EQ_SCAN)),--remove-port $(EQ_SCAN_OUTPUTS))
EQ_INPUTS = $(SYNTH_SOURCES) $(EQ_NETLIST) tools/equiv_job.py $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)
EQ_REFERENCE = $(GATESYN) ref --top $(DESIGN_TOP) --names flat \
	$(addprefix --lib ,$(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW)) \
	$(addprefix -G ,$(RTL_PARAMETERS)) \
	$(EQ_REF_FLAGS) --findings $(EQ_REF).findings -o $(EQ_REF) $(SYNTH_SOURCES)
EQ_JOB = python3 tools/equiv_job.py \
	--out $(EQ_DIR) --top $(DESIGN_TOP) --netlist $(EQ_NETLIST) --ref $(EQ_REF) \
	--stages $(SYNTH_DIR)/stages --liberty $(STDCELL_LIB_SLOW) $(SRAM_LIB_SLOW) \
	--clocks $(EQ_CLOCKS) --budget $(EQ_BUDGET_S) --threads $(THREADS) \
	$(if $(filter 1,$(EQ_SCAN)),--remove-ports $(EQ_SCAN_OUTPUTS) --constants $(EQ_CONSTANTS))
EQUIV = cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# a stage runs again only when the content of its inputs differs from the last run that finished
content_key = $$(cat $(1) | sha256sum | cut -c1-32)

.PHONY: synth equiv

# the RTL is copied first, so that files edited during a run cannot mix into it
synth:
	@cd $(PROJECT_DIR) && mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/next && mkdir -p $(SYNTH_DIR)/next/rtl && \
	cp $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_FILES)) $(SYNTH_DIR)/next/rtl/ && \
	key=$(call content_key,$(addprefix $(SYNTH_DIR)/next/,$(RTL_FILES)) $(SYNTH_SETTINGS))-$$($(GATESYN) --version | sha256sum | cut -c1-8); \
	if [ -f $(SYNTH_NETLIST) ] && [ "$$(cat $(SYNTH_DIR)/inputs.key 2>/dev/null)" = "$$key" ]; then \
		rm -rf $(SYNTH_DIR)/next; \
		echo "synthesis: inputs unchanged, $(SYNTH_NETLIST) kept"; \
	else \
		rm -rf $(SYNTH_DIR)/inputs.key $(SYNTH_DIR)/rtl && mv $(SYNTH_DIR)/next/rtl $(SYNTH_DIR)/rtl && rm -rf $(SYNTH_DIR)/next; \
		($(SYNTH)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
		grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log; \
		echo "$$key" > $(SYNTH_DIR)/inputs.key; \
	fi

equiv: $(if $(filter $(SYNTH_NETLIST),$(EQ_NETLIST)),synth)
	@cd $(PROJECT_DIR) && mkdir -p $(EQ_DIR)/in && \
	key=$(call content_key,$(EQ_INPUTS))-$(EQ_SCAN)-$(EQ_BUDGET_S); \
	if [ "$$(cat $(EQ_DIR)/proved.key 2>/dev/null)" = "$$key" ]; then \
		echo "equivalence: $(EQ_NETLIST) already proved against the RTL"; \
	else \
		rm -f $(EQ_DIR)/proved.key; \
		($(EQ_REFERENCE)) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }; \
		($(EQ_JOB)) || exit 1; \
		($(EQUIV)) > $(EQ_DIR)/equiv.log 2>&1; status=$$?; \
		grep -E "Verdict|ERROR" $(EQ_DIR)/equiv.log | tail -5; \
		if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status), see $(EQ_DIR)/equiv.log"; exit 1; fi; \
		echo "$$key" > $(EQ_DIR)/proved.key; \
	fi
