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
13   16fb4b8   1.1 timed at 7.561 ns  -0.078    -0.598   +0.126      0         0      739,682      13_fast_baseline.rst
14   4491e3c   faster, sign-off FAIL  +0.550    0        +0.088      0         0      739,735      14_fast_first_layout.rst
15   16fb4b8   faster, pins trial     +0.603    0        +0.037      0         0      n/a          15_fast_pins.rst
16   16fb4b8   faster, sign-off PASS  +0.618    0        +0.096      0         0      741,524      16_fast_signoff.rst
17   da46174   faster, sign-off PASS  +0.621    0        +0.098      0         0      744,802      17_fast_via_resistance.rst
18   84a2aa9   release 1.2, PASS      +0.621    0        +0.098      0         0      744,802      18_release.rst
19   164e99f   views 1.1.1, PASS      +0.678    0        +0.126      0         0      739,682      19_standard_views.rst
20   1b9c0ae   release 1.1.1, PASS    +0.678    0        +0.126      0         0      739,682      20_release.rst
21   50c4f93   1.3 sign-off, PASS     +0.885    0        +0.052      0         0      721,910      21_compact.rst
22   945fb12   release 1.3, tree      +0.885    0        +0.052      0         0      721,910      22_release.rst
23   d0c99a5   release 1.3, PASS      +0.885    0        +0.052      0         0      721,910      23_release.rst
24   6fe2259   1.4 metal, sign-off    +0.676    0        +0.126      0         0      739,682      24_metal.rst
25   e407c7a   release run, 1.4 FAIL  +0.676    0        +0.126      0         0      739,682      25_release.rst
26   ea2327a   release 1.4, PASS      +0.676    0        +0.126      0         0      739,682      26_release.rst
27   e0350f4   1.4 density rules      n/a       n/a      n/a         n/a       62     739,682      27_density.rst
28   55d0ecb   release 1.4, PASS      +0.676    0        +0.126      0         0      739,682      28_release.rst
29   a738d27   power while fitting    n/a       n/a      n/a         n/a       n/a    739,682      29_power_windows.rst
30   ed3fa69   release 1.5, PASS      +0.826    0        +0.116      0         0      817,200      30_low_power.rst
31   8e9edc9   release 1.5, PASS      +0.656    0        +0.109      0         0      807,831      31_low_power_tree.rst
32   af549a0   1.5 release bars PASS  +0.656    0        +0.109      0         0      807,831      32_low_power_release.rst
33   d144208   1.5 extra DRC rules    n/a       n/a      n/a         n/a       0      807,831      33_low_power_extra_rules.rst
34   d144208   1.5 sizing trial       +0.389    0        +0.116      0         n/a    n/a          34_sizing_trial.rst
35   d144208   release 1.5, PASS      +0.656    0        +0.109      0         0      807,831      35_release.rst
36   9a01f76   1.5.1 sign-off, PASS   +0.851    0        +0.068      0         0      797,051      36_reset_handling.rst
37   9a01f76   1.2.1 sign-off, PASS   +0.782    0        +0.096      0         0      731,713      36_reset_handling.rst
38   9a01f76   1.3.1 sign-off, PASS   +0.626    0        +0.100      0         0      724,608      36_reset_handling.rst
39   7a5b952   1.5.1, 1.2.1, 1.3.1    +0.626    0        +0.068      0         0      797,051      39_release.rst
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

Runs 13 to 17 are the faster grade at 7.561 ns. Run 13 timed release 1.1's
routed layout at that period with sign-off's slack check (its TNS is the
recovery misses' sum). Run 14 was the first layout of the faster grade, which
failed sign-off's frozen check on 62 track pins. Run 15 is the flow's own
timing of the trial that moved the pins onto release 1.1's abstract, after
the channel-mouth blockages cured its overflow. Runs 16 and 17 passed sign-off;
run 17 extracts with the technology LEF's via resistances, which brought the
views within 41 ps of sign-off.
Run 18 is the release run from a clean checkout, with all three levels.
Run 19 wrote the standard grade's views again from the unchanged 1.1 layout,
as release 1.1.1, and measured them within 24 ps of sign-off; its figures
are those of release 1.1's sign-off on the same layout. Run 20 is the release
run of release 1.1.1 from a clean checkout, with all three levels.

Run 21 is the first layout of the compact derivative, on its own outline of
2047.12 x 1364.75 um with five 512x16 hit stores. It passed every sign-off
check but ``record`` on its first run, and the run with ``--record`` wrote
the level's figures. Its WNS and hold are sign-off's.
Run 22 was the release run of all four levels from a clean checkout; every
level passed sign-off, but one generated table came out with another
verdict in its text, so the work tree was not clean and the run was
repeated as run 23.
Run 23 is that repeat from commit d0c99a5, with a clean work tree.

Run 24 is release 1.4, the metal-only change of the 1.1 layout on its spare
cells, with sign-off's WNS and hold. Its cell area is release 1.1's, since no
cell was added, moved or resized.
Run 25 was the release run of all five levels from a clean checkout. The
four earlier levels passed, and release 1.4 failed sign-off because its
layout target did not build the 1.4 RTL copy and synthesis that sign-off
reads. Run 26 ran release 1.4's part again in the same clone after the fix.
Run 27 ran the kit's density rules once on release 1.4's GDS, which has no
fill; its DRC column counts their markers, since every layer but GatPoly is
under its minimum density until the chip's fill.
Run 28 is the release run of all five levels from one clean checkout of
commit 55d0ecb, with both build fixes in place; every level passed and the
work tree stayed clean.
Run 29 ran sign-off's power check alone over the workload's fitting window
on releases 1.0, 1.2, 1.3 and 1.4, and over the table load on 1.4; its area
is release 1.4's. Runs 30 and 31 are the full sign-off of release 1.5's
level, run 31 with the clock tree step. Run 32 built release 1.5 from a
clean checkout to run 31's layout and passed its level's sign-off with the
release bars and its own checks, but not the release run of all levels.
Run 33 ran the kit's extra DRC rules once on release 1.5's GDS, built again
to run 31's checksums. Run 34 built the sizing trial that run 31 judged and
left out again from its committed target; its WNS and hold are sign-off's.
Run 35 is the release run of all six levels from one clean checkout of
commit d144208; every level passed, every own check and bad input was as
expected and the work tree stayed clean.
Runs 36, 37 and 38 are the full sign-off of releases 1.5.1, 1.2.1 and
1.3.1, each laid out again with the reset handling of ``reset/rtl.patch``
from an empty build folder; their WNS and hold are sign-off's. Run 39 is
the release run of all six levels from one clean checkout of commit
7a5b952; every level passed, and its row gives the worst WNS and hold of
the three new releases and release 1.5.1's area.
