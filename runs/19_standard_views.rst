=====================================
Run 19: standard grade views, 1.1.1
=====================================

Run 18 measured release 1.1's Liberty views against sign-off's timing of the
1.1 layout: 50 of 650 port and corner pairs were more than 50 ps optimistic,
up to +0.066 ns on the scan inputs' hold at the fast corner and +0.059 ns on
the hit streams' hold, and the hit streams' setup was down to 0.141 ns
pessimistic. The causes were those that run 17 found on the faster grade:
the views read the kit's cell Liberty (revision 0.1.4) where sign-off reads
the flow platform's (0.1.3), and their parasitics came from an extraction
with the platform settings' 0.002 ohm a via.

Run 19 built releases 1.0, 1.1 and 1.2 from an empty build folder, ran the
full sign-off of release 1.1 (``zaratite_eco``) and of the faster grade on
their unchanged layouts, and wrote release 1.1.1's views with ``make
eco-views``. The step extracts the 1.1 final database again with the faster
grade's wire step, which sets every cut layer to the technology LEF's
resistance, writes each mode's constraints on the new parasitics, and writes
each corner's timing model in a session of its own with the flow platform's
cell Liberty. It took 45 s. No placement, routing, repair or ECO step ran.

::

   extraction: via resistance from the technology LEF on Cont, Via1, Via2, Via3, Via4, TopVia1, TopVia2
   eco-views-layout: GDS, abstract LEF and netlist are those of release 1.1, and so are the database and DEF read
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults

The 1.0, 1.1 and 1.2 views matched their manifests (``make
manifest-check``), and the sign-off figures of both levels were those of
runs 11 and 17.

Views against sign-off
======================

``make view-agreement`` timed both sets of views against sign-off's timing of
the same 1.1 layout, with sign-off's parasitics of this run. The worst pairs
before and after are listed below.

======================  =================  ======  =====  ============  ==========  ==========
Views                   Port               Corner  Check  Layout slack  View slack  Difference
======================  =================  ======  =====  ============  ==========  ==========
1.1, before             ``scan_in[5]``     fast    hold   +0.240        +0.306      +0.066
                        ``scan_in[4]``     fast    hold   +0.260        +0.321      +0.060
                        ``hit0_valid``     fast    hold   +0.174        +0.234      +0.059
1.1.1, after            ``scan_in[4]``     slow    setup  +2.642        +2.656      +0.015
                        ``axi_wstrb[2]``   slow    setup  +6.940        +6.955      +0.014
                        ``axi_wdata[27]``  slow    setup  +6.968        +6.981      +0.013
======================  =================  ======  =====  ============  ==========  ==========

=====================================  ===============  ===============
Figure                                 Release 1.1      Release 1.1.1
=====================================  ===============  ===============
Views minus sign-off, all pairs        -0.141/+0.066    -0.024/+0.015
Pairs more than 50 ps optimistic       50 of 650        0 of 650
Hit streams, setup, slow               -0.141/+0.040    -0.023/+0.013
Scan, hold, fast                       -0.091/+0.066    -0.007/+0.006
SPEF R against sign-off, clock nets    -75.7 %          -0.2 %
SPEF R against sign-off, port nets     -83.5 %          -0.2 %
SPEF C against sign-off, clock nets    +5.4 %           +5.4 %
SPEF C against sign-off, port nets     +10.1 %          +10.1 %
Mean ``clk`` arrival, slow, registers  1.520 ns         1.586 ns
=====================================  ===============  ===============

The SPEF figures come from ``scripts/compare_spef.py``, run on each release's
SPEF against sign-off's parasitics of this run
(``doc/generated/spef_agreement_1_1_1.rst`` for 1.1.1). The resistances now
agree. The capacitance of the layout tool's extraction is above sign-off's
in both releases, by a median of 9% a clock net and 13% a port net. The
largest ratios are on nets of under 1 fF, such as a via stack between two
abutted buffers, which the layout tool gives 0.28 fF and sign-off 0.13 fF,
and leaf clock nets of 15 to 20 fF carry about 3 fF more. The cause inside
the tool was not found. The views written from this SPEF agree with sign-off
as above, so it was not pursued further.

Constraints
===========

The mode constraints were written again, because the new parasitics move the
registers that ``at_mean_arrival`` takes as the mean clock arrival. They
differ from 1.1's in those registers alone, which the manifest marks as
``reference registers``.

::

   func  1.1:   434 -reference_pin ... lanes[3].lane_unit.silicon_coordinate[30]$_DFF_P_/CLK
                232 -reference_pin ... u_axi_slave.rdata[10]$_DFF_PN0_/CLK
   func  1.1.1: 434 -reference_pin ... lanes[3].lane_unit.product_carry[14]$_DFF_P_/CLK
                232 -reference_pin ... u_axi_slave.rdata[14]$_DFF_PN0_/CLK

The shift mode moved in the same way, with 436 and 232 delays.

Read-back
=========

The read-back of the views now counts the port budgets of releases 1.1.1 and
1.2 from the constraints' reference register at each corner, taken from the
view agreement's timing of the layout, and moves only the delays that the
constraints give from the mean arrival. Its first version moved the resets'
plain clock delays too, which lowered their slack by the reference arrival
(+7.614 in place of +9.352 ns at the slow corner); that was mended before
the tables were written. Both grades' read-backs end with 0 findings, and
``make check_views_bad`` refuses the moved pin, the missing arcs, the wrong
antenna area, a reference without the ``aclk`` register and constraints with
no mean arrival.

Not checked
===========

The SPEF difference in capacitance was measured, not explained. The 1.1.1
views were not timed at the chip level, only in the wrapper of the view
agreement and the read-back.
