=====================
Zaratite-SVT Releases
=====================

The block ``zaratite`` comes in two grades of one function, and a compact
derivative. Release 1.1, the standard grade at 8.317 ns, adds the IDENTITY
register at 0x001C and 66 groups of spare cells, each with a flip-flop, to
release 1.0, as a functional ECO on the routed 1.0 layout. Release 1.2 is the
faster grade at 7.561 ns (132.26 MHz, 10% faster). It is a new layout of the
1.1 RTL with the same outline and pins, so that the chip can place either
grade in the same slot. Release 1.1.1 is the 1.1 layout, unchanged, with its
Liberty views and SPEF written again with the cell Liberty and via
resistances that sign-off times with. Its views replace those of 1.1 for the
standard grade. Release 1.3 is the compact derivative. It carries release
1.1's function on five two-port 512x16 hit stores, since a hit store word
holds one 16-bit hit, and is laid out at the standard grade's clock on an
outline of its own, 18% smaller, with the pins in release 1.1's order.

Releases 1.0 and 1.1 passed the full sign-off run with its release bars from
a clean checkout (SIGNOFF PASS, run 11), release 1.1 with sign-off's
``frozen`` check against the 1.0 layout. Release 1.2 passed the full sign-off
run with its release bars from a clean checkout of commit 84a2aa9 (run 18),
with the ``frozen`` check against the 1.1 layout's pins and outline, in the
same run as releases 1.0 and 1.1 (SIGNOFF PASS at all three levels). Release
1.1.1's views were written and measured in run 19 (commit 164e99f), and
release 1.1.1 passed the same release run from a clean checkout of commit
1b9c0ae (run 20, SIGNOFF PASS at all three levels). The compact derivative
passed the full sign-off in run 21 (commit 50c4f93) on its first layout, and
the release run 23 from a clean checkout of commit d0c99a5 (SIGNOFF PASS at
all four levels). Release 1.4 passed the full sign-off in run 24 (commit
6fe2259), and the release run 28 of all five levels from a clean checkout of
commit 55d0ecb (SIGNOFF PASS at all five levels), after runs 25 and 26 had
found two build faults, fixed in commits e407c7a and ea2327a. Release 1.5,
release 1.4's function at lower power in the 1.1 slot, passed its level's
sign-off in run 31 (commit 8e9edc9) and its level's sign-off with the
release bars from a clean checkout of commit af549a0 in run 32, and the
release run 35 of all six levels from a clean checkout of commit d144208
(SIGNOFF PASS at all six levels). Releases 1.5.1, 1.2.1 and 1.3.1 add the
reset handling of the interface specification, section 7, to the standard
grade, the faster grade and the compact derivative, and passed their
levels' sign-off in runs 36, 37 and 38 (commit 9a01f76), and the release
run 39 of all six levels from a clean checkout of commit 7a5b952 (SIGNOFF
PASS at all six levels). The runs are listed in the run summary.


1 Release runs
==============

