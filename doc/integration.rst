==============================
Zaratite-SVT Integration Notes
==============================

Each of the 24 trigger chips carries one ``zaratite`` block, which serves one
phi sector. The block is a flat hard macro in IHP SG13G2 with eight SRAM
macros. It takes the five hit streams of the link receivers on its west edge
and the roads of the associative-memory readout on its north edge, and sends
its tracks to the track serializer on its east edge. The AXI4-Lite port, the
two clocks, the two resets and the test ports are on the south edge. The
ports, word formats and registers are specified in the interface
specification.

The measured tables in these notes are generated from the hand-off views and
the report of the last full sign-off run. Each table names the run that made
it, as listed in the run summary.


1 Clocks
========

``clk`` is the core clock and ``aclk`` the clock of the AXI4-Lite port. The
chip derives ``aclk`` from ``clk`` so that it rises with every second rising
edge of ``clk``. The two clocks are synchronous, and the paths between them
are timed inside the block with no synchronizer. The requirements at the block
pins are listed below.

=========================================  ======================================
Parameter                                  Value
=========================================  ======================================
``clk`` period, functional mode            8.317 ns (120.24 MHz)
``aclk`` period, functional mode           16.634 ns (60.12 MHz)
``aclk`` rising edge against ``clk``       at most 100 ps earlier or later
Uncertainty of each clock in the block     250 ps for setup, 50 ps for hold
Uncertainty between ``clk`` and ``aclk``   350 ps for setup, 150 ps for hold
Both clocks in scan shift                  40 ns (25 MHz)
=========================================  ======================================

The 100 ps limit holds at the block pins at both corners. The block's
constraints add this skew to the uncertainty of every path between the two
clocks, and allow for no more. The jitter of the chip's clocks at the pins
must fit in the uncertainty of each clock.

Both clocks must run while a reset is asserted, because the resets are
synchronized inside the block (section 2).

1.1 Insertion delay
-------------------

The chip balances its clock tree against the mean arrival at the registers of
each clock. The SRAM clock pins are fed from an early branch near the clock
root, so that the SRAM inputs meet their hold time (specification, section
13), and they take no part in this balance. The insertion delays of ``clk``
and ``aclk`` inside the block differ. That difference is timed inside the
block and is not part of the 100 ps limit, which applies at the pins.

.. include:: generated/clock_insertion.rst

The figures assume an ideal edge at the clock pins. A slower edge from the
chip's last buffer adds to them.


2 Resets
========

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite side. Both are active
low and may be asserted and released at any time, without regard to the
clocks. Each pin passes through a two-stage synchronizer of its own clock, so
the internal reset asserts and deasserts just after an edge of that clock. The
chip must hold each reset for at least the minimum length listed below.

===========  =================  ========
Reset        Minimum length     Duration
===========  =================  ========
``rst_n``    4 ``clk`` cycles   33.3 ns
``aresetn``  4 ``aclk`` cycles  66.5 ns
===========  =================  ========

A pin held low for four cycles is sampled low on at least three edges, which
clears every pipeline and handshake behind it and lets the other clock domain
see the reset (specification, section 9). The outputs during each reset and
the state after it are listed below.

===========  ==========================================  ==================================================
Reset        Outputs held at 0                           State after the reset
===========  ==========================================  ==================================================
``rst_n``    ``hitL_ready``, ``road_ready``,             core registers, CONTROL, STATUS and counters at
             ``track_valid``, and the AXI4-Lite          their reset values, words held in the block lost,
             readies                                     SRAM tables kept
``aresetn``  AXI4-Lite readies, ``axi_bvalid``,          core running with its registers unchanged, the
             ``axi_rvalid``                              response of an access in flight lost
===========  ==========================================  ==================================================

A core reset alone restarts the event sequence. The next word on each hit
stream and on the road port starts an event of parity 0, so the neighbours
must restart each hit stream and the road port at an event boundary. The run
bit is clear after the reset, and software must set it again before roads are
screened. A road list paired with the wrong event's hits is detected only
through its parity (STATUS.road_parity_error), so a shift by two events goes
unseen. An AXI4-Lite access held when the core reset starts is performed after
it.

An AXI reset alone leaves the core running, and the response of an access in
flight can be lost. ``aresetn`` must therefore also reset the AXI4-Lite master
and interconnect, which would otherwise wait for that response.

