=========================================
Run 21: compact derivative, signed off
=========================================

Run 21 is the first layout of the compact derivative (specification, section
18), built by ``make compact-layout`` from the plan of commit 50c4f93 and
signed off with ``signoff/zaratite_compact.toml``. No setting was changed
after the plan: the floorplan, pins, grid, trees and repair are those that
the specification describes, and every check passed on the first layout.
Sign-off was run twice on the same files, once into ``build/signoff/compact``
and once with ``--record`` into ``build/signoff/compact_record``, which wrote
the level's figures into ``runs/signoff.csv``.

Before the layout, releases 1.0, 1.1, 1.1.1 and 1.2 were built again from
an empty build folder with the changed shared scripts (the SRAM masters and
the floorplan script as settings), and ``make manifest-check`` found all
four sets of views equal to their manifests.

Synthesis and outline
=====================

The first synthesis gave 25,050 cells with the macros and 0.645 mm2 of cell
area at scan twin area with one tie a tied pin, which the floorplan script
turned into the frozen outline of 2047.12 x 1364.75 um, 2,793,814 um2 (53.0%
of the core). Its report checked the arrangement on three cores:

::

   outline                     die_um2     core_w     core_h  fit
   frozen                      2793814    2039.44    1357.19  fits
   band low                    2770000    2030.70    1351.36  fits
   band high                   2826000    2051.20    1365.03  fits

   pin channel, um                        232.57
   generator column, um                   133.34
   east column, um                        296.00
   fitter gap, um                         396.00

Sign-off
========

::

   PASS  slack        39 of 39 items passed, 134 s
   PASS  frozen       1 of 1 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 443 s
   PASS  rtl          7 of 7 items passed, 695 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_cycles_per_fit=7 synth_cells=25042 die_area_um2=2.7938e+06 core_area_um2=2.767e+06
            cell_area_um2=7.2191e+05 wire_length_um=2.202e+06 power_mw=17.751 period_ns=8.317
            setup_slack_ns=0.88545 hold_slack_ns=0.052398
   SIGNOFF FAIL zaratite_compact (not signed off): 30 passed; failed: record

The only failing item was ``record``, because ``runs/signoff.csv`` had no
row for the new level. The run with ``--record`` wrote its 14 figures and
passed the other 30 checks again with the same figures. The ``frozen``
check held every pin's edge and neighbours to release 1.1's layout, started
from the 1.1 final DEF read with its 512x32 masters and written as a
database (``compact/reference_db.tcl``), because sign-off's OpenROAD reads
no database that the layout tool writes (schema 0.139 against 0.129).

The flow's own timing is listed below by stage. The layout flow times scan
enable against half the period, as the standard grade's constraints give
it, so its worst setup path after the tree is scan enable into the constant
banks' write enables, which no mode has. The functional mode with the test
ports held low came out 97 ps pessimistic against sign-off and equal in hold.

=======================================  ===============  ==============  ========
Stage                                    Setup WNS (ns)   Hold WNS (ns)   Overflow
=======================================  ===============  ==============  ========
Detailed placement, after repair         +0.521           -0.589          n/a
After repair at the tree                 -0.143           +0.100          n/a
Global route, last                       +0.406           +0.097          0
Routed, extracted, flow constraints      +0.133           +0.052          n/a
Routed, extracted, ``func`` mode         +0.788           +0.052          n/a
Sign-off, ``func`` mode                  +0.885           +0.052          n/a
=======================================  ===============  ==============  ========

The router left no violation and the last global route no overflow.

Worst paths against the plan
============================

The worst setup path of each group at the slow corner is listed below from
``runs/worst_paths_compact.rst``, whose every slack agrees with sign-off's
to 0.0 ps, against release 1.1 (run 11) and the plan of section 18.5.

=============================  ==========  ==========  ===========================
Group                          Run 11      Run 21      Plan
=============================  ==========  ==========  ===========================
Fit lane accumulate            +0.788      +0.885      binds: binds
Road warrior compare           +1.055      +1.022      binds: second
SRAM read to capture register  +1.330      +1.089      about +1.5: third
Core reset recovery            +0.678      +5.285      tree: cured
Combination generator          +1.992      +1.776
aclk to clk                    +1.410      +1.898
Road input port                +1.277      +1.633
Hit stream ports               +2.086      +2.405
=============================  ==========  ==========  ===========================

The accumulate and the road warrior compare bind, as planned, and the core
reset's placed tree took its recovery from +0.678 to +5.285 ns. The SRAM read
keeps 1.089 ns, 0.4 ns less than the plan's estimate. The macro's read
stage is 6.740 ns against 6.949 ns in release 1.1, 0.209 ns shorter as its
Liberty says, but the capture register's clock arrives 0.610 ns after the
macro's on this path, against 0.752 ns in release 1.1, so 0.142 ns of the
SRAM clock lead is lost there. The tree's mean lead over the SRAM clock pins
is 0.807 ns at the slow corner; why the worst path's capture register sits
on an earlier leaf was not looked into, since the read does not bind. Hold
keeps 0.052 ns at the fast corner, on the ``clk`` to ``aclk`` read data
path into the AXI slave, which repair held to its 50 ps target.

Figures
=======

The main figures are listed below against release 1.1 (runs 11 and, for
the SRAM power, a power-only sign-off run on the 1.1 layout in this
session).

===============================  =====================  =====================
Figure                           Release 1.1            Derivative, run 21
===============================  =====================  =====================
Die                              2266.11 x 1510.74 um   2047.12 x 1364.75 um
Die area                         3,423,500 um2          2,793,814 um2
Core                             2258.40 x 1500.66 um   2039.04 x 1357.02 um
Macro area                       1,133,175 um2          822,333 um2
Utilization, freeze / routed     53.1% / 55.3%          53.0% / 55.8%
Synthesized / placed cells       25,149 / 39,774        25,042 / 36,120
Cell area                        739,682 um2            721,910 um2
Wire length                      2,198,737 um           2,202,042 um
Setup slack, func slow           +0.678 ns              +0.885 ns
Hold slack, slow / fast          +0.324 / +0.126 ns     +0.138 / +0.052 ns
Setup slack, shift               +13.017 ns             +15.970 ns
Clock skew                       0.254 ns               0.157 ns
IR drop                          0.086%                 0.056%
Power, workload                  18.11 mW               17.75 mW
Power of the SRAMs               1.76 mW                1.74 mW
Clock power                      5.69 mW                5.36 mW
Spare groups                     66                     48
DRC, LVS                         0, pass                0, pass
===============================  =====================  =====================

The die is 18.4% smaller. The SRAMs take 1.2% less power, since the
workload's reads and writes are the same and the 512x16 macro's energy per
access is close to the 512x32's. The 48 spare groups are the 6 x 8 grid that
0.65% of the 1.02 mm2 free core asks for, every point with a group.

The kit's extra DRC rules
=========================

Sign-off's ``drc`` ran once on this GDS with the kit's extra rules, in a
configuration of its own (``signoff/zaratite_compact_extra_rules.toml``,
``make compact-drc-extra``), since ``extra_rules`` cannot be set on the
command line. It ran 862 rules, against the 590 of the main rules, in 46
minutes, and none left a marker:

::

   PASS  drc          3 of 3 items passed, 2742 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

With no broken rule there was no cause to look for in the released layouts,
which were not run with the extra rules. Not run here: the kit's density
rules, as for the other levels.
