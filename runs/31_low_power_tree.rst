=======================================================
Run 31: release 1.5, smaller clock tree buffers
=======================================================

Run 31 is the full sign-off of ``zaratite_low_power`` with ``--record`` on
the layout of commit 8e9edc9, which adds the clock tree step
``low_power/steps/before_timing_repair.tcl`` to run 30's layout. It gave
SIGNOFF PASS in 1,236 s, every check passing and ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable::

   figures: bench_cycles_per_fit=7 synth_cells=26860 die_area_um2=3.4235e+06
   cell_area_um2=8.0783e+05 wire_length_um=2.4098e+06 power_mw=21.377
   setup_slack_ns=0.65639 hold_slack_ns=0.10894
   SIGNOFF PASS zaratite_low_power: 30 passed; not applicable: rebuilt, levels, faults, record

Clock tree
==========

After run 30 the clock tree was the largest part of the power left: 6.20 mW
in 1,691 buffers, 2.53 mW of it in the 1,055 leaf buffers of level 9, with a
clock slew of 54 ps against the limit of 150 ps. Every leaf drives at most 8
pins, the kit's fanout limit, so the buffers' sizes and not the clusters
were the lever. Three changes were judged at the clock tree stage with the
flow's own power estimate (``make power-estimate``) in trial folders beside
the committed layout:

==========================================  =========  ===========  =======  ===========
Trial                                       Estimate   Clock        Setup    Hold, fast
==========================================  =========  ===========  =======  ===========
Run 30's tree                               23.593 mW  6.571 mW     +0.508   +0.100 ns
Leaves downsized                            23.157     6.152        +0.408   +0.100
Clock gates at the centre of their loads    23.697     6.665        +0.449   +0.100
Leaves, then the trunk deepest first        22.884     5.894        +0.476   +0.100
The same with an early-arrival bound        22.960     5.968        +0.446   +0.100
==========================================  =========  ===========  =======  ===========

Each buffer takes the smallest size that keeps the slew at its loads under
100 ps at the slow corner, by the placement estimate, and no register later
than the latest arrival of the tree as built. The placement estimate read up
to 30 ps above the routed leaf slew, so the bound keeps about 50 ps of the
limit in hand. Moving the clock gates made the tree builder add 187 buffers
and was left out. The trunk trial was routed and taken:

===============================  ======================  ======================
Figure                           Run 30                  Run 31
===============================  ======================  ======================
``buf_16`` / 8 / 4 / 2 on clk    238 / 535 / 609 / 279   73 / 395 / 686 / 507
Power while fitting              22.110 mW               21.377 mW
Clock power                      6.650 mW                5.935 mW
Clock tree levels 1 to 10        6.197 mW                5.507 mW
Setup, slow corner               +0.826 ns               +0.656 ns
Hold, slow / fast corner         +0.226 / +0.116 ns      +0.271 / +0.109 ns
Clock skew / port skew           0.269 / 0.171 ns        0.268 / 0.135 ns
Clock slew                       54 ps                   64 ps
SRAM lead, slow, routed mean     0.932 ns                0.914 ns
Hold buffers                     1,251                   1,129
Placed cells                     42,196                  41,969
===============================  ======================  ======================

The SRAM lead stays within the plan's 0.8 +- 0.08 ns at the clock tree
stage (0.807 to 0.922 ns), and on the routed layout the mean is 18 ps nearer
the plan than run 30's.

Sizing and hold buffers
=======================

The last lever, sizing and hold buffers given back on paths with margin,
was judged from run 31's per-instance table before any trial. Non-clock
cells above size 1 draw 0.241 mW, the 1,129 hold buffers and delay cells
0.043 mW and the setup repair's buffers 0.470 mW, most of it wire switching
that a smaller cell keeps. ``repair_timing -recover_power`` at the global
route changed nothing. A step that makes every cell with 1.35 ns of setup
slack its size-1 version and then repairs the design was routed in a trial:
it changed 811 cells and gave 21.366 mW, 0.011 mW less, for a setup slack of
+0.389 ns in place of +0.656 ns. It was not taken. Run 34 built it again
from ``make low-power-recovery-trial`` to the same figures.

Own checks and power by window
==============================

``make low-power-final-checks`` passed on run 31's layout in 6 min 5 s.
The bank reads counted over the window (``make low-power-bank-reads``) give
2.45 mW for both banks against sign-off's 0.38 mW, so the layout draws
23.45 mW with the banks charged for their reads, within the goal of
29.4 mW. Sign-off's power check alone, each run in its own folder, gave
11.23 mW over the whole workload
(``signoff/zaratite_low_power_whole.toml``, 278 s) and 7.68 mW over the
table load (``signoff/zaratite_low_power_loading.toml``, 270 s), against
release 1.4's 18.13 and 15.00 mW.
