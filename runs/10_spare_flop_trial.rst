=================================
Run 10: spare flip-flop trial
=================================

Release 1.1 as run 08 made it had no spare flip-flop. The specification gave
as the reason that a flip-flop with its clock tied low is an unclocked
register, which sign-off's constraint check refuses, but no run had tried
it. ``make spare-flop-trial`` at commit addad89 ran the functional ECO again
in ``build/spare_flop`` with an ``sg13g2_sdfrbpq_1`` in each of the 41 spare
groups, its clock, data, scan inputs and reset tied low, and judged the routed
result with sign-off's ``constrained``, ``equiv`` and ``frozen`` checks. The
verdict lines are listed below.

::

   PASS  equiv        6 of 6 items passed, 49 s
   FAIL  frozen       5 of 6 items passed, 87 s
           fail clock_tree: 41 changes: spare_0_3_flop (added), spare_0_4_flop (added), spare_0_5_flop (added), spare_0_6_flop (added), spare_0_7_flop (added) and 36 more
   PASS  constrained  19 of 19 items passed, 189 s

The constraint check found no register clock pin without a clock in either
mode (``clock/func`` and ``clock/shift``: 0), so the stated reason was wrong.
The equivalence check proved all 6,781 registers of the synthesized netlist,
and the spare flip-flops, which have no counterpart there, did not stop it.
Only the frozen check's ``clock_tree`` item counted each added flip-flop as a
change of the clock tree. Its other items, placement included, passed.

==========================  ==========================
Figure of the trial         Value
==========================  ==========================
spare cells                 410 (41 groups of 10)
setup WNS, slow corner      +0.300 ns (own extraction)
routing violations          0
cells_added                 671
cells_removed               131
cells_resized, cells_moved  0, 0
nets_rerouted               850
==========================  ==========================

The flip-flop is therefore part of every group from release 1.1 on. The
netlist patch lists the spare flip-flops (``spare_*_flop``) in the frozen
check's ``except`` table with the reason, and the trial target was removed,
since the ECO stage now does what it did. Not checked in the trial: the other
sign-off checks, which the release run covers.

The same reading showed that the 41 groups left the west column of hit stores
without spares. The grid points in its macros and pin channels were skipped,
but about 4,700 logic cells stand in its channels, and 5% of all
logic cells were 534 um or more from the nearest group (up to 895 um). The
spare placement now keeps out only the ten rows in front of each macro's pin
edge, in a narrow channel as elsewhere, and a grid point in a macro takes the
nearest free run within one pitch. Release 1.1 has 66 groups, and the nearest
group is within 262 um of every logic cell (run 11).