Each release is named by its commit, and the repository keeps no tags. Each
release run was ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout. The releases, their runs and their views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 34 30 18

   * - Release
     - Commit
     - Sign-off run
     - What changed
     - Views
   * - 1.0
     - 63626e0
     - Run 07, SIGNOFF PASS with 30 checks.
     - First release.
     - ``make handoff`` into ``build/flow/handoff/``, held to its manifest by
       ``make manifest-check`` (integration notes, section 8).
   * - 1.1
     - 3d17b24
     - Run 11, SIGNOFF PASS with 31 checks, ``frozen`` passing.
     - IDENTITY register at 0x001C (0x5A530011), revision bits from tie-cell
       pairs, 66 spare-cell groups with a flip-flop each.
     - ``make eco-layout`` into ``build/eco/handoff/``, with a manifest of
       the views that changed from 1.0 (integration notes, section 8).
   * - 1.1.1
     - 1b9c0ae
     - Run 20, SIGNOFF PASS for ``zaratite``, ``zaratite_eco`` and
       ``zaratite_fast``, every own check and bad input as expected. Views
       written and measured in run 19.
     - The standard grade's Liberty views and SPEF at both corners, and its
       SDC by mode, whose reference registers moved. The layout is unchanged
       (GDS, abstract LEF and netlist byte for byte 1.1's).
     - ``make eco-views`` into ``build/eco_views/handoff/``, with a manifest
       against 1.1 (integration notes, section 8).
   * - 1.2
     - 84a2aa9
     - Run 18, SIGNOFF PASS for ``zaratite``, ``zaratite_eco`` and
       ``zaratite_fast``, ``frozen`` passing for 1.1 and 1.2, the record
       compared. Figures of run 17, reproduced.
     - The faster grade at 7.561 ns. A new layout of the 1.1 RTL with the 1.1
       pins and outline, placed reset and scan enable trees, the cell Liberty
       and via resistances that sign-off times with, and 59 spare groups.
     - ``make fast-layout`` into ``build/fast/handoff/`` (GDS, abstract LEF,
       Liberty at both corners, netlist, SPEF, SDC by mode), with a manifest
       against 1.1 (integration notes, section 11).
   * - 1.3
     - d0c99a5
     - Run 23, SIGNOFF PASS for ``zaratite``, ``zaratite_eco``,
       ``zaratite_fast`` and ``zaratite_compact``, every own check and bad
       input as expected, the record compared, work tree clean. Run 22 before
       it left one table's text changed. Run 21 was the full sign-off with
       ``--record``, SIGNOFF PASS, with ``frozen`` ``pin_order`` against the
       1.1 layout.
     - The compact derivative. Five two-port 512x16 hit stores (RTL patch
       ``compact/rtl.patch`` on the 1.1 sources), its own outline of 2047.12
       x 1364.75 um with the stores in two columns of rows, pins in 1.1's
       order and layers, 48 spare groups, and the faster grade's flow steps.
     - ``make compact-layout`` into ``build/compact/handoff/`` (GDS,
       abstract LEF, Liberty at both corners, netlist, SPEF, SDC by mode),
       with a manifest against 1.1 (integration notes, section 12).
   * - 1.4
     - 55d0ecb
     - Run 28, SIGNOFF PASS for all five levels, every own check, bad input
       and mutant as expected, the record compared, work tree clean. Run 24
       was the full sign-off with ``--record``, SIGNOFF PASS with 30 checks,
       ``frozen`` holding the base layers, pins, pin order and outline of
       1.1. Release run 25 failed release 1.4 on a missing build step, and
       run 26 passed it in the same clone after the fix.
     - STATUS bit 4 ``track_stall`` and IDENTITY 0x5A530014, on 9 spare cells
       of the 1.1 layout in the metal layers alone (``metal/rtl.patch`` and
       ``metal/tb.patch`` on the 1.1 sources).
     - ``make metal-layout`` into ``build/metal/handoff/``, written as
       1.1.1's, with a manifest against 1.1.1 (integration notes, section
       10).
   * - 1.5
     - d144208
     - Run 35, SIGNOFF PASS for all six levels, every own check, bad input
       and mutant as expected, the record compared, work tree clean. Run 31
       was the full sign-off with ``--record``, SIGNOFF PASS with 31 checks,
       ``frozen`` holding the pins, pin order and outline of 1.1, and run 32
       its level with the release bars from a clean checkout.
     - Release 1.4's function at 21.38 mW while fitting against 39.14 mW:
       held constant sets and gated registers (``low_power/rtl.patch`` on the
       1.4 sources), laid out again in the 1.1 outline, pins and macro
       places, IDENTITY 0x5A530015.
     - ``make low-power-layout`` into ``build/low_power/handoff/``, written
       as 1.1.1's, with a manifest against 1.4 (integration notes, section
       13).
   * - 1.5.1, 1.2.1, 1.3.1
     - 7a5b952
     - Run 39, SIGNOFF PASS for all six levels, every own check, bad input
       and mutant as expected, the record compared, work tree clean. Runs
       36, 37 and 38 were the full sign-off of each with ``--record``,
       SIGNOFF PASS with 30 checks.
     - The reset handling of the interface specification, section 7
       (``reset/rtl.patch`` on the sources of releases 1.5, 1.2 and 1.3),
       each block laid out again in its own outline, pins and macro places.
       IDENTITY unchanged.
     - ``make low-power-layout``, ``make fast-layout`` and ``make
       compact-layout``, into the same folders as releases 1.5, 1.2 and
       1.3, with their manifests (integration notes, sections 11 to 13).


2 Release 1.1 against release 1.0
=================================

The ECO of release 1.1 changed the routed 1.0 layout as listed below. Both
columns are from run 11, except where a figure names run 07.

===========================================  ==============================  ==============================================
Figure                                       1.0                             1.1
===========================================  ==============================  ==============================================
Cells added / removed by the ECO                                             927 (153 patch, 114 repair, 660 spare) / 131
1.0 cells moved / resized                                                    0 / 0
Nets rerouted                                                                980
Spare cells                                  none                            66 groups of 7 cells and 3 tie cells,
                                                                             660 cells, 9,460.3 um2
Setup slack, func slow                       +0.659 ns                       +0.678 ns
Worst ``aclk`` to ``clk`` path, setup        +2.166 ns (run 07)              +1.410 ns, through the patch
Hold slack, slow / fast                      +0.325 / +0.126 ns              +0.324 / +0.126 ns
Placed cells, cell area                      38,978, 728,728 um2             39,774, 739,682 um2
Wire length                                  2,161,551 um                    2,198,737 um
Clock skew                                   0.246 ns                        0.254 ns
Power                                        18.09 mW                        18.11 mW
Abstract LEF                                                                 unchanged, byte for byte
===========================================  ==============================  ==============================================

The spare groups are listed with their places in a generated table, which the
integration notes name in section 10.

