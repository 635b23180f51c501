===================================
Run 07: release 1.0
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
63626e0, the release commit. It rebuilt the block from the RTL
to GDS and the hand-off views, ran the sign-off command with its release bars,
the final checks and the generated tables, in 8 minutes 21 seconds on the
15-core machine (flow at 8 threads). ``runs/07_signoff_report.txt`` holds every
verdict line. The last lines are listed below.

::

   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the testbench has no
pending list. The command noted that the kit's extra DRC rules were not run,
as at a release of over 10,000 cells.

The main figures are listed below. They equal those of runs 05 and 06, and
the record check compared them with ``runs/signoff.csv``, so that file was
not written again.

================================  ================================
Figure                            Value
================================  ================================
setup slack, func slow            +0.659 ns
setup slack, shift slow           +12.993 ns
hold slack, func slow / fast      +0.325 / +0.126 ns
clock skew                        0.246 ns
power, workload at 8.317 ns       18.09 mW (clock 5.68 mW)
static IR drop                    0.086%
DRC, LVS                          0 (main rules), pass
synthesized and placed cells      25,152 and 38,978
cell area, utilization            728,728 um2, 54.9%
die area                          3,423,503 um2 (goal 3,420,000 to 3,427,000)
line and branch coverage          99.4%, 97.9%
mutants caught, all and control   30 of 30, 16 of 20
================================  ================================

The final checks passed: fit latency 17 cycles (limit 20), 19 sink pins at
most on a fitter register (limit 24), floorplan and scan, the four-state
reset check, the scan shift through all eight chains, the gating check and the
read-back of the views at both corners with 0 findings.

After the run the clone's work tree was clean. The manifest, the Liberty
table, the integration tables and the worst paths that the run wrote again
were byte for byte the committed ones, so the release rebuild gave the
committed checksum of every view. The GDS in particular had the checksum of a
separate build of the same commit in the project's own work tree
(977cbcfd...).
