==================================
Run 16: faster grade, signed off
==================================

Run 16 is the faster grade built by ``make fast-layout`` with the layout
scripts of commit 16fb4b8 (the pins of release 1.1 and the channel-mouth
blockages of run 15), after release 1.0 and 1.1 had been rebuilt with the
changed shared scripts. Sign-off ran in full with ``--record``, which wrote
the level's figures into ``runs/signoff.csv``.

Before that, releases 1.0 and 1.1 were built again from the same work tree,
because the faster grade added calls to its own steps in the shared stage
scripts and a Liberty folder setting to the flow. ``make manifest-check``
found the 1.0 views equal to their manifest, and ``make eco-manifest`` wrote
the 1.1 manifest unchanged.

Sign-off
========

::

   PASS  slack        39 of 39 items passed, 236 s
   PASS  frozen       3 of 3 items passed, 297 s
   PASS  lvs          12 of 12 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1079 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_fit=7 synth_cells=25177 ... power_mw=19.974 period_ns=7.561
            setup_slack_ns=0.61768 hold_slack_ns=0.096042
   SIGNOFF PASS zaratite_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check held the pins, their order and the outline to the release
1.1 layout. ``scripts/compare_pins.py`` found the two abstracts' 341 pins
equal in layer, shape and order.

The flow's own timing is listed below by stage, with the cell Liberty that
sign-off reads. It came within 23 ps of sign-off's setup slack and 2 ps of
its hold slack.

==============================  ===============  ==============  ========
Stage                           Setup WNS (ns)   Hold WNS (ns)   Overflow
==============================  ===============  ==============  ========
After repair at the tree        +0.588           +0.100          n/a
Routed, extracted               +0.603           +0.037          0
After the timing ECO            +0.595           +0.098          n/a
Sign-off                        +0.618           +0.096          n/a
==============================  ===============  ==============  ========

Figures
=======

The main figures are listed below against release 1.1 (run 11).

==========================  =====================  =====================
Figure                      Release 1.1, run 11    Faster grade, run 16
==========================  =====================  =====================
Period                      8.317 ns               7.561 ns
Setup slack, func slow      +0.678 ns              +0.618 ns
Hold slack, slow / fast     +0.324 / +0.126 ns     +0.329 / +0.096 ns
Core reset recovery, slow   +0.678 ns              +4.404 ns
Setup slack, shift          +13.017 ns             +14.426 ns
Power, workload             18.11 mW               19.97 mW
Clock power                 5.69 mW                6.31 mW
IR drop                     0.086%                 0.062%
Placed cells                39,774                 38,538
Cell area                   739,682 um2            741,524 um2
Wire length                 2,198,737 um           2,340,324 um
Clock skew                  0.254 ns               0.211 ns
Spare groups                66                     59
DRC, LVS                    0, pass                0, pass
==========================  =====================  =====================

The faster grade has fewer cells than release 1.1 because the reset and scan
enable trees replace 1,823 buffers and inverters of synthesis and repair with
1,270. Power rises by 10.3%, in step with the clock. The worst path of each
group is in ``runs/worst_paths_fast.rst``; every one of its slacks agrees
with sign-off's to 0.0 ps.

Not run here: the kit's extra DRC and density rules (left out at this size,
as for the other levels).