Run 08 made the first 1.1 layout, with 41 groups and no spare flip-flop. Run
10 tried the flip-flop and found the SRAM column without spares, which led
to the release layout. The metal-only change of the revision bits was tried
in run 09, and again on the release layout in run 12 (``make
revision-trial``). Sign-off's ``frozen`` check kept the base layers. The
integration notes give the procedure in section 10.


3 Release 1.2 against release 1.1
=================================

The faster grade differs from release 1.1 as listed below, from runs 16 and
11.

===========================================  ==========================================  ==========================================
Figure                                       1.1                                         1.2
===========================================  ==========================================  ==========================================
Core clock, AXI4-Lite clock                  8.317 ns, 16.634 ns                         7.561 ns, 15.122 ns
Setup slack, func slow                       +0.678 ns (core reset recovery)             +0.621 ns (hit store read)
Core reset recovery, slow                    +0.678 ns                                   +4.578 ns
Hold slack, slow / fast                      +0.324 / +0.126 ns                          +0.270 / +0.098 ns
Placed cells, cell area                      39,774, 739,682 um2                         38,936, 744,802 um2
Wire length                                  2,198,737 um                                2,342,254 um
Clock skew                                   0.254 ns                                    0.218 ns
Power                                        18.11 mW                                    19.98 mW
Spare groups                                 66                                          59, sized from this layout's free area
Abstract LEF pins and outline                                                            equal, pin for pin
Cell Liberty of synthesis, layout, views     kit, revision 0.1.4                         flow platform, revision 0.1.3, as sign-off
Via resistance in the flow's extraction      0.002 ohm (platform settings)               20 ohm (technology LEF), as sign-off
Views against sign-off's port slacks         -0.141 to +0.066 ns                         -0.041 to +0.022 ns
===========================================  ==========================================  ==========================================

The views of both releases are compared port by port with sign-off in the
integration notes, section 11.1, and the faster grade's spare groups are
named there in section 11.

The faster grade is limited by the read of the two-port hit stores. The macro
takes 6.934 ns from its clock to its data at the slow corner, and with the
0.8 ns SRAM clock lead the capture registers at the pins keep 0.621 ns. The
road warrior compare (+0.697 ns) and the fit-lane accumulate (+0.709 ns)
come next, as run 17's worst paths showed. Power rises with the
clock, by 10.3%.

Release 1.1's layout timed at 7.561 ns failed only the core reset's recovery,
by 0.078 ns, through a 30-cell chain of repair buffers (run 13). The plan
that followed and the fixes, each at its cause, are in the specification,
section 16. Run 14 was the first layout, whose track pins came out up to
1.7 um off 1.1's. Run 15 moved them onto 1.1's abstract and kept the store
channel mouths free of logic after a one-track overflow. Run 16 signed off,
and run 17 extracted with the technology LEF's via resistances, which
brought the views within 41 ps of sign-off.


4 Release 1.1.1 against release 1.1
===================================

Release 1.1.1 differs from release 1.1 in its views alone, as listed below
(runs 19 and 11). Each set of views was measured against sign-off's timing
and extraction of the same 1.1 layout in run 19.

=========================================================  ===================================================  ===================================================
Figure                                                     1.1                                                  1.1.1
=========================================================  ===================================================  ===================================================
GDS, abstract LEF, netlist                                                                                      the same files, byte for byte
Cell Liberty of the views                                  kit, revision 0.1.4                                  flow platform, revision 0.1.3, as sign-off
Via resistance in the views' extraction                    0.002 ohm (platform settings)                        2.2 to 22 ohm a cut (technology LEF), as sign-off
Views against sign-off's port slacks                       -0.141 to +0.066 ns, 50 of 650 pairs                 -0.024 to +0.015 ns, none over
                                                           over 50 ps optimistic
SPEF resistance against sign-off's, clock / port nets      -75.7% / -83.5%                                      -0.2% / -0.2%
SPEF capacitance against sign-off's, clock / port nets     +5.4% / +10.1%                                       +5.4% / +10.1%
Mean ``clk`` arrival at the registers, slow corner         1.520 ns                                             1.586 ns
Reference registers of the port budgets                    ``clk``: ``lanes[3]`` ``silicon_coordinate[30]``,    ``clk``: ``lanes[3]`` ``product_carry[14]``,
                                                           ``aclk``: ``rdata[10]``                              ``aclk``: ``rdata[14]``
=========================================================  ===================================================  ===================================================

The port slacks of both sets of views and the SPEF comparison of release
1.1.1 are tabled in the integration notes, section 11.1.


5 Release 1.3 against release 1.1
=================================

The compact derivative differs from release 1.1 as listed below (runs 21 and
11). The slacks by group are setup at the slow corner and hold at the fast
corner, from the worst-path tables of runs 11 and 21, which agree with
sign-off. The SRAM power of release 1.1 was measured in run 21's session by
sign-off's power check alone on the 1.1 layout, with the same workload.

