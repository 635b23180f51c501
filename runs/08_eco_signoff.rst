=======================================
Run 08: release 1.1, ECO on release 1.0
=======================================

Release 1.1 adds the IDENTITY register and spare cells to the routed
database of release 1.0 (``build/flow/final.odb``, rebuilt from committed
files as run 07 built it). ``make eco-layout`` applied the RTL and testbench
patches of ``eco/`` to a copy, synthesized it, computed the netlist patch and
ran the functional ECO, the flow's own timing ECO, the finish, the GDS merge
and the hand-off views. The full sign-off of ``signoff/zaratite_eco.toml``
then ran with ``--record``, and gave SIGNOFF PASS with 30 checks, ``frozen``
among them. ``runs/08_signoff_report.txt`` holds every verdict line. The last
lines are listed below.

::

   PASS  frozen       6 of 6 items passed, 121 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaratite_eco: 30 passed; not applicable: rebuilt, levels, faults, record


1 The patch
===========

The synthesized netlists of the two releases differ well beyond the changed
unit, because synthesis renames and restructures the whole block after a
change in one module. A first diff that matched gates by structure found 229
changed register inputs in the configuration registers alone, counters
included, and would have replaced 606 cells. The patch therefore matches by
function: every net of both netlists is simulated on 4,096 random patterns of
the registers and ports, and a candidate pair is proved equal by a SAT miter.
The proof is needed, because random patterns hit the register decode of
0x001C too rarely: without it the first run found only 11 of the changed
inputs. The changed inputs are then exactly the 18 that the RTL change
implies, as listed below.

===========================================  =====================================
Register input                               Cause
===========================================  =====================================
``response[1:0]``                            0x001C answers OKAY, not DECERR
``response_data`` bits 16, 17, 20, 22, 25,   the 1 bits of the block code 0x5A53
27, 28 and 30
``response_data`` bits 7 to 0                the revision, read from the tie cells
===========================================  =====================================

Their new logic takes 137 gates and 16 tie cells from the 1.1 netlist, down
to 166 nets that the 1.0 layout already holds, and 131 cells of the 1.0
read logic are left without a load and removed. The removed cells, each with
the registers it fed, are listed in ``signoff/zaratite_eco_removed.toml``,
which the patch writes and sign-off reads as ``frozen.except``.


2 Placement and repair
======================

With each new gate at the weighted centre of its nets, the patch routed with
setup at -1.689 ns at the slow corner in the flow's own extraction. The
cones of the read data reach from the counters north of a macro strip to the
response registers south of it, so 12 gates were legalized up to 140 um from
where they were wanted. The flow's timing ECO repaired only to -1.224 ns, and
its hold repair padded 61 paths elsewhere in the block. The functional ECO now
repairs setup itself on extracted wires, without the repair's last step,
which may change the clock tree, and without moving cells. A first repair bought +0.159 ns with 401 buffers and
resized 110 and moved 49 cells of release 1.0. Every 1.0 cell is now held
with ``set_dont_touch`` during the repair, so that it sizes and buffers the
patch alone. New gates that read the same nets as a removed gate start at its
place.

=====================================  ============  ============  ============
Own extraction, slow corner            Patch routed  First repair  Final
=====================================  ============  ============  ============
setup WNS (ns)                         -1.689        +0.159        +0.300
repair cells added                     0             401           110
1.0 cells resized / moved              0 / 0         110 / 49      0 / 0
=====================================  ============  ============  ============

The flow's timing ECO found nothing to repair after that and passed the
database through unchanged.


3 Faults on the way
===================

- The first sign-off of the ECO failed ``parasitics``, ``power`` and ``ir``
  on the eight revision nets. The new tie cells had been created with plain
  brackets in their names, which the parasitics take for a bus index. The
  ECO now escapes brackets in new names, as the flow's own names are.
- ``check_floorplan`` failed on the macros, which had lost their fixed
  status: the ECO unlocked every locked cell after legalization, not only the
  ties and spares that it had locked. It now unlocks only cells that it
  added.
- ``frozen`` failed ``placement`` on the 131 removed cells until the patch
  wrote them into the configuration's ``except`` list. Fill cells, removed and
  placed again around the patch, are not counted by the check.


4 Figures
=========

The figures of release 1.0 (run 07) and of this run are listed below.

================================  ========================  ========================
Figure                            Release 1.0, run 07       Release 1.1, run 08
================================  ========================  ========================
setup slack, func slow            +0.659 ns (recovery)      +0.680 ns (recovery)
worst data path, func slow        +0.794 ns (accumulate)    +0.787 ns (accumulate)
setup slack, shift slow           +12.993 ns                +13.016 ns
hold slack, func slow / fast      +0.325 / +0.126 ns        +0.324 / +0.126 ns
clock skew                        0.246 ns                  0.252 ns
power, workload                   18.09 mW (clock 5.68)     18.11 mW (clock 5.69)
static IR drop                    0.086%                    0.086%
DRC, LVS                          0 (main rules), pass      0 (main rules), pass
synthesized cells                 25,152                    25,149
placed cells                      38,978                    39,438
cell area, utilization            728,728 um2, 54.9%        733,141 um2, 55.1%
coverage, lines and branches      99.4%, 97.9%              99.45%, 97.92%
mutants, all and control          30 of 30, 16 of 20        30 of 30, 16 of 20
================================  ========================  ========================

The ``frozen`` check compared the final DEF with the 1.0 DEF. It found the
pins, their order, the outline and the clock tree unchanged, and no 1.0 cell
moved. Its figures are listed below.

=================  ======  ==================================================
Figure             Value   Made of
=================  ======  ==================================================
cells_added        591     153 patch cells, 110 repair cells, 328 spare cells
cells_removed      131     the 1.0 read logic of the 18 changed inputs
cells_resized      0
cells_moved        0
nets_rerouted      810
=================  ======  ==================================================

The final checks passed on the 1.1 database and views: fit latency 17 cycles
(limit 20), 19 sink pins at most on a fitter register (limit 24), floorplan and scan, the four-state
reset check, the scan shift through all eight chains, the gating check and
the read-back of the 1.1 views at both corners with 0 findings. The abstract
LEF is byte for byte that of release 1.0. Not run: the kit's extra DRC and
density rules, as for release 1.0. The metal-only revision change that the
integration notes describe was tried on this layout in run 09.
