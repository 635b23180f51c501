===========================
Run 20: release 1.1.1
===========================

Run 20 is the release run of release 1.1.1. A fresh clone of commit 1b9c0ae
with an empty build folder, and with python-sat uninstalled, ran ``make
signoff SIGNOFF_FLAGS=--release``: releases 1.0, 1.1 and the faster grade
from RTL to GDS and views, the views of release 1.1.1 from the 1.1
database, the sign-off command on each layout with its release bars, the own
final checks of each, the bad inputs of the own checks, and the generated
tables of the documents. It took 76 min 28 s, with a CI run beside it, and
ended with make's exit status 0. The work tree was clean afterwards, and
``signoff lock`` passed.

Sign-off
========

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults

The frozen check passed on release 1.1 against 1.0 and on the faster grade
against 1.1's pins, pin order and outline, and the record check compared each
level with ``runs/signoff.csv``. The three final DEFs, and the Liberty views
and SPEF of release 1.1.1, had the same checksums as those of run 19, so the
figures of runs 11, 17 and 19 stand.

Own checks
==========

The final checks of each level passed. Those of release 1.1.1 ran within the
standard grade's final checks.

::

   fit latency 17 cycles, limit 20: PASS                               (each layout)
   RESET XCHECK PASS, SCAN SHIFT PASS: 8 chains, check_gating: 0 errors (each layout)
   check_views: 0 findings at the slow corner ... at the fast corner    (1.0, 1.1.1, 1.2)
   eco-views-layout: GDS, abstract LEF and netlist are those of release 1.1, and so are the database and DEF read
   view agreement: 650 port slacks compared, 24 not compared, 0 optimistic   (1.1.1 and 1.2)
   compare_spef: slow clock nets, 1502 nets: capacitance +5.4 %, resistance -0.2 %
   compare_spef: slow port nets, 339 nets: capacitance +10.1 %, resistance -0.2 %
   manifest-check: the views of release 1.0 match ..., of release 1.1 match ...
   fast-manifest-check, eco-views-manifest-check: the views match their manifests

Every bad input was refused in the same run, among them the new ones:

::

   eco-views-checks_bad: optimistic pairs in the 1.1 views: 50
   check_views_bad: the reference without the aclk register was refused         (1.1.1 and 1.2)
   check_views_bad: constraints whose budgets count from the clock edge alone were refused
   spef: 1 port nets at the slow corner are missing from a SPEF, first road_id[4]

Continuous integration
======================

A fresh clone of the same commit with an empty HOME ran ``.ci/run`` beside
the release run: ``ci: 17 passed, 0 failed`` in 1,101 s, with the 1.1.1 views
written and matching their manifest and the SPEF comparison's own cases
refused as they must be.
