frdemod build and checks
========================

The repository builds from its own checkout with the installed tools and the IHP SG13G2 kit in
``$PDK_ROOT``. Results go to ``build/``, and every stage keeps its database, so that make
restarts from the stage whose inputs changed. ``make ci`` is the quick check of every commit and
``make signoff`` the whole build and sign-off of every stepping.

Continuous integration
----------------------

::

    .ci/run

It installs what it needs and runs ``make ci``: the lock, design rules, bench, coverage and mutants
on the RTL, every bench run in the four-state simulator, E's twelve two-lane runs there on E's RTL,
the case ``core_reset`` at seven core periods from 5.0 to 8.0 ns with its probe's placement, on the
frozen RTL and on B1's, the directed run ``backpressure_hold`` on B1's RTL, the ring window bench on
the RTL of B1, D and E with the frozen RTL as its negative check and its sweep of a core reset over
every placement around a request (``tests/README.rst``), the layout flow through global placement,
spare cells and scan stitching with its negative tests, the scan shift check with every clock gate's
enable tied low and its self-test, the spare check and its self-test, the equivalence of the
stitched netlist with the RTL, the early sign-off run on the placed DEF, the four-state reset check,
the RTL check of the SRAM enables in scan, C's layout through global placement and stitching with
its floorplan checks, their negative tests and the early sign-off run on its placed DEF, the same
for D, after A, B and B1 are routed for D's pins, with the check that D's generated constraints are
current, and the same for E.

It closes with a tally of what ran, read from the sign-off reports and bench logs of the run
(``scripts/ci_summary.py``): a line each, then the bare count ``N passed, M failed`` alone on the
last line, the only line of the tally that counts passed tests. ``.ci/run`` writes the whole
output of ``make ci`` to ``build/ci/ci.log`` and prints only the tally. Where ``make ci`` stops at
a failed step it prints the log's last 200 lines and then a tally of the results that exist, with
the stop counted as a failure, and exits non-zero. The tally fails where a result is missing,
where a test failed or where no test ran, and ``ci-summary-test`` shows each of these failing and
checks the tally's last line.

The checks print counts of their own, among them the simulator's run counts, sign-off's lists of
checks not run in an early run, zero counts of reset and equivalence checks, and the failure
counts of negative tests. Up to commit 947df14 CI printed all of them, about a thousand lines,
before its closing ``ci: 69 passed, 0 failed``. On commit 287a0df the closing line read ``ci: 49
tests run, 49 passed, 0 failed``, and up to commit 1db6aff it was ``ci: every step passed``, with
no count at all. CI therefore prints only the tally, so that its last line is
the one count of the tests that ran (``runs/27_reset_probe.rst``, ``runs/30_release_1_7.rst``).

The README and the table of runs give CI's last time and commit, and the records give the earlier
runs, among them run 96 on a clean checkout of commit 4cba3f5 (454 s) and run 93 on commit
b5c4f31 (532 s, beside the release run).

Whole sign-off
--------------

``make signoff`` builds all six steppings from a clean checkout to GDS, the ECOs included, writes
their hand-off views and runs each stepping's whole sign-off and own checks. Each check runs to
its end whatever the others gave and leaves a line in ``build/checks/signoff/summary.txt``, and
the target fails if any line is a failure. ``SIGNOFF_FLAGS=--release`` applies the release bars
and ``--record`` renews ``runs/signoff.csv``. ``make signoff-e`` runs E's alone.

The own checks below run for every stepping, each after the sign-off command's run
(``a-signoff-run`` and its kin). A negative test gives its check a faulty input that must fail.

==================  ==================================================  ========================
check               what it holds                                       negative test
==================  ==================================================  ========================
``scan-shift``      every chain shifts from ``scan_in`` to              ``scan-shift-test``
                    ``scan_out`` on the routed netlist, every clock
                    gate's enable tied low
``hold-share``      hold buffers under 8% of the cell area              ``hold-share-test``
``reset-xcheck``    no control output unknown after reset in the        ``reset-xcheck-test``
                    four-state simulator, and a reset with every clock
                    gate closed sets each gated register with a reset
``gating``          setup and hold slack of every clock gate on the     ``gating-test``
                    routed layout with sign-off's parasitics
``floorplan``       utilization, keep-outs, pin sides, macro            ``check-floorplan-test``
                    orientation, chains and routing layers on the       in CI
                    routed layout
``spares``          the spare clusters, their cells, ties and reach,    ``spares-test``
                    on B and B1 their places in A, and on B1, C, D
                    and E the spares that a change put to use
==================  ==================================================  ========================

B1, C, D and E add checks of their own:

============================  ==========================================  ======================
check                         what it holds                               negative test
============================  ==========================================  ======================
``b1-base``                   the rebuilt B equals release 1.2's B, the   ``b1-base-test``
                              DEF byte for byte, the GDS by layer
``b1-masks``                  B1 differs from B only in Metal1 to         in ``b1-base-test``
                              Metal3, Via1 and Via2
``b1-enable-pins``            each SRAM enable pin with its driver,       ``enable-pins-test``
                              layers and slack in both modes              (make target)
