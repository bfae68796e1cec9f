# SRAM enables in scan: held low while scan_en is high on B1, open on A and B
SCAN_SRAM_NETLIST ?= $(B1)/final/$(DESIGN_TOP).v
SCAN_SRAM_OPEN_NETLIST ?= $(ECO)/final/$(DESIGN_TOP).v
SCAN_SRAM_OUT ?= build/checks/scan_sram
SCAN_B1_LIKE := build/scan/b1_like/$(DESIGN_TOP).v

# for make signoff, usage: $(call scan_sram_held,name,netlist), $(call scan_sram_held_test,name,netlist)
# and $(call scan_sram_open,name,netlist)
scan_sram = PDK_ROOT=$(PDK_ROOT) SCAN_OUT=$(SCAN_SRAM_OUT)_$(1) tools/scan_shift.sh $(3) $(2)
scan_sram_held = $(call scan_sram,$(1),$(2),--sram-held)
scan_sram_held_test = $(call scan_sram,$(1),$(2),--sram-held --self-test)
scan_sram_open = $(call scan_sram,$(1),$(2),--sram-open)

.PHONY: check-men-rtl check-men-rtl-test check-men-netlist check-men-netlist-test check-men-open check-men-function-test \
	b1-like check-men-b1-like

# the B1 copy of the RTL holds every enable low in scan windows opened during the workload, and the
# frozen RTL must fail there on every pin
check-men-rtl: b1-rtl
	PDK_ROOT=$(PDK_ROOT) SRAM_SCAN_OUT=$(SCAN_SRAM_OUT)_rtl tools/sram_scan_rtl.sh eco/frdemod_b1.json

check-men-rtl-test:
	PDK_ROOT=$(PDK_ROOT) SRAM_SCAN_OUT=$(SCAN_SRAM_OUT)_rtl tools/sram_scan_rtl.sh --test design.json

# the routed netlist through a random flush and 16 captures
check-men-netlist:
	$(call scan_sram_held,b1,$(SCAN_SRAM_NETLIST))

# one pin tied low and one taken ahead of its gate must each fail, and so must B on every pin in shift
check-men-netlist-test: check-men-function-test check-men-open
	$(call scan_sram_held_test,b1,$(SCAN_SRAM_NETLIST))

# the gate finder on a small netlist: each gate of enable & ~scan_en found from the kit's cell functions, with
# the enable that the ungated pin then takes, and E | ~scan_en, E & scan_en and their like refused
check-men-function-test:
	PDK_ROOT=$(PDK_ROOT) python3 tests/scan/men_function_test.py -o $(SCAN_SRAM_OUT)_function

check-men-open:
	$(call scan_sram_open,b,$(SCAN_SRAM_OPEN_NETLIST))

# a stand-in for B1 made from B's netlist by tests/scan/b1_like_netlist.py, until B1 is routed
b1-like:
	@mkdir -p $(dir $(SCAN_B1_LIKE))
	python3 tests/scan/b1_like_netlist.py $(SCAN_SRAM_OPEN_NETLIST) -o $(SCAN_B1_LIKE)

check-men-b1-like: b1-like
	$(MAKE) check-men-netlist check-men-netlist-test SCAN_SRAM_NETLIST=$(SCAN_B1_LIKE) SCAN_SRAM_OUT=$(SCAN_SRAM_OUT)_like
