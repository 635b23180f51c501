====================================================
Run 39: releases 1.5.1, 1.2.1 and 1.3.1, six levels
====================================================

Run 39 is the release run of releases 1.5.1, 1.2.1 and 1.3.1 with all six
levels in one run. A fresh clone of commit 7a5b952, beside the lock folder,
with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release``. It
took 1 h 34 min 22 s and ended with make's exit status 0 (sign-off 1.6d).
The kit's extra DRC rules on the three new GDS files ran beside it in
another folder for its first 12 minutes.

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_low_power: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's lock check passed at every level, and its record check held each
level's figures to ``runs/signoff.csv`` (16 of 16 items at each level), so
the figures of runs 36 to 38 stand. ``frozen`` passed for releases 1.1 (6
items), 1.2.1 (3), 1.3.1 (1), 1.4 (4) and 1.5.1 (3). ``signoff lock`` in
the clone afterwards gave LOCK PASS (0 of 173 locked files missing or
changed, 0 pending rows off the locked list).

Own checks
==========

The own final checks of all six levels passed on each level's final
database and views (fit latency 17 cycles, the nine design checks, reset X
check, scan shift through 8 chains and the gating check at each level).
Release 1.5.1's port traces equal those of the 1.4 sources with the same
reset handling on all 13 bench runs and on the 2 runs of the held-set test,
and the bank reads counted gave 23.805 mW for release 1.5.1 against 39.178
mW for release 1.4. The directed test of the reset handling passed all 12
runs on the three patched source trees. Every bad input was refused and
every mutant caught (one line shortened)::

   reset-held-access-test_bad: every test failed on every tree without the patch
   eco-checks_bad: the patch, the table of removed cells, the manifest check, the ECO cell check,
     the revision change and the bench each refused their bad input
   fast-checks_bad: the moved pin, the swapped pin order, the optimistic view and the bad views
     of the read-back were refused
   compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins, the
     optimistic view and the bad views of the read-back were refused
   low-power-checks_bad: the narrow lane regions, the moved row, the bad floorplan, ... the
     changed manifest and the cut netlist were refused
   low-power-port-trace_bad: the late output gate and all six bad traces were refused
   low-power-held-set-test_bad: both mutants of the held set's invalidation caught
   low-power-activity_bad: all 5 mutants of the reads and gated loads caught
   low-power-bank-reads_bad: both bad inputs were refused
   metal-mutants: all 8 mutants of the 1.4 logic caught

Every view folder matched its manifest, and ``make run-tables`` left the
work tree clean, so the committed tables are those that the clean clone
gives.

Layouts
=======

The final DEFs and GDS files came out at the checksums of the working build
of runs 36 to 38, on which the extra DRC rules ran, and those of releases
1.0, 1.1 and 1.4 at their signed-off checksums:

================  ================================  ================================  =======
Layout            MD5 of final.def                  MD5 of zaratite.gds               Release
================  ================================  ================================  =======
build/flow        9818abcdbccd68f4890df240edbce4c6                                    1.0
build/eco         a906b94e4dae65a8fed64d8fa4cefee1                                    1.1
build/fast        c3c445236c36d102e8dcd41fee4147f9  ded376c0a30de8cd6fa599d28fe686ee  1.2.1
build/compact     3531126030ee6e88dfd1f687e8730620  c266992480d2a92e862bb5b0b621faab  1.3.1
build/metal       cd9fb3f2041c124ef5d3dcdcf6c7ea1a                                    1.4
build/low_power   1e785d0b77638127f9c7cc0899bfaec8  e8cc1339830f9753497b8b57d6eb1eba  1.5.1
================  ================================  ================================  =======

Releases 1.5.1, 1.2.1 and 1.3.1 are therefore released at commit 7a5b952.
