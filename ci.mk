# continuous integration, called by .ci/run through `make ci`

CI_OUT ?= build/ci
CI_NETLIST ?= $(FLOW)/frdemod_stitched.v
CI_DEF ?= $(FLOW)/5_stitch.def

.PHONY: ci ci-function ci-bench-sim ci-bench-periods ci-ring-window ci-spares ci-equiv ci-early ci-scan ci-xcheck ci-sram ci-c ci-d \
  ci-summary-test ci-tally-stopped ring-sweep ci-ring-sweep

CI_STEPS := ci-function ci-bench-sim ci-bench-sim-e ci-bench-periods ci-bench-directed ci-ring-window ci-ring-sweep ci-flow ci-spares ci-equiv ci-early ci-scan ci-xcheck \
  ci-sram ci-c ci-d ci-e ci-summary-test
CI_BENCH_PERIODS := 5.0 5.5 5.787 6.25 6.944 7.5 8.0

CI_TALLY ?= $(CI_OUT)/tally.txt
CI_SUMMARY_RESULTS := \
  --signoff function=$(CI_OUT)/function early=$(CI_OUT)/early early_c=$(CI_OUT)/early_c early_d=$(CI_OUT)/early_d \
  early_e=$(CI_OUT)/early_e \
  --bench four_state=$(CI_OUT)/bench_sim four_state_e=$(CI_OUT)/bench_sim_e core_reset_periods=$(CI_OUT)/bench_periods \
  core_reset_periods_b1=$(CI_OUT)/bench_periods_b1 \
  directed=$(CI_OUT)/bench_directed ring_window=$(CI_OUT)/ring_window ring_sweep=$(CI_OUT)/ring_sweep

# the closing tally, read from the sign-off reports and the bench logs of this run, also written to
# $(CI_TALLY), which .ci/run prints
ci: $(CI_STEPS)
	@python3 scripts/ci_summary.py $(CI_SUMMARY_RESULTS) --steps $(CI_STEPS) --tally $(CI_TALLY)

# the tally after `make ci` stopped at a failed step: the results that exist, and the stop as a failure
ci-tally-stopped:
	@mkdir -p $(CI_OUT)
	@python3 scripts/ci_summary.py $(CI_SUMMARY_RESULTS) --stopped "make ci" --tally $(CI_TALLY)

# lock, design rules, bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/frdemod.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# the same bench runs in the four-state simulator
ci-bench-sim:
	BENCH_SIM_OUT=$(CI_OUT)/bench_sim tools/bench_sim.sh

# E's twelve two-lane runs in the four-state simulator on E's RTL
CI_BENCH_E := $(addprefix lanes2_,workload order blanking backpressure saturation long_ramp calibration core_reset \
  ring_reset short_core_reset missing switch_edge)
ci-bench-sim-e: e-rtl
	BENCH_SIM_OUT=$(CI_OUT)/bench_sim_e BENCH_SIM_RUNS="$(CI_BENCH_E)" BENCH_SIM_RTL=$(E_RTL) tools/bench_sim.sh

# the case core_reset at core periods from 5.0 to 8.0 ns, each with its held-request probe's placement,
# on the frozen RTL and on B1's, where the probes must keep their outcomes
ci-bench-periods: b1-rtl
	BENCH_SIM_OUT=$(CI_OUT)/bench_periods BENCH_SIM_RUNS=core_reset BENCH_SIM_PERIODS="$(CI_BENCH_PERIODS)" tools/bench_sim.sh
	BENCH_SIM_OUT=$(CI_OUT)/bench_periods_b1 BENCH_SIM_RUNS=core_reset BENCH_SIM_PERIODS="$(CI_BENCH_PERIODS)" \
	  BENCH_SIM_RTL=$(B1_RTL) tools/bench_sim.sh

# runs beside sign-off's twelve, on B1's RTL: frm_ready held from one ramp's frames to shortly before the next
CI_BENCH_DIRECTED := backpressure_hold
ci-bench-directed: b1-rtl
	BENCH_SIM_OUT=$(CI_OUT)/bench_directed BENCH_SIM_RUNS="$(CI_BENCH_DIRECTED)" BENCH_SIM_RTL=$(B1_RTL) tools/bench_sim.sh