After either reset, a transfer offered from the first cycle after the reset
pin rises is accepted by the sixth edge of the port's clock after the pin
rises, provided the logic behind the port has room. The outcome of each
reset in each phase of an AXI4-Lite access is given in the interface
specification, section 7.
``test_mode`` must be held at 0 in functional operation.


3 Placement and pins
====================

The block is placed in orientation R0 (N), so that each port group faces its
neighbour as listed below. Another orientation moves the groups to other
edges, and the longer wires on the chip then take from the port budgets of
section 5. ``L`` runs from 0 to 4.

===============  ==============================================  ========  =====  ============================
Group            Ports                                           Clock     Edge   Neighbour
===============  ==============================================  ========  =====  ============================
hit0 to hit4     ``hitL_valid``, ``hitL_ready``,                 ``clk``   west   link receivers
                 ``hitL_word[22:0]``
road             ``road_valid``, ``road_ready``,                 ``clk``   north  associative-memory readout
                 ``road_id[8:0]``, ``road_end``
track            ``track_valid``, ``track_ready``,               ``clk``   east   track serializer
                 ``track_data[63:0]``
axi              ``axi_*``, AXI4-Lite without PROT signals       ``aclk``  south  AXI4-Lite interconnect
clocks           ``clk``, ``aclk``                                         south  chip clock tree
resets           ``rst_n``, ``aresetn``                          none      south  chip reset logic
test and scan    ``test_mode``, ``scan_en``, ``scan_in[7:0]``,   ``clk``,  south  tester
                 ``scan_out[7:0]``                               ``aclk``
===============  ==============================================  ========  =====  ============================

Every signal pin is a rectangle on the die edge, and the chip's wire meets it
from outside the outline on the pin's own layer.

.. include:: generated/pin_table.rst

The abstract LEF blocks Metal1 to TopMetal1 over the whole outline. No wire of
the chip may therefore enter the block below TopMetal2, which is left to the
chip (section 4).


4 Supply pins and routing above the block
=========================================

The block has one supply pair, VDD and VSS, and no other supply pin. The SRAM
array supply is joined to VDD inside the block. The supply pins are the
TopMetal1 straps of the block's grid, which run north to south over its whole
height.

.. include:: generated/supply_pins.rst

The chip connects its grid to these straps from TopMetal2, whose preferred
direction is horizontal, with a TopVia2 array wherever one of its straps
crosses a block strap of the same net. Every strap must be connected. The
block's IR drop (section 6) is computed with every strap fed as an ideal
supply, so the drop along a strap between the chip's vias is part of the
chip's share. TopMetal2 above the block belongs to the chip, for its grid and
for signals that cross the block.


5 Port timing
=============

The port budgets of the interface specification, section 3, are listed below.
Each budget is the delay that the chip may use outside the block, counted
from the mean arrival of the port's clock at the block's registers (section
1.1). The same budget applies to inputs (input delay) and outputs (output
delay), and the minimum delay outside the block is 0 ns for every port.

=====================  ======================================  ======  ========  =============
Interface              Ports                                   Clock   Budget    Share
=====================  ======================================  ======  ========  =============
hit streams            ``hit*``                                clk     3.743 ns  45% of clk
road                   ``road_*``                              clk     5.41 ns   65% of clk
track                  ``track_*``                             clk     3.33 ns   40% of clk
AXI4-Lite              ``axi_*``                               aclk    8.317 ns  50% of aclk
scan, ``func`` mode    ``scan_in``, ``scan_en``, ``scan_out``  clk     4.159 ns  50% of clk
all ports, ``shift``   all                                     both    20.0 ns   50% of 40 ns
=====================  ======================================  ======  ========  =============

The scan ports of chain 7 are timed against ``aclk``. The budgets hold with
each input driven by ``sg13g2_buf_4`` and each output loaded with 20 fF. The
chip must not drive the pins more weakly or load them more heavily. All
outputs come from flip-flops. The road inputs go straight into flip-flops,
because the road port's budget leaves under 3 ns inside the block
(specification, section 11.2). ``rst_n`` and ``aresetn`` are asynchronous and
``test_mode`` is static, so none of the three has a budget.

The Liberty views carry these budgets as setup, hold and clock-to-output
times at the pins.

.. include:: generated/liberty_timing.rst


6 Power and IR drop
===================

The static IR drop within the block must stay within 3% on each rail. This 3%
is the block's share of the chip's IR-drop budget, because the drops of the
chip's grid and of the block add. The drop of the chip's grid down to the
block's TopMetal1 pins must fit in the rest of the chip's budget.

