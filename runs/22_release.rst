===================================
Run 22: release run of release 1.3
===================================

Run 22 was the first release run with the compact derivative. A fresh clone
of commit 945fb12 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``: releases 1.0, 1.1, 1.2 and the derivative from
RTL to GDS and views, the views of release 1.1.1, the sign-off command on
each of the four layouts with its release bars, the own final checks, the
bad inputs of the own checks and the generated tables. It took 124 min 22
s, with CI beside it for its first 20 minutes, and ended with make's exit
status 0. python-sat stayed installed, so the patch step's install was not
exercised this time.

Sign-off
========

::

   PASS  record       16 of 16 items passed, 0 s          (each level)
   SIGNOFF PASS zaratite: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood in a folder beside no lock folder, so sign-off's lock check
did not apply. ``signoff lock`` run on a second clone of 945fb12 beside the
lock folder passed (0 of 170 locked files missing or changed, 0 pending rows
off the locked list). The final DEFs of all four layouts, and the
derivative's GDS and slow Liberty view, had the checksums of the layouts of
run 21 and of this session's rebuild, so the figures of runs 11, 17, 19 and
21 stand.

Own checks
==========

Every final check passed on every layout, and every bad input was refused:

::

   fit latency 17 cycles, limit 20: PASS                                    (each layout)
   RESET XCHECK PASS, SCAN SHIFT PASS: 8 chains                             (each layout)
   view agreement: 650 port slacks compared, 24 not compared, 0 optimistic  (1.1.1, 1.2, 1.3)
   compare_pins: 136 pins on the south edge, 125 pins on the west edge, 12 pins on the
     north edge, 66 pins on the east edge, each on its edge and layers, in the same order
   compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins,
     the optimistic view and the bad views of the read-back were refused
   compact-manifest-check: the derivative's views match doc/generated/manifest_compact.rst

Work tree
=========

The work tree was not clean afterwards. One generated file differed:

::

    M runs/worst_paths_compact.rst
   -the verdict FAIL, and section 5 compares every slack below with it. Each
   +the verdict PASS, and section 5 compares every slack below with it. Each

The committed table had been written from run 21's first sign-off, whose
verdict was FAIL on the record alone, before ``runs/signoff.csv`` held the
level. Every slack in it was unchanged. The table was committed again from
this run (commit d0c99a5), and the release run was repeated from that
commit as run 23, since a release requires a clean work tree.