=====================================================  =============================================  =============================================
Figure                                                 1.1                                            1.3
=====================================================  =============================================  =============================================
Die                                                    2266.11 x 1510.74 um, 3,423,500 um2            2047.12 x 1364.75 um, 2,793,814 um2
Core                                                   2258.40 x 1500.66 um                           2039.04 x 1357.02 um
Utilization at freeze / routed                         53.1% / 55.3%                                  53.0% / 55.8%
Macro area                                             1,133,175 um2 (5 x 512x32 two-port)            822,333 um2 (5 x 512x16 two-port)
Cells synthesized / placed                             25,149 / 39,774                                25,042 / 36,120
Cell area                                              739,682 um2                                    721,910 um2
Wire length                                            2,198,737 um                                   2,202,042 um
Setup, fit lane accumulate                             +0.788 ns                                      +0.885 ns
Setup, road warrior compare                            +1.055 ns                                      +1.022 ns
Setup, SRAM read to capture register                   +1.330 ns                                      +1.089 ns
Setup, core reset recovery                             +0.678 ns                                      +5.285 ns
Setup, combination generator                           +1.992 ns                                      +1.776 ns
Setup, ``aclk`` to ``clk`` / ``clk`` to ``aclk``       +1.410 / +5.386 ns                             +1.898 / +5.615 ns
Setup, road / hit / track / AXI ports                  +1.277 / +2.086 / +3.661 / +5.971 ns           +1.633 / +2.405 / +3.603 / +5.340 ns
Hold, slow / fast corner                               +0.324 / +0.126 ns                             +0.138 / +0.052 ns
Clock skew                                             0.254 ns                                       0.157 ns
IR drop                                                0.086%                                         0.056%
Power, total / SRAMs / clock                           18.11 / 1.76 / 5.69 mW                         17.75 / 1.74 / 5.36 mW
Spare groups                                           66                                             48, sized from this layout's free area
Views against sign-off's port slacks                   1.1.1: -0.024 to +0.015 ns                     -0.036 to +0.033 ns
=====================================================  =============================================  =============================================

The derivative's die area lies in its band of 2,770,000 to 2,826,000 um2,
and its pins keep release 1.1's order, which sign-off's ``frozen`` check
holds as ``pin_order``. Its spare groups and its views against sign-off are
in the integration notes, section 12.

The compact derivative is limited by the fit-lane accumulate (+0.885 ns) and
the road warrior compare (+1.022 ns), the same logic as release 1.1's, as its
plan expected (specification, section 18.5). The 512x16 store's read is
0.209 ns shorter than the 512x32's and keeps 1.089 ns, and the core reset's
placed tree took its recovery from +0.678 to +5.285 ns, as the worst-path
table of run 21 shows. Its hold slack at the fast corner, +0.052 ns on the
``clk`` to ``aclk`` read data, is the repair target of 50 ps and leaves
little. The outline is set by the macros and the 53% rule. The five stores,
the map and the banks take 0.822 mm2 of the 2.767 mm2 core.

The routed derivative is shown below.

.. image:: layout_compact.png
   :alt: Routed compact derivative, release 1.3


6 Release 1.4 against release 1.1
=================================

Release 1.4 is the 1.1 layout with STATUS bit 4 ``track_stall`` wired on its
spare cells and the revision bits rewired to 0x14 (specification, section
19). Its figures are listed below against release 1.1's, each from the run
named. The release 1.1 column takes its slacks from the worst-path table of
run 11, its power, skew and IR drop from release 1.1's sign-off, and its
views' agreement from release 1.1.1 (run 19), whose views it replaces as
the standard grade's. Slacks are setup at the slow corner and hold at the
fast corner.

=====================================================  =============================================  =============================================
Figure                                                 1.1                                            1.4 (run 24)
=====================================================  =============================================  =============================================
Cells added / removed / moved / resized                                                               0 / 0 / 0 / 0
Spare cells used / left                                0 / 660                                        9 / 651, in 4 of 66 groups
Nets rerouted                                                                                         38 (31 by the step, the rest by the router)
Wire length                                            2,198,737 um                                   2,201,610 um
Setup, fit lane accumulate                             +0.788 ns                                      +0.788 ns
Setup, road warrior compare                            +1.055 ns                                      +1.055 ns
Setup, SRAM read to capture register                   +1.330 ns                                      +1.330 ns
Setup, core reset recovery                             +0.678 ns                                      +0.676 ns
Setup, combination generator                           +1.992 ns                                      +1.992 ns
Setup, ``aclk`` to ``clk`` / ``clk`` to ``aclk``       +1.410 / +5.386 ns                             +1.381 / +5.381 ns
Setup, road / hit / track / AXI ports                  +1.277 / +2.086 / +3.661 / +5.971 ns           +1.276 / +2.085 / +3.607 / +5.971 ns
Hold, slow / fast corner                               +0.324 / +0.126 ns                             +0.324 / +0.126 ns
Hold, ``aclk`` to ``clk`` / track port                 +0.139 / +0.232 ns                             +0.138 / +0.232 ns
New path, STATUS read (setup / hold)                                                                  +1.899 / +0.251 ns
New path, STATUS clear (setup / hold)                                                                 +2.989 / +0.404 ns
New path, set term from ``track_ready``                                                               +3.263 / +0.249 ns
New path, flag to response bit 4                                                                      +6.078 / +0.275 ns
New path, scan input of the flag (shift)                                                              +38.721 / +0.227 ns
Clock skew                                             0.254 ns                                       0.260 ns
IR drop                                                0.086%                                         0.086%
Power, total / SRAMs / clock                           18.11 / 1.76 / 5.69 mW                         18.13 / 1.76 / 5.70 mW
Kit's extra DRC rules                                  not run                                        862 rules, 0 markers, on base layers of 1.1
Views against sign-off's port slacks                   1.1.1: -0.024 to +0.015 ns                     -0.025 to +0.014 ns, none optimistic
=====================================================  =============================================  =============================================

