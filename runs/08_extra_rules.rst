The kit's extra DRC rules on run 10
===================================

The sign-off configuration leaves the kit's extra DRC rules out (``extra_rules = false``),
because in sign-off run 1 they had not finished after 110 minutes. To learn which of them are
slow and whether the layout meets the rest, sign-off's ``drc`` check ran once more on run 10's
GDS (commit 3353f84) from a local copy of the configuration with ``extra_rules = true`` and a
longer time-out (``patience = 12``). The copy is not part of the repository, and the committed
configuration is unchanged.

Sign-off split the extra rules into six parts and ran four at a time, next to the main rules.
The check passed (``PASS drc 3 of 3 items passed, 8548 s``) with no marker of any rule.

==============================  ===========  =======
part                            time         markers
==============================  ===========  =======
main rules: front end           32 min       0
main rules: back end            33 min       0
main rules: wells               27 min       0
extra part 1                    12 min       0
extra part 2                    12 min       0
extra part 5                    20 min       0
extra part 3                    25 min       0
extra part 0                    84 min       0
extra part 4 (LU.c, LU.c1)      138 min      0
==============================  ===========  =======

Part 4 holds only the latch-up rules LU.c and LU.c1, the longest extension of an abutted well
or substrate tie beyond its contact, and it alone took 138 minutes on one core. The whole check
took 142 minutes, against 16 minutes for the main rules in run 10, so the configuration keeps
``extra_rules = false`` for the whole run, and the extra rules are run this way after a change of
the layout. The main rules took longer here than in run 10 because seven deck runs shared the
machine. Density was not checked.

B stepping
----------

The extra rules ran once more on B's GDS, from a local copy of B's configuration with
``extra_rules = true`` and ``--only drc`` (run 18). That GDS was streamed from the ECO's DEF of
commit a18d86b's script, which is byte for byte the DEF of runs 16 and 17 (sha256 38f9f48b...).
The check passed with no marker of any rule (``PASS drc 3 of 3 items passed, 10173 s``). The
latch-up part took longer than on A, 170 minutes in all, because runs 16 and 17 shared the
machine with it. The copy of the configuration is not part of the repository.


Release 1.1
-----------

The extra rules ran once more on B's GDS of run 21, from a local copy of B's configuration with
``extra_rules = true`` and ``--only drc`` (run 24). That GDS was streamed from the ECO's DEF of
run 21, which is byte for byte the DEF of run 23, the release run. The check passed with no
marker of any rule (``PASS drc 3 of 3 items passed, 9480 s``), in 158 minutes, most of them in
the latch-up part. A's layout of release 1.1 was not run with the extra rules. The copy of the
configuration is not part of the repository.

Release 1.2
-----------

The extra rules ran once on B's GDS of run 32, from a local copy of B's configuration with
``extra_rules = true`` and ``--only drc`` (run 33). That GDS was streamed from the ECO's DEF of a
build of commit 077c6d5, which is byte for byte the DEF of run 32. The check passed with no marker of any rule (``PASS drc 3 of 3 items passed, 9833 s``), in 164 minutes, most of them in the latch-up part (LU.c and LU.c1, 158 minutes). A's layout of release
1.2 was not run with the extra rules. The copy of the configuration is not part of the
repository.
