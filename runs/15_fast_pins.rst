=====================================================
Run 15: faster grade on release 1.1's pins
=====================================================

The faster grade's pins are moved onto the shapes of release 1.1's abstract
once the floorplan script has placed its rows (``fast/steps/after_pins.tcl``).
The first trial, in ``build/fast_try`` with that step alone, placed all 339
signal pins as in 1.1, but its last global route stopped the flow.

::

   cuts on Metal2 and Metal3            0.40, 0.25
   overflow, tracks                     1
   violation type: Vertical congestion
           srcs: net:clknet_3_1__f_clk net:clknet_leaf_10_clk net:net13546 net:net14456 net:net7537
           comment: capacity:6 usage:7 congestion:1
           bbox = (684.0000, 576.0000) - (691.2000, 583.2000) on Layer -

The box is the north-east corner of store 3 (685.49 x 219.77 um at 3.84,
360.01, mirrored, so its pin edge faces channel B above it). The overflow
stayed at one to three tracks over all five cuts of the route's easing loop,
so it is not a matter of the layer cuts. It is local: the gcell column at the
corner is mostly over the macro, and two clock nets and three signal nets
turn there between the channel and the logic east of the stores. The pins
had moved by at most 1.7 um on the east edge, so the first layout's clean
route was not a margin but chance.

The fix keeps placed logic out of the mouth of each store channel: a soft
placement blockage 20 um wide east of the stores, over each channel's
height, made in the same step. The trial then routed with no overflow after
two easing steps, and detailed routing left no violation.

===============================  ============  ============
Figure, flow's own timing        Pins only     With mouths
===============================  ============  ============
Pins as in release 1.1           339 of 339    339 of 339
Last route cuts, Metal2/Metal3   0.40, 0.25    0.50, 0.35
Overflow, tracks                 1             0
Setup WNS, routed (ns)           n/a           +0.603
Hold WNS, fast, routed (ns)      n/a           +0.037
===============================  ============  ============

The step and the blockages are in commit 16fb4b8, whose layout run 16 signed
off. The abstracts of release 1.1 and of the trial compared equal pin by pin
with ``scripts/compare_pins.py``.