Release 1.4 keeps release 1.1's limits. The new paths keep at least
+1.899 ns of setup, so the change binds nothing. Three old paths moved: the
worst ``aclk`` to ``clk`` path by 29 ps and the track output port by 54 ps,
because nets on them gained a load of the change, and the core reset's
recovery by 2 ps. The abstract LEF is release 1.1's byte for byte, and the
pins, pin order, outline and base layers are held by sign-off's ``frozen``
check. The extra rules' result stands for the standard grade too, since the
base layers are 1.1's.

The part of the core that the change touched is shown below (x = 1,350 to
2,266 um, y = 50 to 760 um, run 24), with every net on a used spare's pins
drawn over the cells. Constant bank B lies at the left, and the track port
at the right edge.

.. image:: layout_1_4_change.png
   :alt: Nets of the release 1.4 change, routed


7 Release 1.5 against release 1.4
=================================

Release 1.5 is release 1.4's function at lower power while fitting, a new
layout in the 1.1 outline with the 1.1 pins and macro places (specification,
section 20). It passed its level's sign-off in run 31 and the release run
of all six levels from one clean checkout in run 35 (commit d144208). Its
figures against release 1.4's, each with its run, are in the
specification, section 20.6. The main ones are listed below.

=============================================  =====================  =====================
Figure                                         1.4                    1.5 (run 31)
=============================================  =====================  =====================
Power while fitting, sign-off                  39.14 mW (run 29)      21.38 mW
Power while fitting, bank reads counted        39.18 mW (run 29)      23.45 mW
Power over the whole run                       18.13 mW (run 24)      11.23 mW
Power while the tables load                    15.00 mW (run 29)      7.68 mW
Setup, slow corner                             +0.676 ns              +0.656 ns
Hold, slow / fast corner                       +0.324 / +0.126 ns     +0.271 / +0.109 ns
Cells synthesized / placed                     25,138 / 39,774        26,860 / 41,969
Core utilization, routed                       55.3%                  57.3%
Clock gates / ungated registers                114 / 1,478            180 / 509
IR drop                                        0.086%                 0.061%
Kit's extra DRC rules                          0 markers (run 24)     0 markers (run 33)
=============================================  =====================  =====================

The levers that release 1.5 uses would carry over to the faster grade and
the derivative, whose macros draw 18.78 and 16.82 mW while fitting (run 29),
most of it in the banks:
the held sets and the gates are RTL changes, and the clock tree step is a
layout step. The faster grade would lose some of the setup that the larger
lanes cost (0.13 ns in release 1.5), where it keeps +0.621 ns. Neither was
changed.


8 Releases 1.2.1, 1.3.1 and 1.5.1
=================================

Releases 1.2.1, 1.3.1 and 1.5.1 are the faster grade, the compact derivative
and the standard grade with the reset handling of ``reset/rtl.patch``
(specification, section 21). Each was laid out again by its own target in
the outline, pins and macro places of the release that it follows, and
passed its level's full sign-off in runs 36, 37 and 38 (commit 9a01f76)
and the release run 39 of all six levels (commit 7a5b952), which rebuilt
every layout byte for byte.
Their figures against those of releases 1.5, 1.2 and 1.3 are listed below,
from the runs named. Power is sign-off's figure over each level's window.

