# B1 stepping: a metal-only revision of the routed B database that holds every SRAM enable low in scan shift
B1 ?= build/b1
B1_RTL := $(B1)/rtl
B1_PATCH := eco/b1_scan_enable.patch

.PHONY: b1-rtl

# the frozen RTL copied and patched; A and B keep building from rtl/
b1-rtl: $(B1_RTL)/patched.key

$(B1_RTL)/patched.key: $(wildcard rtl/*.sv) $(B1_PATCH)
	@rm -rf $(B1_RTL) && mkdir -p $(B1) && cp -r rtl $(B1_RTL)
	cd $(B1) && patch -p1 --quiet < $(CURDIR)/$(B1_PATCH)
	@cat $(wildcard rtl/*.sv) $(B1_PATCH) | sha256sum | cut -d' ' -f1 > $@
	@echo "b1-rtl: $(B1_RTL) is rtl/ with $(B1_PATCH)"
