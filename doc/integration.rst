==============================
Zaratite-SVT Integration Notes
==============================

Each trigger chip carries one ``zaratite`` block, which serves one phi
sector. It is a flat hard macro in IHP SG13G2. Its hit streams come from the
link receivers on the west edge, its roads from the associative-memory readout
on the north edge, and its tracks go to the track serializer on the east edge.
The AXI4-Lite port, the clocks, the resets and the test ports are on the south
edge. The ports, registers and port budgets are specified in the interface
specification (doc/interface.rst).


1 Clocks
========

``clk`` runs at 120.24 MHz (8.317 ns). ``aclk`` runs at 60.12 MHz and must be
derived from ``clk`` by the chip, rising with every second rising edge of
``clk``. At the block pins ``aclk`` may arrive at most 100 ps earlier or later
than ``clk``. The timing of the paths between the two clocks allows for that
skew and no more. In scan shift both clocks run at 25 MHz (40 ns).

Both clocks must run while a reset is asserted, because the resets are
synchronized inside the block.


2 Resets
========

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite side. Both are active
low and may be asserted and released asynchronously. The chip must hold them
for at least the minimum lengths below.

===========  =================  ========
Reset        Minimum length     Duration
===========  =================  ========
``rst_n``    4 ``clk`` cycles   33.3 ns
``aresetn``  4 ``aclk`` cycles  66.5 ns
===========  =================  ========

A core reset alone restarts the event sequence. The block keeps the map and
constant tables but clears the run bit. The neighbours must therefore restart
each hit stream and the road port at an event boundary, with the next event at
parity 0, and software must set the run bit again. A road list that is paired
with the wrong event's hits is detected only through its parity
(STATUS.road_parity_error), so a shift by two events goes unseen.

An AXI4-Lite reset alone leaves the core running, and the response of an
access in flight can be lost. ``aresetn`` must therefore also reset the
AXI4-Lite master and interconnect, which would otherwise wait for that
response.

``test_mode`` must be held at 0 in functional operation.


3 Port timing
=============

The port budgets of the interface specification, section 3, are the delays
that the chip may use outside the block, counted from the mean arrival of the
clock at the block's registers. They hold with each input driven by
``sg13g2_buf_4`` and each output loaded with 20 fF, and the chip must not
drive the pins more weakly or load them more heavily. All outputs come from
flip-flops. The road inputs go straight into flip-flops, because the road
port's budget leaves under 3 ns inside the block (specification, section
11.2).


4 Power
=======

The block's supply pins are its TopMetal1 straps (VDD and VSS). The chip
connects its grid to them from TopMetal2, which the block leaves free. Inside
the block signals use Metal1 to Metal5. The static IR drop within the block is
at most 3% on each rail. This 3% is the block's share of the chip's IR-drop
budget, so the drop of the chip's grid down to the TopMetal1 pins must fit in
the rest.


5 Hand-off views
================

The views below are built by ``make layout`` from a clean checkout of the
project, into ``build/flow/zaratite.gds`` and ``build/flow/handoff/``. Each
Liberty view is written in a session with only its own corner loaded, from
constraints without the driving cells of the ports.

=====================  ============================================
View                   Content
=====================  ============================================
GDS                    full layout, SRAM macros merged
Abstract LEF           outline, pins, obstructions, supply straps
Liberty, slow corner   1.08 V, 125 C
Liberty, fast corner   1.32 V, -40 C
Netlist                gate-level Verilog with scan chains stitched
SPEF                   parasitics of the routed block
SDC                    constraints for ``func`` and ``shift``
=====================  ============================================


6 Scan
======

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``aclk``. To shift, the
chip sets ``test_mode`` and ``scan_en`` to 1 and runs both clocks at 40 ns,
holding both reset pins high. With ``test_mode`` at 1 the reset pins reach the
registers directly, bypassing the synchronizers. The chain lengths are listed
below.

=====  ======  ==============
Chain  Clock   Flip-flops
=====  ======  ==============
0-6    clk     to be measured
7      aclk    to be measured
=====  ======  ==============

The SRAM macros are disabled while ``scan_en`` is high, and their BIST ports
are tied off inside the block. The map and constant banks can be written and
read back over AXI4-Lite, and the hit stores are reached only through the data
path.
