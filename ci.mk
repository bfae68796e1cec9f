# continuous integration, called by .ci/run through `make ci`

CI_OUT ?= build/ci
CI_NETLIST ?= $(FLOW)/frdemod_stitched.v
CI_DEF ?= $(FLOW)/5_stitch.def

.PHONY: ci ci-function ci-bench-sim ci-spares ci-equiv ci-early ci-scan ci-xcheck ci-sram ci-c ci-d

ci: ci-function ci-bench-sim ci-flow ci-spares ci-equiv ci-early ci-scan ci-xcheck ci-sram ci-c ci-d
	@echo "ci: every step passed"

# lock, design rules, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/frdemod.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the same bench runs in the four-state simulator
ci-bench-sim:
	tools/bench_sim.sh

# the spare clusters as placed, and the check itself fails on faulty copies
ci-spares: ci-flow stitch
	python3 scripts/check_spares.py $(CI_DEF) --netlist $(CI_NETLIST) --lef $(STDCELL_LEF) $(SRAM_LEF)
	python3 scripts/check_spares.py --self-test $(CI_DEF) --netlist $(CI_NETLIST) --lef $(STDCELL_LEF) $(SRAM_LEF) --out $(CI_OUT)/spares

# the netlist after the first global placement and the stitching of the chains, against the RTL with scan held off
ci-equiv: ci-flow stitch
	$(MAKE) equiv EQ_NETLIST=$(CI_NETLIST) EQ_SCAN=1

# constraints and taps on the placed design, every mode and corner
ci-early: ci-flow stitch
	signoff run signoff/frdemod.toml --early $(CI_DEF) --out $(CI_OUT)/early

# the chains of the stitched netlist flush through every clock gate, and the check fails on a bypassed flop
# and on a gate without its test enable
ci-scan: ci-flow stitch
	SCAN_OUT=$(CI_OUT)/scan tools/scan_shift.sh $(CI_NETLIST)
	SCAN_OUT=$(CI_OUT)/scan tools/scan_shift.sh --self-test $(CI_NETLIST)

# no control output unknown after reset and through a reset with every gate closed, and the check itself
# fails on a faulty top; the gated registers are checked on the final netlists by make signoff, because
# the stitched netlist took 9 minutes a run in the simulator against 4 s for a final one
ci-xcheck:
	tools/reset_xcheck.sh --self-test
	tools/reset_xcheck.sh

# the SRAM enables stay low while scan_en is high in mid-traffic on B1's RTL, and the frozen RTL fails there
ci-sram: check-men-rtl check-men-rtl-test

# C through the first global placement and the stitching of its chains: its floorplan checks with
# their negative tests, and its constraints and taps on the placed design
ci-c: ci-sram
	$(MAKE) c-check-floorplan-global c-check-floorplan-test c-check-supply-test c-check-floorplan-level-test c-stitch
	signoff run signoff/frdemod_c.toml --early $(C)/flow/5_stitch.def --out $(CI_OUT)/early_c

# D through the first global placement and the stitching of its chains, on B1's pins, which need B1's
# routed layout: its floorplan checks with their negative tests, its generated constraints, and its
# constraints and taps on the placed design
ci-d: ci-c
	$(MAKE) d-constraints-check d-constraints-check-test
	$(MAKE) d-check-floorplan-global d-check-floorplan-test d-check-supply-test d-stitch
	signoff run signoff/frdemod_d.toml --early $(D)/flow/5_stitch.def --out $(CI_OUT)/early_d
