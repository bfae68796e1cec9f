Clock tree on the gated RTL (runs 26 to 31)
============================================

Release 1.1's tree came from the router's tree builder with its stock settings and had 1,292
buffers and inverters, 27 to 33 cells from the ``clk_core`` pin to a register and 2.37 ns of
insertion delay at the slow corner. The planned tree of the specification's Clock tree section
replaced it: a ``sg13g2_buf_16`` trunk to the root, equal levels of clusters of at most 8, and
every clock gate a node of the tree. On release 1.1's RTL, with five gates, it had 848 buffers
and 1.68 ns. Release 1.2 has 75 gates, and runs 26 to 31 are the layouts that set the tree's
rules on that RTL. Each is ``make final`` and ``make clock-tree`` on the routed A, at the slow
corner on the flow's extraction. Runs 28 to 30 changed only ``flow/settings.tcl`` and were not
committed.

=====  ==========================  =======  ========  ========  ======  ==========================
run    rules                       buffers  latest,   spread,   gates   timing
                                   both     ns        ns        with
                                   clocks                       own
                                                                head
=====  ==========================  =======  ========  ========  ======  ==========================
26     a buffer beside every       1,004    1.654     0.221     73      sign-off subset PASS,
       gate, leaf spans 200 um,                                          setup +0.678, hold +0.064
       balance step 0.09 ns
27     gates drive leaves up to    965      1.677     0.309     72      sign-off subset PASS,
       12 fF, spans 280 um                                               setup +0.587, hold +0.063
28     as 27, balance step         -        -         -         -       stopped at the tree: an
       0.15 ns                                                           SRAM clock pin 0.117 ns
                                                                         early
29     as 28, spans 200 um         973      1.636     0.254     -       not timed
30     as 27, gates up to 30 fF    980      1.635     0.266     -       not timed
31     as 27, gates up to 30 fF,   940      1.615     0.272     54      sign-off subset PASS,
       balance step 0.15 ns                                              setup +0.655, hold +0.062
=====  ==========================  =======  ========  ========  ======  ==========================

The sign-off subset is ``signoff run signoff/frdemod.toml --only slack,electrical,clocks`` on
the routed A. The spread is the latest less the earliest arrival over the 5,007 register and
SRAM clock pins of ``clk_core``.

Run 26 met the insertion target but not the 950 buffers. Its 764 leaf buffers lie close to the
floor that the gates set, because every gated group of 16 to 234 registers needs its own leaves,
and 73 more buffers stood beside the gates. The kit's only integrated clock gate with a test
enable, ``sg13g2_slgcp_1``, drives like ``sg13g2_buf_1``, so a gate that drove its leaves itself
at the branch aim of 0.10 ns could take only 12 fF, two leaf buffers within about 40 um. Run 27
therefore saved buffers mostly with wider leaf spans, and its balance added 22 delay buffers for
the leaves whose delays then differed more.

A coarser balance alone, which pads only branches 0.15 ns or more early, left an SRAM clock pin
0.117 ns before its capture registers with spans of 280 um (run 28), against the flow's limit of
0.1 ns, and gave 973 buffers with spans of 200 um (run 29). The Liberty gives the gate 0.20 ns at
30 fF at the slow corner, far inside the 0.7 ns that a clock net of A may take. With that load
(run 30) more gates drove their leaves, but their branches came out early and the balance at a
step of 0.09 ns padded them, for 15 buffers more than run 27. Both changes together (run 31)
leave 19 gates driving their own leaves and 52 delay buffers, for 940 buffers, 1.615 ns and a
spread of 0.272 ns. The hold repair takes up the wider spread, and run 31's timing and clock
checks passed, so run 31's rules are release 1.2's.

==================================  =========  =========  =========
``clk_core``, slow corner           run 26     run 27     run 31
==================================  =========  =========  =========
leaf buffers                        764        711        709
level buffers                       105        95         93
buffers beside a gate               73         72         54
delay buffers, tree and route       30 and 3   39 and 16  45 and 7
SRAM clock delay buffers            0          3          3
cells from the pin to a register    8 to 11    7 to 10    7 to 9
wire of the tree, um                157,160    157,612    157,056
==================================  =========  =========  =========

The spread of arrival grew from release 1.1's 0.226 ns to 0.272 ns. It was not reduced further,
because balancing on the earliest register of a branch as well as on its latest was not tried.