===============================  ====================  ====================  ====================  ====================  ====================  ====================
Figure                           1.5 (run 31)          1.5.1 (run 36)        1.2 (run 17)          1.2.1 (run 37)        1.3 (run 21)          1.3.1 (run 38)
===============================  ====================  ====================  ====================  ====================  ====================  ====================
Setup, func                      +0.656 ns             +0.851 ns             +0.621 ns             +0.782 ns             +0.885 ns             +0.626 ns
Limiting path                    lane accumulate       hit store counter     SRAM read             SRAM read             lane accumulate       road warrior compare
Hold, slow / fast                +0.271 / +0.109 ns    +0.149 / +0.068 ns    +0.270 / +0.098 ns    +0.210 / +0.096 ns    +0.138 / +0.052 ns    +0.307 / +0.100 ns
Power                            21.38 mW, fitting     21.73 mW, fitting     19.98 mW, workload    19.82 mW, workload    17.75 mW, workload    17.52 mW, workload
Bank reads counted               23.45 mW              23.81 mW
Cells synthesized / placed       26,860 / 41,969       26,904 / 40,554       25,177 / 38,936       25,216 / 37,592       25,042 / 36,120       25,026 / 36,767
Core utilization, routed         57.3%                 57.0%                 55.4%                 55.0%                 55.8%                 55.9%
IR drop                          0.061%                0.054%                0.066%                0.061%                0.056%                0.098%
Views against sign-off           -0.032 to +0.018 ns   -0.038 to +0.021 ns   -0.041 to +0.022 ns   -0.029 to +0.016 ns   -0.036 to +0.033 ns   -0.028 to +0.022 ns
Kit's extra DRC rules            0 markers (run 33)    0 markers             not run               0 markers             0 markers (run 21)    0 markers
===============================  ====================  ====================  ====================  ====================  ====================  ====================

The patch adds no register and no clock gate. Each layout is a new run of
the same scripts, so its placement and repair differ throughout from the
earlier one, and the limiting slacks moved by up to 0.26 ns either way.
The derivative's worst path is now the road warrior compare, where a
``nor4_1`` stage takes 1.25 ns into 52 fF, and its hold at the fast corner
left the repair target. The directed test of the reset handling and its
bad inputs are described in the record of runs 36 to 38.


9 Closed
========

The specification, reference model, protocol models and RTL with clock
gating throughout are closed. The testbench is closed with 12 runs, 99.45%
of lines and 97.92% of branches, and 30 of 30 and 16 of 20 mutants caught on
releases 1.1 and 1.2. Also closed are the constraints of both grades, the
flow from synthesis to GDS with its ECO stage and the faster grade's own
steps, the hand-off views of each release with their read-back check, the
integration notes, and the release sign-off runs of all three releases. The
functional ECO of release 1.1 is closed with its spare cells, and the faster
grade with the 1.1 pins, its spare cells and its own final checks. The
worst-path tables agree with sign-off within 10 ps on every compared path
that starts where sign-off's does (Worst-path table against sign-off, in the
run records).

Finding R7 of the design review is closed for both grades. The faster
grade's flow, repair and views and the standard grade's views of release
1.1.1 read sign-off's cell Liberty and extract with sign-off's via
resistances. The final checks hold their port slacks to sign-off's, within
41 ps and 24 ps and at most 22 ps and 15 ps optimistic, against a bound of
50 ps. The read-back of the views of releases 1.1.1 and 1.2 counts the port
budgets from the constraints' reference registers.

The compact derivative, release 1.3, is closed with its RTL patch, outline
derivation, floorplan and its fit check at both edges of the die area band,
pins in release 1.1's order, full sign-off (run 21), its own final checks and
their bad inputs, its views within 36 ps of sign-off, and review findings C1,
C2 and C4. Finding C3 is closed by the CI budget by step (CI Budget by Step,
in the run records).

Release 1.5's RTL patch, its layout steps, its level sign-off (run 31),
the release run of all six levels (run 35), the kit's extra DRC rules on its
GDS (run 33), its own final checks and their bad inputs are closed. So are the comparison
of its ports with release 1.4's in every ``clk`` cycle of every bench run
(``make low-power-port-trace``), the held-set test of a table rewritten
while idle and of a core reset across a held set's fill, the count of the
bank reads, and review findings P1 to P8.

Releases 1.5.1, 1.2.1 and 1.3.1 are closed with the reset handling of
``reset/rtl.patch``, its directed test on the three blocks' sources
(``make reset-held-access-test``) and its bad inputs, the three layouts,
their level sign-off (runs 36 to 38), the release run (run 39), the kit's
extra DRC rules on their GDS, their own final checks and bad
inputs, and release 1.5.1's port-trace comparison and held-set test against
release 1.4's sources with the same patch.


10 Open items
=============

No check fails, so ``tb/pending`` is empty. The items below are limits of
what was run and weaknesses that no check fails on, each with its reason.

10.1 What was not run or not checked
------------------------------------

- The IR drop is fed at the block's own pins, so the chip's grid above them
  is not in the figure.
