=====================================
Run 03: first routed layout and hold
=====================================

The first run of the whole flow to GDS (commit 586bfd2, clean build,
``WINDOW_DEPTH`` 16, 8 threads, 2 minutes 30 seconds in all) routed with no
overflow, no router violation and no antenna fault. Setup and hold are met
at both corners in the flow's own extracted timing.

Two faults were met on the way and fixed in the scripts. The kit's DRC deck
found 2,068 Metal2 spacing and 8 n-well spacing markers on an earlier layout
where hit stores 1 and 2, and 3 and 4, touched back to back, so the pairs now
stand two rows apart (commit b2dc595). With the stores apart, one Metal2 edge
in a pin channel stayed one track over its adjusted capacity, on an edge that
still had free tracks, so the last global route may now ease the Metal2 and
Metal3 cuts to 0.45 and 0.30 (commit 586bfd2).

The SRAMs need 0.89 to 1.06 ns of input hold at the slow corner (design
review finding 8). Their clock pins hang on a branch that arrives 0.84 to
0.86 ns ahead of the register mean at the slow corner, and hold repair after
the tree closes the rest. The worst SRAM input hold slack after routing is
0.089 ns at the slow corner and 0.030 ns at the fast corner, with no pin
failing.

The slack after each stage is listed below (functional constraints with the
test ports free, ns).

=====================  =========  =========  =========  =========
Stage                  Slow WNS   Slow hold  Fast WNS   Fast hold
=====================  =========  =========  =========  =========
detailed placement     +0.670     -0.639     +2.197     -0.259
clock trees            -0.098     +0.025     +1.778     -0.030
after tree repair      +0.592     +0.138     +2.204     +0.100
global route           +0.734     +0.120     +2.186     +0.063
routed, extracted      +0.680     +0.089     +2.264     +0.011
=====================  =========  =========  =========  =========

The clock trees after routing are listed below (ns).

=====  ======  ==============  =====  ====================
Clock  Corner  Mean insertion  Skew   Port registers' worst
                                      offset from the mean
=====  ======  ==============  =====  ====================
clk    slow    1.652           0.144  0.081
clk    fast    0.681           0.083  0.047
aclk   slow    1.791           0.033  0.018
=====  ======  ==============  =====  ====================

Not judged in this run: the sign-off command's own extraction, DRC, LVS, IR
drop and power, which the full sign-off run covers (run 04).
