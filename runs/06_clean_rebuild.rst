===============================================
Run 06: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 0d0d00c, which holds the
figures of run 05 in ``runs/signoff.csv``. It rebuilt the block from the RTL
to GDS and the hand-off views, ran the full sign-off command, the final checks
and the generated tables, in 9 minutes 44 seconds. The verdict lines are
listed below.

::

   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared every figure with run 05's and passed, and the goal
on the die area (3,423,503 um2 between 3,420,000 and 3,427,000) was met. The
figures equal run 05's: setup +0.659 ns at the slow corner, hold +0.126 ns
at the fast corner, 18.09 mW with 5.68 mW in the clock, 25,152 synthesized
cells, 0.086% of IR drop. The final checks passed: fit latency 17 cycles,
19 sink pins at most on a fitter register, floorplan and scan, the four-state
reset check, the scan shift through all eight chains, the gating check and the
read-back of the views at both corners.

The final DEF of the rebuild was byte for byte the DEF of run 05, and every
view in the hand-off folder had the checksum of run 05 but the GDS. The GDS
differed in 2,154 bytes, all in the dates of the library and cell headers,
so its checksum moved with the time of the build. The GDS merge now writes no
dates (``flow/gds.py``), and two builds of one commit give the same bytes.
