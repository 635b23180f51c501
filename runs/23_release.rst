===================================
Run 23: release 1.3
===================================

Run 23 is the release run of release 1.3. A fresh clone of commit d0c99a5,
beside the lock folder, with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``, the same targets as run 22. It took 125 min 58 s
and ended with make's exit status 0. The work tree was clean afterwards.
python-sat stayed installed, as in run 22.

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 31 passed; not applicable: rebuilt, levels, faults

   compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins,
     the optimistic view and the bad views of the read-back were refused
   manifest-check: releases 1.0, 1.1, 1.1.1, 1.2 and 1.3 match their manifests

Sign-off's lock check passed at every level, the record check compared each
level with ``runs/signoff.csv``, and every own final check and bad input gave
what it must, as in run 22. The final DEFs of all four layouts and the
derivative's GDS had the checksums of runs 21 and 22, so the figures of runs
11, 17, 19 and 21 stand.