# a request whose last byte is taken just before a short core reset, on B1's RTL at both speed grades and
# on E's and D's RTL, answered as accepted and executed; the frozen RTL of A and B must fail there at both periods
ci-ring-window: b1-rtl e-rtl d-rtl
	rm -rf $(CI_OUT)/ring_window
	RING_WINDOW_OUT=$(CI_OUT)/ring_window RING_WINDOW_RTL=$(B1_RTL) RING_WINDOW_PERIODS="$(E_PERIOD) $(D_PERIOD)" tools/ring_window.sh
	RING_WINDOW_OUT=$(CI_OUT)/ring_window RING_WINDOW_RTL=$(E_RTL) RING_WINDOW_PERIODS=$(E_PERIOD) tools/ring_window.sh
	RING_WINDOW_OUT=$(CI_OUT)/ring_window RING_WINDOW_RTL=$(D_RTL) RING_WINDOW_PERIODS=$(D_PERIOD) tools/ring_window.sh
	RING_WINDOW_OUT=$(CI_OUT)/ring_window RING_WINDOW_PERIODS="$(E_PERIOD) $(D_PERIOD)" tools/ring_window.sh --expect-fail

# the bench's sweep of a short core reset over every placement around a request, on B1's RTL at both
# speed grades, and on the frozen RTL at 6.944 ns, where it must fail
RING_SWEEP_OUT ?= build/ring_sweep
ring-sweep: b1-rtl
	rm -rf $(RING_SWEEP_OUT)
	RING_WINDOW_OUT=$(RING_SWEEP_OUT) RING_WINDOW_RTL=$(B1_RTL) RING_WINDOW_PERIODS="$(E_PERIOD) $(D_PERIOD)" tools/ring_window.sh --sweep
	RING_WINDOW_OUT=$(RING_SWEEP_OUT) RING_WINDOW_PERIODS=$(E_PERIOD) tools/ring_window.sh --sweep --expect-fail

ci-ring-sweep:
	$(MAKE) --no-print-directory ring-sweep RING_SWEEP_OUT=$(CI_OUT)/ring_sweep

