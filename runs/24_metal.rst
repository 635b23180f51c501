==============================================
Run 24: release 1.4, metal-only, signed off
==============================================

Run 24 is the metal-only change of release 1.4 (specification, section 19)
on the final database of release 1.1, built by ``make metal-layout`` at
commit 6fe2259 and signed off with ``signoff/zaratite_metal.toml`` and
``--record``, which wrote the level's figures into ``runs/signoff.csv``. The
binding, routing and timing are those that section 19.3 plans, and no
setting was changed after the plan.

Before the layout
=================

The binding step was first tried on the 1.1 database while section 19 was
written. It stopped four times on faults of its own script before it routed
(a Tcl expression, a repeater rule of 250 um that the group pitch of 226 x
214 um cannot meet, a core reset tree taken up through its inverter, and a
``scan_en`` tree whose hold delay cell the tree search did not pass). The
fifth try routed with no violation, and its figures are the plan's. The
repeater distance became 400 um, the reset tree starts at the inverter's
output, and the tree search passes buffers, inverters and hold delay cells.

A later call of make with ``NUM_THREADS=4`` rebuilt releases 1.0 and 1.1 at
four threads, because every stage stamp holds the thread count. They were
built again at the pinned eight threads, ``make manifest-check`` found the
views of releases 1.0, 1.1, 1.1.1, 1.2 and 1.3 equal to their manifests,
and the 1.4 GDS came out byte for byte as before.

The first full sign-off stopped in ``design``.

::

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12)

The 1.4 bench list had release 1.1's twelve runs and ``+test=track_stall``.
The third random seed gave way to the new test (commit 6fe2259), and
sign-off was run again.

Change
======

The added logic synthesized to 33 gates on the spare types, and 26 of them
were dropped behind the three kept decode nets, each proved equal to nets of
the 1.1 layout (``build/metal/patch.rpt``).

::

   kept net register_read  4 nets of the layout: net17908 net17916 u_config_registers.eco11_net_0686 u_config_registers.eco11_net_1009
   kept net status_index   2 nets of the layout: net17889 u_config_registers._0382_
   kept net status_write   3 nets of the layout: net12631 net7403 u_config_registers._0019_

The step bound 9 spares in four groups, rewired the revision bits from 0x11
to 0x14 and routed 31 nets anew with no routing or antenna violation, in
13 seconds. Sign-off counts 38 rerouted nets, because the router also
rerouted some neighbours.

::

   spare_1_7_a21o           sg13g2_a21o_1      read      metal14__50_
   spare_1_7_nand2          sg13g2_nand2_1     next      metal14__58_
   spare_2_9_inv            sg13g2_inv_1       set       metal14__59_
   spare_2_9_nor2           sg13g2_nor2_1      set       metal14__60_
   spare_1_8_nand2          sg13g2_nand2_1     read      metal14__32_
   spare_1_8_inv            sg13g2_inv_1       read      metal14__49_
   spare_1_8_a21o           sg13g2_a21o_1      next      metal14__61_
   spare_1_8_flop           sg13g2_sdfrbpq_1   register  u_config_registers.track_stall_flag
   spare_1_9_buf            sg13g2_buf_1       repeater  metal14_net_28

Sign-off
========

The full sign-off passed with 30 checks.

::

   PASS  frozen       4 of 4 items passed, 418 s
   PASS  slack        39 of 39 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS zaratite_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The figures before and after are listed below, release 1.1 from its
sign-off in the release run 23 on the same layout as run 11.

=============================  ====================  ====================
Figure                         1.1                   1.4 (run 24)
=============================  ====================  ====================
Cells added / removed / moved  927 / 131 / 0         0 / 0 / 0
Nets rerouted                  980 (against 1.0)     38 (against 1.1)
Wire length                    2,198,737 um          2,201,610 um
Setup, func, slow / fast       +0.678 / +2.105 ns    +0.676 / +2.104 ns
Setup, shift, slow             +13.017 ns            +13.016 ns
Hold, slow / fast              +0.324 / +0.126 ns    +0.324 / +0.126 ns
Clock skew                     0.254 ns              0.260 ns
IR drop                        0.086%                0.086%
Power, total / clock           18.11 / 5.69 mW       18.13 / 5.70 mW
=============================  ====================  ====================

The worst setup path is still the core reset's recovery into the hit
writer's counters, which lost 2 ps, because the flip-flop's reset pin
loads the same tree. The worst ``aclk`` to ``clk`` path lost 29 ps (1.410 to
1.381 ns), since the register read qualifier and the STATUS index nets that
it shares each gained a load and were routed again. The track output port
lost 54 ps (3.661 to 3.607 ns), because the ``track_valid`` register now
also drives the set term's inverter. The new paths keep their planned
slacks, the least being the STATUS read's +1.899 ns at the slow corner and
the scan input's +0.227 ns of hold at the fast corner
(``doc/generated/new_paths_1_4.rst``). The clock skew grew by 6 ps where the
flip-flop joined a clock leaf with a 345 um wire.

Own checks
==========

``make metal-final-checks`` passed: fanout 19 at most, fit latency 17
cycles, the floorplan and scan check with the used list (6,782 of 6,782
flip-flops chained, chain 5 at 955), the reset X check, the scan shift
through all eight chains with the lengths traced from the 1.4 database, the
gating check with the table of section 19.4, the spare check (66 groups, 9
spares used, every input of a free spare tied), the views within 50 ps of
sign-off with none optimistic, the worst-path table within 10 ps of
sign-off, and the abstract equal to release 1.1's in pins and outline.
``make metal-checks_bad`` refused every bad input, and ``make
metal-mutants`` found all eight mutants of the new logic caught by the 1.4
bench (seven by ``+test=track_stall`` and the revision by
``+test=directed``). None of sign-off's 50 mutants fell on the new logic.

Extra DRC rules
===============

``make metal-drc-extra`` ran sign-off's drc with the kit's extra rules once
on the 1.4 GDS (SHA-256 b7f44a3e..., the manifest's): 862 rules, 0 markers,
3,035 s. The base layers are those of release 1.1, so the standard grade
has no marker under the extra rules either. Density was not checked, and
the SRAMs are black boxes to the deck.

Not checked
===========

The kit's density rules were not run. The bench compares bit 4 in every
STATUS read whose sampling cycle it knows, which was every read of the
twelve runs. The interface specification gives the outcome of a set and a
clear in one cycle but not the cycle in which the core performs an access,
so the test that meets them relies on the response timing that the bench
measures. STATUS accesses that cross a core reset are not tested for bit 4.
The reference model does not see the track port's ready pattern, so bit 4
is checked against the bench's own model of the ports.
