=============
Run summary
=============

Each run that decided something is listed below with its commit. WNS and
hold are at the slow corner in functional mode (hold at the fast corner from
run 04 on), from the flow's own timing unless the stage says sign-off. Area is
the standard-cell area without fill.

===  ========  =====================  ========  =======  ==========  ========  =====  ===========  =======================
Run  Commit    Stage reached          WNS (ns)  TNS      Hold (ns)   Overflow  DRC    Area (um2)   Record
===  ========  =====================  ========  =======  ==========  ========  =====  ===========  =======================
01   5a02141   synthesis, depth 8     (est.)    (est.)   n/a         n/a       n/a    477,731      01_first_synthesis.rst
02   fca1bff   detailed placement     +0.704    0        -0.644      n/a       n/a    n/a          02_first_placement.rst
03   586bfd2   routed, GDS            +0.680    0        +0.089      0         0      734,720      03_first_route.rst
04   ff6a8dc   sign-off, PASS         +1.085    0        +0.103      0         0      734,937      04_signoff.rst
05   a4ecea2   gated, sign-off, PASS  +0.659    0        +0.126      0         0      728,728      05_gated_signoff.rst
06   0d0d00c   clean rebuild, PASS    +0.659    0        +0.126      0         0      728,728      06_clean_rebuild.rst
07   63626e0   release 1.0, PASS      +0.659    0        +0.126      0         0      728,728      07_release.rst
08   a16e46b   ECO 1.1, PASS          +0.680    0        +0.126      0         0      733,141      08_eco_signoff.rst
09   e0ba9b9   revision, frozen only  n/a       n/a      n/a         n/a       0      733,141      09_revision_trial.rst
10   addad89   spare flip-flop trial  +0.300    0        n/a         n/a       0      n/a          10_spare_flop_trial.rst
11   3d17b24   release 1.1, PASS      +0.678    0        +0.126      0         0      739,682      11_release.rst
12   3d17b24   revision, record       n/a       n/a      n/a         n/a       0      739,682      12_revision_record.rst
===  ========  =====================  ========  =======  ==========  ========  =====  ===========  =======================

Run 02's hold misses are all on SRAM inputs before the clock tree, which
clocks the SRAMs early. Run 03's DRC count is the router's own check; run 04's
is the kit's deck as the sign-off command runs it.

Run 08 is the ECO of release 1.1 on release 1.0's routed database, and its
WNS and hold are sign-off's. Run 09 rewired the revision bits of run 08's
layout and ran sign-off's frozen check alone; its DRC count is the router's.
``paths_agreement.rst`` records how the worst-path table was brought into
agreement with sign-off, on the layout and sign-off report of run 07.

Run 10 is the functional ECO with a spare flip-flop in each group, judged by
sign-off's constraint, equivalence and frozen checks alone; its WNS is the
flow's own. Run 11 is the release run of 1.1, from a clean checkout, with
the spare groups that run 10 led to. Run 12 tried the revision change again
on the release layout and wrote the 1.1 figures into ``runs/signoff.csv``.