# the tally fails on a failed bench run, on a stopped make run, on a missing report and where no test
# ran, and each of its tallies ends on the bare count, the only line that holds a count of passed tests
ci-summary-test: ci-bench-periods ci-ring-window
	@rm -rf $(CI_OUT)/summary_bad && mkdir -p $(CI_OUT)/summary_bad/bench
	@cp $(CI_OUT)/bench_periods/*.log $(CI_OUT)/summary_bad/bench/
	@sed -i 's/^BENCH PASS/BENCH FAIL/' $(CI_OUT)/summary_bad/bench/core_reset_5.787.log
	@if python3 scripts/ci_summary.py --bench bad=$(CI_OUT)/summary_bad/bench > $(CI_OUT)/summary_bad/bench.txt; then \
	  cat $(CI_OUT)/summary_bad/bench.txt; echo "ci-summary-test: a failed bench run passed"; exit 1; fi
	@grep -q 'FAILED: core_reset_5.787 (BENCH FAIL)' $(CI_OUT)/summary_bad/bench.txt
	@tail -n 1 $(CI_OUT)/summary_bad/bench.txt | grep -qx '6 passed, 1 failed' || \
	  { echo "ci-summary-test: the failed run's tally does not end on the bare count"; exit 1; }
	@test "$$(grep -cE '[0-9]+ passed' $(CI_OUT)/summary_bad/bench.txt)" = 1 || \
	  { echo "ci-summary-test: a line other than the last holds a count of passed tests"; exit 1; }
	@mkdir -p $(CI_OUT)/summary_bad/ring_window && cp $(CI_OUT)/ring_window/*.log $(CI_OUT)/summary_bad/ring_window/
	@sed -i 's/^RING WINDOW PASS/RING WINDOW FAIL/' $(CI_OUT)/summary_bad/ring_window/b1_5.787.log
	@sed -i 's/^RING WINDOW SELF-TEST PASS/RING WINDOW SELF-TEST FAIL/' $(CI_OUT)/summary_bad/ring_window/rtl_negative.log
	@if python3 scripts/ci_summary.py --bench bad=$(CI_OUT)/summary_bad/ring_window > $(CI_OUT)/summary_bad/ring_window.txt; then \
	  cat $(CI_OUT)/summary_bad/ring_window.txt; echo "ci-summary-test: a failed ring window run passed"; exit 1; fi
	@grep -q 'FAILED: b1_5.787 (RING WINDOW FAIL), rtl_negative (RING WINDOW SELF-TEST FAIL)' $(CI_OUT)/summary_bad/ring_window.txt
	@tail -n 1 $(CI_OUT)/summary_bad/ring_window.txt | grep -qx '3 passed, 2 failed' || \
	  { echo "ci-summary-test: the failed ring window runs' tally does not end on '3 passed, 2 failed'"; exit 1; }
	@if python3 scripts/ci_summary.py --bench ok=$(CI_OUT)/bench_periods --stopped "make ci" \
	  --tally $(CI_OUT)/summary_bad/stopped_file.txt > $(CI_OUT)/summary_bad/stopped.txt; then \
	  cat $(CI_OUT)/summary_bad/stopped.txt; echo "ci-summary-test: a stopped make run passed"; exit 1; fi
	@tail -n 1 $(CI_OUT)/summary_bad/stopped.txt | grep -qx '7 passed, 1 failed' || \
	  { echo "ci-summary-test: the stopped run's tally does not end on '7 passed, 1 failed'"; exit 1; }
	@cmp -s $(CI_OUT)/summary_bad/stopped.txt $(CI_OUT)/summary_bad/stopped_file.txt || \
	  { echo "ci-summary-test: the tally file differs from the printed tally"; exit 1; }
	@if python3 scripts/ci_summary.py --signoff missing=$(CI_OUT)/summary_bad/none > $(CI_OUT)/summary_bad/report.txt; then \
	  cat $(CI_OUT)/summary_bad/report.txt; echo "ci-summary-test: a missing report passed"; exit 1; fi
	@if python3 scripts/ci_summary.py > $(CI_OUT)/summary_bad/empty.txt; then \
	  cat $(CI_OUT)/summary_bad/empty.txt; echo "ci-summary-test: an empty tally passed"; exit 1; fi
	@grep -q 'no test ran' $(CI_OUT)/summary_bad/empty.txt
	@tail -n 1 $(CI_OUT)/summary_bad/empty.txt | grep -qx '0 passed, 0 failed' || \
	  { echo "ci-summary-test: the empty tally does not end on the bare count"; exit 1; }
	@echo "ci-summary-test: a failed bench run, a failed ring window run and negative check, a stopped make run, a missing report and an empty tally each failed as they should, each tally ending on its bare count"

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
	$(MAKE) c-check-floorplan-global c-check-floorplan-test c-check-supply-test c-check-floorplan-level-test c-stitch c-synth-ring
	signoff run signoff/frdemod_c.toml --early $(C)/flow/5_stitch.def --out $(CI_OUT)/early_c

# D through the first global placement and the stitching of its chains, on B1's pins, which need B1's
# routed layout: its floorplan checks with their negative tests, its generated constraints, and its
# constraints and taps on the placed design
ci-d: ci-c
	$(MAKE) d-constraints-check d-constraints-check-test
	$(MAKE) d-check-floorplan-global d-check-floorplan-test d-check-supply-test d-stitch d-synth-ring
	signoff run signoff/frdemod_d.toml --early $(D)/flow/5_stitch.def --out $(CI_OUT)/early_d

# E through the first global placement and the stitching of its chains: its floorplan checks with
# their negative tests, and its constraints and taps on the placed design
ci-e: ci-d
	$(MAKE) e-check-floorplan-global e-check-floorplan-test e-check-supply-test e-check-floorplan-level-test e-stitch e-synth-ring
	signoff run signoff/frdemod_e.toml --early $(E)/flow/5_stitch.def --out $(CI_OUT)/early_e