- The block carries no fill. The kit's density rules were run once, on
  release 1.4's GDS (run 27, ``make metal-drc-density``, 58 minutes): every
  layer but GatPoly is under its minimum global density (Activ 33.96%
  against 35%, Metal1 26.32%, Metal2 to Metal5 10.00% to 19.09% against
  35%, TopMetal1 6.35% and TopMetal2 0% against 25%), Metal1 to Metal5 are
  under 25% in 2 to 15 of the 15 windows of 800 x 800 um, and no layer is
  over a maximum. The chip's fill must bring them up (integration notes,
  section 9). The SRAMs are black boxes to DRC and LVS. The kit's extra DRC rules were run once on the
  compact derivative's GDS (run 21, ``make compact-drc-extra``, 862 rules
  against the main rules' 590, 46 minutes) and once on release 1.4's GDS
  (run 24, ``make metal-drc-extra``, 51 minutes), and once on release
  1.5's GDS (run 33, ``make low-power-drc-extra``, 29 minutes). All three
  left 0 markers. They ran once more on the GDS of releases 1.5.1, 1.2.1
  and 1.3.1 (``make low-power-drc-extra``, ``make fast-drc-extra``, ``make
  compact-drc-extra``, 21 to 25 minutes each, record of runs 36 to 38),
  also with 0 markers.
  Release 1.4's base layers are release 1.1's, so the standard grade's
  layout has no marker under them either. Releases 1.0 and 1.2 were checked
  with the main rules alone, as at a release.
- Five (release 1.1) and four (releases 1.2 and 1.2.1) of 22,751, four of
  the derivative's 22,111 and four of release 1.5.1's 25,112 compare points
  of the RTL check rest on random cycles, not on a proof. In releases 1.2.1,
  1.3.1 and 1.5.1 they are bits of the road warrior's credit return window.
- The netlist patch proves the changed unit's register inputs by SAT, but
  looks at the rest of the block by random patterns only. A change outside
  the unit that random patterns miss would be left to sign-off's equivalence
  check, which compares the patched netlist with the 1.1 synthesis.
- The bench presents a write and a read together only for IDENTITY. The
  general rule for other registers (interface specification, section 6) is
  met by the AXI slave's order of tests but not exercised, because the
  bench's AXI master makes one access at a time.
- The revision trials (runs 09 and 12) ran sign-off's ``frozen`` check
  alone, on release 1.1. Their RTL was not built, so their function, timing,
  DRC and LVS were not checked, and no revision trial was run on the faster
  grade.
- The reset X check is a zero-delay simulation of its own short testbench,
  so it does not run at either grade's period. The sign-off bench runs on
  the netlists at each grade's period.
- CI runs the derivative's bench but not its coverage and mutants, which only
  the full sign-off runs (run 21: 99.45% of lines and 97.92% of branches, 30
  of 30 mutants and 16 of 20 control mutants caught). CI runs coverage and
  mutants on release 1.4 alone, whose RTL contains releases 1.0's and 1.1's,
  and only the bench on releases 1.0, 1.1 and 1.3.
- Release 1.4's bench compares STATUS bit 4 in every STATUS read whose
  sampling cycle it can tell from the ports, which was every read of its
  twelve runs. The interface specification gives the outcome of a set and a
  clear of the bit in one cycle, but not the ``clk`` edge at which the core
  performs an access, so the test that meets them relies on the response
  timing that the bench measures (one edge between acceptance and
  response). ``make metal-unit-test`` drives the 1.4 register unit alone
  and meets the set and the clear at edges that it chooses, from two edges
  before to two after (22 checks; ``make metal-unit-test_bad`` makes it
  fail on five mutants of the unit), and sign-off's ``equiv`` holds the
  final netlist to that RTL; the unit test reads the unit's ports, not the
  block's. STATUS accesses that cross a core reset are not tested for
  bit 4, and the reference model does not see the track port's ready
  pattern, so bit 4 is checked against the bench's own model of the ports.
- Release 1.4 runs twelve bench runs, the limit, so it runs two random
  seeds where release 1.1 runs three. None of sign-off's 50 mutants fell on
  the new logic, so eight mutants of it are made by ``make metal-mutants``,
  and the 1.4 bench catches all eight.
- The hand-off SPEF of both grades comes from the layout tool's extraction,
  whose capacitance on the clock and port nets is 5.4% and 10.1% above
  sign-off's extraction of the same layout, most of it on short nets
  (release 1.1.1, integration notes, section 11.1). The cause inside the
  tool was not found. The Liberty views written from it agree with sign-off
  as above.
- The derivative's SRAM clock lead on its worst read path is 0.142 ns below
  release 1.1's, for a cause in the tree that was not looked into (run 21).
- Sign-off's OpenROAD still refuses the layout tool's databases (schema
  0.139 against 0.129), tried again with release 1.4 and once more with
  sign-off 1.6d, whose ``frozen`` check stopped on the same message when
  started from ``build/eco/final.odb``, so the derivative's
  ``frozen`` check starts from a database that OpenROAD writes from the 1.1
  DEF, and release 1.4's starts from the 1.1 DEF itself.

- The port-trace comparison of releases 1.4 and 1.5 and the held-set test
  run on the RTL alone. Sign-off's ``equiv`` and ``rtl`` checks hold the 1.5
  netlists to that RTL, and its bench runs on them.
