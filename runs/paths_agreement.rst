=================================
Worst-path table against sign-off
=================================

The worst-path table of release 1.0 (``runs/worst_paths.rst``, run 07) gave
the fit lane's accumulate path, ``lanes[3].first_term_low`` to
``accumulator[31]``, +0.413 ns and the core reset's recovery path +0.579 ns.
Sign-off's timing of the same layout and parasitics gives +0.794 ns and
+0.659 ns. Both paths were timed again side by side with the sign-off run in
``build/signoff/full``, whose report records the checksum of
``build/flow/final.def`` and gives the figures of run 07.


1 Comparison
============

The inputs of the table's session and of sign-off's timing at the slow
corner are listed below.

====================  ===============================  ===============================
Input                 Table of release 1.0             Sign-off
====================  ===============================  ===============================
Timer                 the router's own                 OpenROAD
Layout                ``build/flow/final.odb``         ``build/flow/final.def``
Corner                slow, 1.08 V, 125 C              slow, 1.08 V, 125 C
Cell Liberty          kit, revision 0.1.4              flow platform, revision 0.1.3
SRAM Liberty          kit                              kit and platform, same tables
Parasitics            sign-off's SPEF                  the same file
Unannotated drivers   256, none with a load            256, none with a load
Constraints           ``zaratite_func.sdc``            the same file
Derates               0.95 early, 1.05 late            0.95 early, 1.05 late
Analysis              on-chip variation, CRPR          on-chip variation, CRPR
Port load and driver  20 fF, ``sg13g2_buf_4``          20 fF, ``sg13g2_buf_4``
====================  ===============================  ===============================

The stages of the accumulate path are compared below. Clock arrivals are at
the register clock pins and are measured from the clock edge. The data path
includes the clock to Q.

=============================  ==========  ==========  ==========
Stage (ns)                     Before      Sign-off    After
=============================  ==========  ==========  ==========
Launch clock arrival           1.783       1.759       1.759
Data path, 33 cells            7.184       6.819       6.819
Capture clock arrival          1.507       1.532       1.532
Clock reconvergence credit     0.141       0.105       0.105
Setup time                     0.334       0.332       0.332
Slack                          +0.413      +0.794      +0.794
=============================  ==========  ==========  ==========

The stages of the recovery path from ``u_core_reset.second_stage`` to
``counter[1][1]`` of hit writer 1 are compared below.

=============================  ==========  ==========  ==========
Stage (ns)                     Before      Sign-off    After
=============================  ==========  ==========  ==========
Launch clock arrival           1.780       1.760       1.760
Data path, 30 cells            6.928       6.880       6.880
Capture clock arrival          1.484       1.515       1.515
Clock reconvergence credit     0.051       0.032       0.032
Recovery time                  0.315       0.315       0.315
Slack                          +0.579      +0.659      +0.659
=============================  ==========  ==========  ==========

Every late stage was slower and every early stage faster than in sign-off.
The first clock buffer shows how. Its lines in the launch (late) and capture
(early) clock paths of sign-off's report are listed below, with the load in
fF.

::

     1   16.4639    0.0685    0.1579    0.1995 ^ clkbuf_0_clk_delay15062/X (sg13g2_buf_2)
     1   16.4639    0.0685    0.1428    8.4975 ^ clkbuf_0_clk_delay15062/X (sg13g2_buf_2)

The same lines of the table's session are listed below, with the load in pF.

::

     1    0.0175    0.0719    0.1630    0.2062 ^ clkbuf_0_clk_delay15062/X (sg13g2_buf_2)
     1    0.0152    0.0649    0.1390    8.4902 ^ clkbuf_0_clk_delay15062/X (sg13g2_buf_2)

The ratio of late to early delay is 1.105 in sign-off, which is 1.05/0.95,
so the derates were applied once in both sessions. The wider spread came
from the load. The net was 17.5 fF late and 15.2 fF early, where sign-off
has 16.5 fF for both. Revision 0.1.4 of the kit's cell Liberty gives input
pins a capacitance range, for example 14.95 to 17.28 fF on the rise of pin A
of ``sg13g2_buf_16``, where revision 0.1.3 gives 16.24 fF. The timer takes
the top of the range for late arrivals and the bottom for early ones. That
cost the accumulate path 0.365 ns on its data and 0.049 ns on its clocks,
and the larger reconvergence credit gave back 0.035 ns. In OpenROAD,
revision 0.1.4 gave +0.4137 and +0.5803 ns on the two paths. A copy of that
revision with the ranges deleted gave +0.7938 and +0.6593 ns. The ranges are
therefore the whole cause. The table values of the two revisions differ by
about 0.1 ps on these paths.


2 Port paths
============

With the platform's Liberty, the router's timer agreed with sign-off within
10 ps on the five worst paths of each session (1.5 ps on the recovery path).
The new agreement check then stopped on the port groups:

::

   Setup func: track_valid from u_track_output.track_valid$_DFF_PN0_: 3.5459 ns differs from sign-off by 119.0 ps (sign-off 3.6649 ns)
   Hold func: track_data[30] from u_track_output.head_data[30]$_DFF_P_: 0.1715 ns differs from sign-off by 60.3 ps (sign-off 0.2318 ns)
   Hold func: hit2_ready from g_layer[2].u_hit_writer.hit_ready$_DFF_PN0_: 0.1619 ns differs from sign-off by 52.5 ps (sign-off 0.2144 ns)
   Hold func: axi_bresp[1] from u_axi_slave.bresp[1]$_DFFE_PN0P_: 0.1397 ns differs from sign-off by 22.1 ps (sign-off 0.1618 ns)

The constraints refer each port budget to the clock pin of the register
nearest the mean clock arrival (``at_mean_arrival``). That procedure comes
with sign-off, and it takes another branch in a timer without OpenSTA's
inner commands. At the slow corner the router's timer chose
``u_road_warrior.g_slot[0].stored[29]``, and sign-off chose
``g_layer[4].u_hit_writer.g_half[1].g_quarter[0].counter[5][2]``. The two
timers also read the reference pin differently. The router's timer takes
its early arrival for setup, with a reconvergence credit, and sign-off's
takes its late arrival, without one. With sign-off's own reference pin,
taken from its ``effective.sdc``, the router's timer still gave +3.531 ns
on ``track_valid``, 134 ps below sign-off. The router's timer therefore
cannot give sign-off's port slacks, so the table is now timed by OpenROAD,
the timer that sign-off runs. OpenROAD cannot read the router's database, so
the layout is read from the DEF that sign-off reads.


3 Fix
=====

``scripts/worst_paths.tcl`` now reads the cell Liberty from the flow
platform (``WORST_PATHS_PLATFORM``), as sign-off does. Each session runs in
OpenROAD on ``final.def`` with the platform's LEFs, sets on-chip variation,
reconvergence, recovery and gating checks as sign-off does, and fails when
the SPEF leaves out a net that has a load. The summary reads sign-off's
slack table of each mode and corner from ``WORST_PATHS_SIGNOFF`` and checks
that the sign-off report records the checksum of the flow's DEF. It compares
every whole-block path and every group's worst path with sign-off's slack
at the same endpoint from the same startpoint, and it stops without writing
the document when any differs by more than 10 ps or when sign-off's figure
is missing or is not a number. Section 5 of ``runs/worst_paths.rst`` holds
the comparison.

The checks were seen to fail. ``make worst-paths_agreement_bad`` stops on a
sign-off table that gives the accumulate path 381 ps below the paths, lacks
the recovery endpoint and holds a slack that is not a number, and on a
layout that the sign-off report does not name. A DEF whose checksum differs
from the recorded one stopped the summary as well. A SPEF with one loaded
net removed stopped a session with the following message:

::

   net g_layer\[1\].u_hit_writer._0968_ of g_layer\[1\].u_hit_writer._2258_/Y has loads but no parasitics

``make worst-paths_bad`` still stops on the misspelt group and on a flow
folder without a layout.


4 Results
=========

The slacks before and after the fix are listed below with sign-off's. The
middle column is the router's timer with the platform's Liberty.

====================================  ==========  ================  ==========  ==========
Path (ns)                             Before      Platform Liberty  After       Sign-off
====================================  ==========  ================  ==========  ==========
Recovery, worst setup of the block    +0.579      +0.658            +0.659      +0.659
Fit lane accumulate, setup            +0.413      +0.794            +0.794      +0.794
Track output port, setup              +3.485      +3.546            +3.665      +3.665
Worst hold of the block               +0.108      +0.126            +0.126      +0.126
Track output port, hold               +0.139      +0.172            +0.232      +0.232
====================================  ==========  ================  ==========  ==========

Before the fix, the worst hold path of the block was a different endpoint
(``g_slot[8].stored[52]`` of the road warrior, +0.108 ns). After the fix,
40 of the 42 rows of the comparison agree within 0.05 ps, the rounding of the
report. The other two are group rows whose endpoint sign-off reaches worst
from another startpoint, so they are only bounded: the aclk to clk setup
path (+2.166 ns here, +1.724 ns in sign-off) and the clk to aclk hold path
(+0.297 ns here, +0.247 ns in sign-off).


5 Not checked
=============

Only the endpoints in the table were compared with sign-off. The typical
corner, hold at the slow corner and setup at the fast corner are not in the
table. The SPEF is taken from the sign-off folder as given, and only the
DEF's checksum ties the run to the layout.

The layout flow and the hand-off Liberty models still read the kit's
revision 0.1.4, so the flow's own timing carries the capacitance ranges that
cost the accumulate path 0.38 ns here. The router's timer also times the
output ports up to 0.13 ns more pessimistically than sign-off. Neither was
changed here.
