=================================
Run 35: release 1.5, six levels
=================================

Run 35 is the release run of release 1.5 with all six levels in one run. A
fresh clone of commit d144208, beside the lock folder, with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release``. It took 1 h 43 min
37 s and ended with make's exit status 0 (sign-off 1.6d). Runs 33 and 34
ran beside it in another folder, and CI of commit a5ee290 ran beside it
with an empty HOME (33 steps passed, 9 min 24 s).

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_low_power: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's lock check passed at every level, and its record check held each
level's figures to ``runs/signoff.csv`` (16 of 16 items at each level).
``frozen`` passed for releases 1.1 (6 items), 1.2 (3), 1.3 (1), 1.4 (4) and
1.5 (3). Release 1.5's figures, as sign-off printed them::

   figures: bench_cycles_per_fit=7 synth_cells=26860 die_area_um2=3.4235e+06
   cell_area_um2=8.0783e+05 wire_length_um=2.4098e+06 power_mw=21.377
   period_ns=8.317 setup_slack_ns=0.65639 hold_slack_ns=0.10894

``signoff lock`` in the clone afterwards gave LOCK PASS (0 of 173 locked
files missing or changed, 0 pending rows off the locked list).

Own checks
==========

The own final checks of all six levels passed on each level's final
database and views (fit latency 17 cycles, the nine design checks, reset X
check, scan shift through 8 chains and the gating check at each level).
The comparison of release 1.5's ports with release 1.4's passed on all 13
bench runs and on the 2 runs of the held-set test, and the bank reads
counted gave 23.451 mW for release 1.5 against 39.178 mW for release 1.4.
Every bad input was refused and every mutant caught::

   eco-checks_bad: the patch, the table of removed cells, the manifest check, the ECO cell check,
     the revision change and the bench each refused their bad input
   spares_bad: refused
   fast-checks_bad: the moved pin, the swapped pin order, the optimistic view and the bad views
     of the read-back were refused
   eco-views-checks_bad: the 1.1 views, the bad views with the reference and the SPEF without
     a port net were refused
   compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins, the
     optimistic view and the bad views of the read-back were refused
   metal-checks_bad: the 1.1 netlist against the 1.4 RTL, the short and padded used lists, the
     chains without the used list, the gating check without the 1.4 table, the short chain, the
     wider outline, the wrong strobe bit, the optimistic view and the bad views of the read-back
     were refused
   low-power-checks_bad: the narrow lane regions, the moved row, the bad floorplan, the moved and
     swapped pins, the wider outline, the extra spare group and the 1.4 revision, section 8.2's
     table, the fanout and latency limits, the short chain, the cut reset, the optimistic view,
     the bad views of the read-back, the changed manifest and the cut netlist were refused
   low-power-port-trace_bad: the late output gate and all six bad traces were refused
   low-power-held-set-test_bad: both mutants of the held set's invalidation caught
   low-power-activity_bad: all 5 mutants of the reads and gated loads caught
   low-power-bank-reads_bad: both bad inputs were refused
   metal-mutants: all 8 mutants of the 1.4 logic caught
   manifest-check: the views of release 1.0 match doc/generated/manifest.rst
   manifest-check: the views of release 1.1 match doc/generated/manifest_1_1.rst
   fast-manifest-check: the faster grade's views match doc/generated/manifest_fast.rst
   eco-views-manifest-check: the views of release 1.1.1 match doc/generated/manifest_1_1_1.rst
   compact-manifest-check: the derivative's views match doc/generated/manifest_compact.rst
   metal-manifest-check: the views of release 1.4 match doc/generated/manifest_1_4.rst
   low-power-manifest-check: the views of release 1.5 match doc/generated/manifest_1_5.rst

``make run-tables`` wrote every generated table of the documents again, and
the work tree was clean afterwards, so the committed tables are those that
the clean clone gives.

One message of the port-trace comparison was found unclear in this run's
log: for the shortened trace it printed "the 1.5 trace is shorter (83723
against 83623 cycles)", the lengths of the 1.4 and 1.5 traces without their
names. The bad input was refused as it must be. The message names both
lengths since the commit after this record; ``make
low-power-port-trace_bad`` run again with it refused all seven bad inputs
and printed "the 1.5 trace is shorter (1.4 83723 cycles, 1.5 83623
cycles)".

Layouts
=======

The final DEFs of all six layouts, and the GDS of releases 1.4 and 1.5, had
the checksums of the working build that runs 11, 17, 21, 24 and 31 signed
off:

================  ================================  ==========
Layout            MD5 of final.def                  Release
================  ================================  ==========
build/flow        9818abcdbccd68f4890df240edbce4c6  1.0
build/eco         a906b94e4dae65a8fed64d8fa4cefee1  1.1, 1.1.1
build/fast        c72ae84eb9aa650974849c06a26bf065  1.2
build/compact     fa83168d819e3271dca272052e1d589a  1.3
build/metal       cd9fb3f2041c124ef5d3dcdcf6c7ea1a  1.4
build/low_power   bd1b9714b30f1923182823be9f45e2e3  1.5
================  ================================  ==========

Release 1.4's GDS has MD5 5bc3a8bdd8d6c3e03bf74a2b5fee6943 and release
1.5's bf37da632c1a070a8bb0ecad4591a996, the files on which the extra rules
ran in runs 24 and 33. The figures of runs 11, 17, 19, 21, 24 and 31
therefore stand, and release 1.5 is released at commit d144208.