.. include:: generated/power_rails.rst

The chip draws the block's power while it fits, because the tables load once.
The figures below are sign-off's power check on each layout over the sign-off
workload and over its fitting window (the end of event 1 to the end of event
27, 8,554 cycles and 1,222 fits, specification section 20.2), each from the
run named. The faster grade's window is the same cycles at 7.561 ns.

==============================================  ==================  ==================
Layout                                          Whole workload      While fitting
==============================================  ==================  ==================
Standard grade, release 1.4 (1.1's layout)      18.13 mW (run 24)   39.14 mW (run 29)
Standard grade at lower power, release 1.5.1    11.43 mW (run 36)   21.73 mW (run 36)
Faster grade, release 1.2.1                     19.82 mW (run 37)   42.95 mW (run 37)
Compact derivative, release 1.3.1               17.52 mW (run 38)   38.34 mW (run 38)
==============================================  ==================  ==================

Release 1.5.1's constant banks read in only 14.8% of the cycles while
fitting, and sign-off's power check then charges them too little. With the
reads counted and priced at the banks' read energy, release 1.5.1 draws
23.81 mW while fitting, and the chip should budget on that figure. Release
1.5.1's IR drop at its power is 0.054% (run 36).


7 Scan and test
===============

Every flip-flop is a scan flip-flop. The block has eight scan chains, each
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk``
registers, balanced in length, and chain 7 the ``aclk`` registers, so each
chain has one clock and none needs a lock-up latch. The chains were stitched
by location in the layout, and their order can be traced in the netlist.

.. include:: generated/scan_chains.rst

The settings of the test ports in each mode are listed below.

==========  =============  ===========  ========================  ========================
Mode        ``test_mode``  ``scan_en``  ``clk`` and ``aclk``      ``rst_n`` and ``aresetn``
==========  =============  ===========  ========================  ========================
functional  0              0            8.317 ns and 16.634 ns    as in section 2
shift       1              1            40 ns (25 MHz), in phase  held high
capture     1              0            40 ns (25 MHz), in phase  held high
==========  =============  ===========  ========================  ========================

With ``test_mode`` at 1 the reset pins reach the registers directly,
bypassing the synchronizers, so that the tester controls the resets. The shift
constraints leave ``scan_en`` free, so that both shift and capture are timed
at 40 ns. Every register group that does not load on every cycle is clocked
through an ``sg13g2_slgcp_1`` clock gate with ``scan_en`` on its SCE input,
so that the gated registers shift (specification, section 8.1).

The SRAM wrappers hold the macros' MEN, REN and WEN inputs off while
``scan_en`` is high, so that shifting neither reads nor corrupts the memories.
The BIST ports of all eight macros are tied inside the block as listed below,
so the memories have no BIST access at the pins.

=========================  =====  ======================================
Macro                      Count  Tied inputs
=========================  =====  ======================================
hit store, 2P 512x32       5      ``A_BIST_*`` and ``B_BIST_*`` to 0
road map, 1P 512x32        1      ``A_BIST_*`` to 0
constant bank, 1P 512x64   2      ``A_BIST_*`` to 0
=========================  =====  ======================================

With BIST_EN at 0 each macro takes its functional inputs. The map and constant
banks can be written and read back over AXI4-Lite while ``run`` is 0 and
``idle`` is 1 (interface specification, section 5). The hit stores are
reached only through the data path.


8 Hand-off views
================

The standard grade's views handed over are those of release 1.1.1, built by
``make eco-views`` (and by ``make``) from a clean checkout of the project,
into ``build/eco_views/handoff/``. Release 1.1.1 is the layout of release 1.1,
unchanged: its GDS, abstract LEF and netlist are the 1.1 files byte for byte.
Its Liberty views and SPEF were written again from the 1.1 database with the
cell Liberty that sign-off times with and the technology LEF's via
resistances, as the faster grade's are (section 11). The Liberty views and
SPEF of release 1.1 are withdrawn from use, and so are its constraints by
mode, whose port budgets count from other reference registers. Release 1.1's
views are still built by ``make eco-layout`` into ``build/eco/handoff/`` and
release 1.0's by ``make handoff`` into ``build/flow/handoff/``, and ``make
manifest-check`` holds the views of every release to its manifest.
Each Liberty view is written in a session with only its own corner loaded,
from constraints without the driving cells of the ports. The netlist has the
scan chains stitched, and the SPEF and Liberty views cover both corners.

Each signal pin of the abstract LEF carries the antenna figures of what its
net reaches inside the block: ANTENNAGATEAREA of the cell inputs and
ANTENNADIFFAREA of the drivers and diodes, per layer, with ANTENNAMODEL
OXIDE1 as the kit's cell LEF uses it. ``scripts/lef_antenna.py`` sums these
areas from the final DEF and the kit's cell LEFs and checks the abstract
against them, pin by pin. Every input pin also has an ``sg13g2_antennanp``
diode beside its port buffer, so the chip's router can take each input wire
up to the antenna limit. The views are read back by ``make check_views`` as
the chip will read them (section 5).

.. include:: generated/manifest_1_1_1.rst

The abstract LEF of releases 1.1 and 1.1.1 is the same file as that of
release 1.0, so the chip's floorplan and routing above the block need no
change. Against release 1.0, the Liberty views and SPEF differ because the
read logic of the configuration registers changed and, from release 1.1.1,
because of the cell Liberty and extraction above. The constraints differ only
in the registers that the port budgets of ``at_mean_arrival`` count from. In
release 1.1.1 these are ``u_fitter.lanes[3].lane_unit.product_carry[14]``
for ``clk`` and ``u_axi_slave.rdata[14]`` for ``aclk``, in place of 1.1's
``silicon_coordinate[30]`` of the same lane and ``rdata[10]``. The manifests
of releases 1.0 and 1.1 are kept in ``doc/generated/manifest.rst`` and
``doc/generated/manifest_1_1.rst``.


9 Checks left to the chip
=========================

The block's sign-off leaves the checks below to the chip.

- DRC ran the kit's main rules only on releases 1.0 to 1.2. The kit's extra
  rules were run once on the compact derivative and once on release 1.4,
  whose base layers are release 1.1's, and left no marker. The block carries
  no fill. The density rules, run once on release 1.4's GDS (run 27), find
  every layer but GatPoly under its minimum global density (Metal5 at 10.0%
  against 35%, TopMetal2 at 0%) and Metal1 to Metal5 under 25% in 2 to 15
  of the 15 windows of 800 x 800 um, with none over a maximum. The chip's
  fill must bring them up, and its full DRC and density checks must cover
  the block.
- The SRAM macros are black boxes to the block's DRC and LVS. The chip's
  checks must take them with the kit's own views.
- The IR drop is fed at the block's pins as ideal supplies, so the drop of the
  chip's grid above them is not in the block's figure (section 6).


10 Identity and metal-only changes
==================================

Software identifies the block by the IDENTITY register at 0x001C (interface
specification, section 5). Release 1.1 reads 0x5A530011, release 1.4 reads
0x5A530014, and release 1.0 answers DECERR. STATUS bit 4 ``track_stall``
exists from revision 0x14 on, and reads 0 in every earlier release, the
faster grade and the compact derivative included. The driver reads IDENTITY once after the AXI reset, before it
loads the tables, and keeps the revision to choose among the features of the
releases.

The revision bits can be changed without new base layers. Each bit ``i`` has a
tie-high cell ``u_config_registers.revision_bits[i].u_tie.u_high`` and a
tie-low cell ``...u_tie.u_low`` side by side, and the gate that reads the bit
is wired to one of them. A revision change is made on the routed 1.1 database
as follows.

1. Change the revision value in the RTL of the release and synthesize it, so
   that the RTL, the synthesized netlist and the layout agree.
2. For each bit that changes, take the reading gate's input pin off the net of
   the tie cell it uses and connect it to the net of the other tie cell of the
   pair. No cell is added, removed or moved. ``eco/revision_change.tcl`` does
   this and the next step (``make revision-trial``).
3. Destroy the wires of the two nets of each changed pair and route them again
   incrementally. The router must report no violation.
4. Run the full sign-off with a ``[frozen]`` table whose ``keep`` holds
   ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
   ``clock_tree``, and with the new synthesis as ``files.synth``. The frozen
   check proves the change metal-only, and its ``nets_rerouted`` figure must
   equal twice the number of changed bits.

The spare cells of specification section 11.3 serve a metal-only fix of the
logic in the same way: a spare cell's inputs are taken off its tie net and
wired to the fix's nets, and its output to the loads. Their names are
``spare_<row>_<column>_<kind>`` (kinds ``nand2``, ``nor2``, ``inv``, ``buf``,
``mux2``, ``a21o`` and ``flop``), and ``doc/generated/spare_groups.rst``
lists each group with its place. There are 66 groups of 7 cells and 3 tie
cells, 660 cells of 9,460.3 um2 (run 11). A spare flip-flop is used by moving
its ``CLK`` pin to a clock-tree leaf net near the group and its ``RESET_B`` pin
to the block reset, and its scan pins stay tied unless a scan chain is rewired
through it. The flip-flop then becomes a sink of the clock tree, so the fix's
sign-off keeps ``clock_tree`` only with that flip-flop under ``except``.

Release 1.4 is such a fix (specification, section 19). It uses 9 spare cells
of four groups near the register decode and the track port, rewires the
revision bits from 0x11 to 0x14, and puts its flip-flop into scan chain 5,
which grows from 954 to 955 flip-flops. The list of the spares that it uses
is written by ``metal/metal_eco.tcl`` beside the database, and the own
checks count those spares as logic. The 1.4 views are written as release
1.1.1's, and its abstract LEF is byte for byte that of release 1.1, so the
chip keeps the 1.1 slot and routing above the block.


11 Grades
=========

The block comes in two grades: the standard grade at a core clock of 8.317
ns (releases 1.0 to 1.5.1) and the faster grade at 7.561 ns (releases 1.2
and 1.2.1, specification sections 16 and 21). The faster grade is a new
layout of the release 1.1 RTL, release 1.2.1 with the reset handling of
the interface specification, section 7, not a change of the 1.1 layout. Both have the
same outline, 2266.11 x 1510.74 um, and the same pins in the same places, on
the same layers and in the same order, so the chip places either grade in
the same slot with the same routing above it. The faster grade reads
IDENTITY as 0x5A530011, as release 1.1 does, and both grades fit one
combination every 7 cycles with a fit latency of 17 cycles.

The chip chooses a grade by the core clock it runs. A chip whose ``clk`` is
8.317 ns or slower takes the standard grade's views, and one that runs
``clk`` between 7.561 and 8.317 ns takes the faster grade's. ``aclk`` stays
at half the core clock. The port budgets of each grade keep the shares of
section 5, so the faster grade's are shorter in time, as listed below.

=====================  ===============  ===============
Interface              Standard grade   Faster grade
=====================  ===============  ===============
hit streams, 45%       3.743 ns         3.403 ns
road, 65%              5.41 ns          4.915 ns
track, 40%             3.33 ns          3.025 ns
AXI4-Lite, 50%         8.317 ns         7.561 ns
scan, ``func`` mode    4.159 ns         3.781 ns
=====================  ===============  ===============

Each grade has its own views, built by make and listed in its own manifest.
The views of one grade must never be mixed with those of the other: the
netlists, parasitics and Liberty views describe different layouts.

=============================  ===================================  ==========================================
Grade                          Built by, into                       Manifest
=============================  ===================================  ==========================================
Standard, release 1.1.1        ``make eco-views``,                  ``doc/generated/manifest_1_1_1.rst``
                               ``build/eco_views/handoff/``
Faster, release 1.2.1          ``make fast-layout``,                ``doc/generated/manifest_fast.rst``
                               ``build/fast/handoff/``
=============================  ===================================  ==========================================

The faster grade's constraints are ``zaratite_func.sdc`` and
``zaratite_shift.sdc`` in its own view folder, from
``constraints/zaratite_fast_func.sdc`` and the common shift constraints. The
Liberty views of both grades are written with the cell Liberty that sign-off
times with (flow platform copy, revision 0.1.3), from parasitics that the
layout tool extracted with the kit's extraction rules and the technology
LEF's via resistances (2.2 to 22 ohm a cut), as sign-off extracts them.
Release 1.1's views, written with the kit's revision 0.1.4 and the flow
platform's via values of 0.002 ohm, disagreed with sign-off by the amounts of
section 11.1 and are withdrawn. The faster grade's spare groups and revision
ties follow section 10, with 59 groups listed in
``doc/generated/spare_groups_fast.rst``.

.. include:: generated/manifest_fast.rst

11.1 Views against sign-off
---------------------------

The port slacks that the chip will time through each grade's Liberty views
are compared below with sign-off's timing of the same layout, port by port.
No view may be more than 50 ps optimistic at any port, the hold margin that
the block leaves the chip at each corner. ``make eco-final-checks`` holds
the standard grade's views of release 1.1.1 to it, and ``make
fast-final-checks`` the faster grade's.

.. include:: generated/view_agreement_1_1_1.rst

.. include:: generated/view_agreement_fast.rst

The withdrawn views of release 1.1 are measured the same way below. They
fail the bound on 50 port and corner pairs, which makes them the bad input of
the standard grade's check (``make eco-views-checks_bad``).

.. include:: generated/view_agreement_1_1.rst

The SPEF of release 1.1.1 is compared below with sign-off's extraction of
the same layout. The resistances agree, and the capacitance of the hand-off
SPEF is the higher. Most of the difference lies on short nets, such as a via
stack between two abutted buffers, which the layout tool's extraction gives
about twice sign-off's 0.13 fF. The Liberty views, which were written from
this SPEF, still agree with sign-off as above.

.. include:: generated/spef_agreement_1_1_1.rst

The faster grade's Liberty read-back by port group follows.

.. include:: generated/liberty_timing_fast.rst


12 Compact derivative
=====================

The compact derivative (releases 1.3 and 1.3.1, specification sections 18
and 21) is release 1.1's function on five two-port 512x16 hit stores, laid out on an outline of
its own at the standard grade's clocks and port budgets (section 5). Software
cannot tell it from release 1.1: IDENTITY reads 0x5A530011, throughput and
fit latency are the same, and the register map is unchanged. The chip knows
which block it holds by the cell that it instantiates, whose abstract and
views come from the derivative's own folder.

The derivative does not fit release 1.1's slot. Its outline is 2047.12 x
1364.75 um (2,793,814 um2, 18% less than release 1.1's 3,423,500 um2), with
the origin at the lower left corner, so the chip's floorplan must give it a
slot of its own. Every pin keeps its edge, its layer and its order along the
edge of release 1.1, so the chip's wiring to the block keeps its order, but
the positions are this outline's and differ from release 1.1's. The supply
pins, grid, routing layers and TopMetal2 rule of section 4 apply unchanged.
The derivative's pins are listed below by port group.

.. include:: generated/pin_table_compact.rst

The derivative's views are built by ``make compact-layout`` into
``build/compact/handoff/`` and listed in their own manifest. They are written
as the faster grade's are: with the cell Liberty that sign-off times with and
from parasitics extracted with the technology LEF's via resistances. The
constraints are ``zaratite_func.sdc`` and ``zaratite_shift.sdc`` in the same
folder, from the standard grade's constraints. The spare groups and revision
ties follow section 10, with the groups listed in
``doc/generated/spare_groups_compact.rst``.

.. include:: generated/manifest_compact.rst

The derivative's views are compared with sign-off's timing of the same layout
below, port by port, against the 50 ps bound of section 11.1, which ``make
compact-final-checks`` holds them to.

.. include:: generated/view_agreement_compact.rst

The derivative's Liberty read-back by port group follows.

.. include:: generated/liberty_timing_compact.rst


13 Releases 1.5 and 1.5.1
=========================

Release 1.5 (specification, section 20) is the standard grade at lower power
while fitting, and release 1.5.1 is release 1.5 with the reset handling of
the interface specification, section 7 (specification, section 21), laid
out again in the same slot. Release 1.5.1's views replace release 1.5's.
Both have release 1.1's outline, pins, pin order, layers and macro places,
and their abstracts' pins and outline equal release 1.1's, so the chip takes
either in the standard grade's slot with the same routing above it. At its
ports release 1.5 behaves as release 1.4 cycle for cycle, and release 1.5.1
as release 1.4 with the same reset handling, with the standard grade's port
budgets. Both read IDENTITY as 0x5A530015. Each release's netlist,
parasitics and Liberty views describe a layout of its own, so the chip
takes one release's views together and never mixes them with another's.
Release 1.5 passed the release run of all six levels from a clean checkout
of commit d144208 (run 35), and release 1.5.1 that of commit 7a5b952 (run
39).

The views are built by ``make low-power-layout`` into
``build/low_power/handoff/`` and listed in their own manifest, against
release 1.4's. They are written as release 1.1.1's are: with the cell
Liberty that sign-off times with and from parasitics extracted with the
technology LEF's via resistances. The spare groups and revision ties follow
section 10, with 66 groups listed in ``doc/generated/spare_groups_1_5.rst``.

.. include:: generated/manifest_1_5.rst

The views are compared with sign-off's timing of the same layout below,
port by port, against the 50 ps bound of section 11.1, which ``make
low-power-final-checks`` holds them to.

.. include:: generated/view_agreement_1_5.rst

The Liberty read-back by port group follows.

.. include:: generated/liberty_timing_1_5.rst
