=========================
Run 18: release 1.2
=========================

Run 18 is the release run of the faster grade. A fresh clone of commit
84a2aa9 with an empty build folder, and with python-sat uninstalled, ran
``make signoff SIGNOFF_FLAGS=--release``: releases 1.0, 1.1 and the faster
grade from RTL to GDS and views, the sign-off command on each level with its
release bars, the own final checks of each, the bad inputs of the own
checks, and the generated tables of the documents. It took 81 min 52 s,
with a CI run beside it for 23 min, and ended with make's exit status 0.

Sign-off
========

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults

The frozen check passed on release 1.1 against 1.0 and on the faster grade
against 1.1's pins, pin order and outline, and the record check compared each
level with ``runs/signoff.csv``. The three final DEFs had the same checksums
as those of runs 11 and 17 in the working build, so the faster grade's
figures are run 17's.

===========================  ============  ============  ============
Figure                       Release 1.0   Release 1.1   Release 1.2
===========================  ============  ============  ============
Period                       8.317 ns      8.317 ns      7.561 ns
Setup slack                  +0.659 ns     +0.678 ns     +0.621 ns
Hold slack                   +0.126 ns     +0.126 ns     +0.098 ns
Power                        18.09 mW      18.11 mW      19.98 mW
Cell area                    728,730 um2   739,680 um2   744,800 um2
Wire length                  2,161,600 um  2,198,700 um  2,342,300 um
===========================  ============  ============  ============

Own checks
==========

The final checks of each level passed, in the order 1.0, 1.1, 1.2.

::

   fit latency 17 cycles, limit 20: PASS                       (each level)
   1409 fitter registers, most sink pins 19 / 19 / 18, limit 24, 0 over it
   RESET XCHECK PASS: every control output known for 64 cycles after reset
   SCAN SHIFT PASS: 8 chains
   check_gating: 0 errors, PASS
   check_views: 0 findings at the slow corner ... at the fast corner
   check_eco_cells: every tie pair abutted with one reader, every spare input tied   (1.1, 1.2)
   compare_pins: 341 pins with 474 shapes on Metal2, Metal3, Metal4, TopMetal1 and the outline
                 2266.11 x 1510.74 um are equal, in the same order
   worst paths: runs/worst_paths_fast.rst written for run 17
   view agreement: 650 port slacks compared, 24 not compared, 0 optimistic, table in
                   doc/generated/view_agreement_fast.rst

Every bad input was refused in the same run.

::

   eco-checks_bad: the patch, the table of removed cells, the manifest check, the ECO cell check,
                   the revision change and the bench each refused their bad input
   spares_bad: refused, ... no free run of 79 sites within 1.0 um of (116.76, 110.97)
   view-agreement_bad: failed on the lowered setup of scan_in[3], as it must
   fast-checks_bad: the moved pin, the swapped pin order and the optimistic view were refused

The 1.0 views still matched their manifest, and every generated table of the
documents came out byte-identical to the committed one, so the work tree
was clean afterwards. The measurement of release 1.1's views found 50 of 650
port and corner pairs more than 50 ps optimistic, as committed in
``doc/generated/view_agreement_1_1.rst``; it is a measurement and is listed as
open in the README. Not run: the kit's extra DRC and density rules, as at
every release of this block.