``b1-scan-sram``              every SRAM enable stays low in shift, with  ``b1-scan-sram-test``,
                              random data on every chain                  ``b-scan-sram-open``
``b1-rtl-sram``               each SRAM wrapper's enable has the scan     ``b1-rtl-sram-test``
                              term in the RTL
``b1-release``                B1 equals release 1.8's B1                  ``b1-release-test``
``c-clock-tree``              the tree's buffer count, insertion and      ``clock-tree-test``
                              spread (also ``e-clock-tree``)              (make target, on A)
``c-floorplan-test``          a faulty outline or pin side fails (also    itself a test
                              ``d-`` and ``e-floorplan-test``)
``sram-gate-function-test``   the enable check finds each form of         itself a test
                              ``enable & ~scan_en`` by its function and
                              refuses near misses
``d-constraints``             D's generated constraints are current       ``d-constraints-test``
``d-tree``                    D's early SRAM clock pins in their          ``d-tree-test``
                              windows, the registers' spread under
                              0.272 ns
============================  ==========================================  ======================

C, D and E also run ``enable-pins`` and ``scan-sram`` with its test. Run 94 counted 11 own checks
of A, 11 of B, 22 of B1 (with B's open SRAM enables in shift), 17 of C, 19 of D and 16 of E, each
negative test counted as one (``runs/30_release_1_7.rst``).

Targets of A, B and B1
----------------------

``make final`` builds A's routed database, netlist and GDS from a clean checkout, ``make
eco-gds`` builds B's from A's and ``make b1-gds`` B1's from B's. ``make views``, ``make views-b``
and ``make views-b1`` write their hand-off views (integration notes, Views). ``make clock-tree``
reports the tree at each corner, ``make shift-power`` estimates B's ``shift`` power on the built
layout, and ``make workload-power`` A's power over the workload's sample window and whole run, by
unit.

For the B1 stepping, ``make enable-pins`` reports each SRAM enable pin of a layout (B by default)
with its driver, route layers and slack in ``func`` and ``shift``, the spare cluster at its macro
and the ``scan_en`` nets within reach of that cluster, one corner a session. ``make b1-base-check``
holds a rebuilt B to release 1.2's B by the digests in ``eco/b_release_1_2.digest`` (the DEF byte
for byte, the GDS layer by layer), and ``make b1-masks`` lists the GDS layers in which B1 differs
from B and fails if one beyond Metal1 to Metal3 and Via1 to Via2 differs. ``make
enable-pins-test`` and ``make b1-base-check-test`` are their negative tests. ``make
b1-release-check`` holds B1 to release 1.8's, the first with the ring node's change, by
``eco/b1_release_1_8.digest``.

Targets of C, D and E
---------------------

C, D and E are laid out from B1's RTL before the ring node's change (``make b1-base-rtl``), and
their final database stage, ``11_ring``, takes the change on the routed layout as B1 does
(``eco/ring.mk``). ``make c-synth-ring``, ``d-synth-ring`` and ``e-synth-ring`` synthesize each
level's RTL with the change, the reference of its sign-off.

For C, every flow target has a ``c-`` twin that builds under ``build/c/`` with C's settings,
constraints and RTL (``c.mk``). ``make c-final`` builds C from its own synthesis.
``make views-c``, ``make enable-pins-c``, ``make check-men-c`` with ``check-men-c-test``, ``make
workload-power-c`` and ``make c-check-floorplan-level-test`` (a die one row taller and a south
port on Metal3 must fail) give C's views and own checks. ``make check-men-function-test`` shows
the SRAM-enable check finding each form of ``enable & ~scan_en`` by its function and refusing
near misses.

For D, every flow target has a ``d-`` twin that builds under ``build/d/`` with D's settings,
generated constraints and RTL, and copies the pins of B1's routed layout (``d.mk``).
``make d-final`` builds D. ``make d-classes-b1`` times B1's routed layout at D's clock by class
of path and ``make d-classes`` D's own at global route and routed. ``make d-tree`` reports D's
tree with each early SRAM clock pin against its window and the registers' spread against
0.272 ns, and ``make d-tree-test`` is its negative test. ``make views-d``, ``make
enable-pins-d``, ``make check-men-d`` with ``check-men-d-test``, ``make workload-power-d``,
``make shift-power-d``, and ``make d-constraints-check`` with its test give D's views and own
checks, and ``make d-constraints`` writes D's constraints again.

For E, every flow target has an ``e-`` twin that builds under ``build/e/`` with E's settings
(``flow/level_e.tcl``), constraints and its RTL, B1's with ``LANES`` = 2 (``make
e-rtl``). ``make e-final`` builds E. The rules of C, D and E come from one template
(``levels.mk``). ``make signoff-e`` runs E's whole sign-off and own checks alone, ``make
views-e``, ``make enable-pins-e``, ``make check-men-e`` with ``check-men-e-test``, ``make
workload-power-e`` (over ``lanes2_workload``), ``make shift-power-e``, ``make e-clock-tree`` and
``make e-check-floorplan-level-test`` give its views and own checks. ``python3
model/make_cases.py --lanes 2`` writes its cases (``tests/README.rst``).
