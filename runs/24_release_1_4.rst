Release 1.4
===========

Run 50 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 5e8701b with the
locked limits beside it. It built A, B, B1 and C, their views, and ran every stepping's whole
sign-off and own checks in 7,523 s. Each configuration ended SIGNOFF PASS under the release bars
(A 950 s, B 1,096 s, B1 1,137 s, C 818 s), and all 65 own checks in the summary passed, among
them B's digests of release 1.2, B1's of release 1.3, C's floorplan test, clock tree, enable
pins and SRAM-enable check with both self-tests. The clean builds gave the same DEFs as the
working tree: A ecf0c0cc..., B1 2cc900fa..., C bcc1c6fc....

The first try on commit 522fa66 stopped after 613 s in B's views, where sessions side by side
read a half-written copy of an SRAM Liberty. Commit 5e8701b writes each copy under another name
and renames it, and A, B, B1 and C rebuilt to the same DEFs.
