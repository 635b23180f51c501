=======================================================
Run 34: the sizing lever of release 1.5, built again
=======================================================

Run 31 judged the last lever of release 1.5, sizing given back on paths
with setup slack to spare, in a trial that was not taken (run 31's record,
Sizing and hold buffers). Run 34 built that trial again from its committed
target, ``make low-power-recovery-trial`` at commit d144208, in a folder of
its own beside run 33. The target runs release 1.5's layout steps with
``low_power/trials/power_recovery.tcl`` in place of the step before
antennas, and then sign-off's power check and its electrical and slack
checks, each in an output folder of its own (sign-off 1.6d). It took
4 min 52 s.

=====================================  ====================  ====================
Figure                                 Release 1.5 (run 31)  Trial (run 34)
=====================================  ====================  ====================
Cells made their smallest size                               783 of 1,733
Power while fitting, sign-off          21.377 mW             21.366 mW
Clock power while fitting              5.94 mW               5.94 mW
Setup, func slow corner                +0.656 ns             +0.389 ns
Hold, fast corner                      +0.109 ns             +0.116 ns
Electrical, slack checks               PASS                  PASS (19, 39 items)
MD5 of final.def                       bd1b9714...           89c92aea32e1a43c85ac7b67754652db
=====================================  ====================  ====================

The trial gives the figures that run 31 recorded for it: 0.011 mW saved,
0.05% of the power while fitting, for 0.267 ns of setup. Its worst setup
path after routing runs from ``u_config_registers.state[0]`` to
``u_config_registers.response_data[31]``. The flow gave the whole design
+0.709 ns at the slow corner on the global routes after the recovery, so
the downsized cells lost more on the routed wires than the global route's
estimate showed. The lever stays out of
release 1.5, and the target stays outside CI.
