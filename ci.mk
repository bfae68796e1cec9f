# continuous integration, called by .ci/run through `make ci`

CI_OUT ?= build/ci
CI_NETLIST ?= $(FLOW)/4_global.v
CI_DEF ?= $(FLOW)/4_global.def

.PHONY: ci ci-function ci-equiv ci-early ci-xcheck

ci: ci-function ci-flow ci-equiv ci-early ci-xcheck
	@echo "ci: every step passed"

# lock, design rules, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/frdemod.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the netlist of the flow's last stage in CI against the RTL, scan held off
ci-equiv: ci-flow
	$(MAKE) equiv EQ_NETLIST=$(CI_NETLIST) EQ_SCAN=1

# constraints and taps on the placed design, every mode and corner
ci-early: ci-flow
	signoff run signoff/frdemod.toml --early $(CI_DEF) --out $(CI_OUT)/early

# no control output unknown after reset, and the check itself fails on a faulty top
ci-xcheck:
	tools/reset_xcheck.sh --self-test
	tools/reset_xcheck.sh
