================================================
Run 12: revision trial and record of release 1.1
================================================

Both parts ran in the project's own work tree on the build of commit
3d17b24, whose 1.1 views have the checksums of the release run (run 11).

The revision change of the integration notes (section 10) was tried again on
the release layout, since run 09 had used the first 1.1 layout. ``make
revision-trial`` rewired the revision bits for 0x12 and sign-off's
``frozen`` check compared the result with the 1.1 DEF, with ``base_layers``
kept.

::

   bit 0  1 -> 0
   bit 1  0 -> 1
   nets routed anew             4
   routing violations           0
   antenna violations           0
   PASS  frozen       6 of 6 items passed, 72 s

The check found 0 changes in the base layers, the placement, the pins and
their order, the outline and the clock tree, 0 cells added, removed, resized
or moved, and 4 nets rerouted, twice the two changed bits. As in run 09, the
RTL of revision 0x12 was not built, so function, timing, DRC and LVS of the
changed layout were not checked.

``runs/signoff.csv`` still held the 1.1 figures of run 08, which run 11's
record check had accepted within its tolerance. A full sign-off of
``signoff/zaratite_eco.toml`` with ``--record`` gave SIGNOFF PASS with 30
checks and wrote the figures of the release layout, listed below against
run 08.

================  ==============  ==============
Figure            Run 08          Run 12
================  ==============  ==============
cell_area_um2     733,141         739,682
setup_slack_ns    0.679796        0.678246
hold_slack_ns     0.126107        0.126109
power_mw          18.111          18.1114
wire_length_um    2.19754e+06     2.19874e+06
================  ==============  ==============

The other nine figures did not change. They equal those of run 11.