- The flow's own power estimate (``make power-estimate``) holds each gate
  output to one transition a cycle, because activity propagation through the
  multiplier trees gave 36 mW on release 1.5's clock tree stage. Its total
  came within 1 mW of sign-off's, but its registers read about 3 mW low and
  its logic about 3 mW high, so it judged the levers by difference only.

10.2 Weaknesses and margins
---------------------------

- The four control mutants that survive cannot be seen at the ports within
  the specification. Run 05 lists them, and runs 11, 17 and 21 found the
  same four on both grades and the derivative.
- 1,477 registers stay on the free clocks in both grades. They are pipeline
  registers that load on every cycle, synchronizers and groups of fewer than
  four bits (listed in the specification, section 8.2).
- The standard grade's layout flow reads the kit's cell Liberty and extracts
  with the platform settings' via resistance of 0.002 ohm, as its layout was
  built and signed off. Only its views were written again, in release 1.1.1.
- The read-back of release 1.0's views still counts the port budgets from
  the block's latest clock-tree path, while the interface counts them from
  the mean arrival at the registers, about 0.10 ns earlier at the slow
  corner. The read-back of releases 1.1.1 and 1.2 takes the reference
  registers from the view agreement's timing of the layout, so it runs only
  after a full sign-off.
- The worst-path table of release 1.1 bounds two group rows only, whose
  endpoints sign-off reaches worst from another startpoint (Worst-path table
  against sign-off, section 4). The faster grade's has one such row.
- The spare flip-flops are held in reset and stand in no scan chain. A fix
  that uses one moves its clock to a tree leaf, which changes the clock
  tree, and leaves it unscanned unless a chain is rewired (specification,
  section 11.3). Four grid points in hit stores carry no spare group in each
  grade. Release 1.4 used one, on a clock leaf that now has 8 loads, the
  kit's limit, and put it in scan chain 5.
- Release 1.4 took 29 ps from the worst ``aclk`` to ``clk`` path (+1.381 ns)
  and 54 ps from the track output port, because nets on them gained a load
  of the change (specification, section 19.6).
- The flow's timing ECO after the functional ECO is kept from resizing or
  moving 1.0 cells by sign-off's goals, not by its script.
- The faster grade's flow times scan enable against the whole functional
  period, as test mode, because it is static in functional use. Sign-off
  times it in shift mode only, as for both grades (specification, section
  16.2).
- The faster grade's last global route needed three steps of its layer-cut
  easing to end without overflow (run 17), so its routing at the store
  corners has little margin.
- The views of either grade may be up to 50 ps optimistic before their check
  fails. The bound was chosen after a first bound of 10 ps failed on 159 of
  650 port and corner pairs of the faster grade. The views measured at most
  22 ps (run 17) and 15 ps (release 1.1.1, run 19).
- The window's outcome for chains of matching tracks follows their arrival
  order, as the specification states (section 7).
- An AXI access accepted on the same ``aclk`` edge at which a core reset is
  first seen is held and served after that reset (interface specification,
  section 7).
- Release 1.5.1's hold slack at the fast corner is +0.068 ns, 18 ps over
  the flow's repair target, on the scan input of a counter register from
  its neighbour in the chain.
- IDENTITY reads the same revision in releases 1.5.1, 1.2.1 and 1.3.1 as in
  releases 1.5, 1.2 and 1.3, so software cannot tell from it whether the
  reset handling of section 8 is in place.
- The directed reset bench reaches phases 2 and 3 of an access with the
  table read alone, because a register access or a table write is taken
  and acknowledged in one ``clk`` cycle. The change of each file of the
  patch is taken back alone on the standard grade's tree only, not on the
  faster grade's or the derivative's.
- Sign-off's power check charges a bank for about q squared of its reads
  when it reads in a fraction q of the cycles. Release 1.5.1's banks read in
  14.8% of the window, and its sign-off figure of 21.73 mW is 2.07 mW
  optimistic against the reads counted and priced at the Liberty's read
  energy (23.81 mW, ``make low-power-bank-reads``), which leaves out the
  address and data pins' share, under 0.05 mW a bank.
- Release 1.5.1 fills the 1.1 outline to 57.0% after routing, and its
  floorplan check allows 5 points about 53% where the other levels allow 3.
  Its lane regions are a third of the bank wide, not a quarter as in 1.1, so
  they reach past their own slice of the bank.
- Four of sign-off's mutant survivors on releases 1.5 and 1.5.1 lie in the
  logic that release 1.5 added and only waste power (a fit that reuses its set writing the held words in
  one lane, a datapath gate held open, the held set invalidated in every
  cycle after a table write, bank A reading past its last step). No port
  shows them, so the project's activity monitor stands for a test of them.
- The derivative's layout flow times scan enable against half the period,
  as the standard grade's constraints give it, so the flow's own worst setup
  path is one that no mode has. Sign-off times scan enable in shift mode
  only. Its fit check at the band's lower edge leaves 3.6 um of width.
