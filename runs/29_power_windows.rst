===========================================================
Run 29: power while fitting on the released layouts
===========================================================

Run 29 ran sign-off's power check alone (``--only power``, each in an
output folder of its own) on the routed layouts of releases 1.0, 1.2, 1.3
and 1.4, over the workload's fitting window, and on release 1.4 over the
table-load phase. The configurations include each level's own and add only
the window (``signoff/zaratite_metal_fitting.toml`` and its neighbours, at
commit a738d27). ``make power-windows`` ran the five in 12 min 48 s, two at
a time, each between 201 and 282 s. The baseline of release 1.5's power
goal is release 1.4's figure.

Windows
=======

A probe bound beside the locked bench (``make power-probe-metal``) gave the
workload's phases in clk cycles, the same on every level:

=================================  ===========
Event                              Cycle
=================================  ===========
``aresetn`` released               8
first table write                  29
last table write (2,560th)         25,619
first road accepted                25,635
end of event 1                     26,368
end of event 27                    34,922
end of the run                     35,030
=================================  ===========

Cycle n ends on the falling clk edge at n periods. Each bound is set 1 ns
after such an edge, where nothing toggles: the fitting window runs from
219,303.656 to 290,447.274 ns (8,554 cycles and 1,222 fits at 8.317 ns), and
from 199,369.448 to 264,046.242 ns for the faster grade at 7.561 ns. The
table-load window runs from the end of cycle 8 to the end of cycle 25,619,
67.536 to 213,074.223 ns (25,611 cycles). The rounded window of 219,303 to
290,446 ns holds the same rising edges as the fitting window.

Results
=======

The figures of each run, as sign-off's report gives them, in mW:

===============================  =======  ========  =========  =======  =====  ======
Layout and window                Total    Internal  Switching  Leakage  Clock  Macros
===============================  =======  ========  =========  =======  =====  ======
1.4 while fitting                39.143   32.598    6.533      0.012    6.213  17.072
1.4 while the tables load        15.001   11.638    3.352      0.011    5.516  0.404
1.2 while fitting, 7.561 ns      43.299   35.884    7.403      0.012    6.979  18.779
1.3 while fitting                38.574   32.103    6.460      0.011    5.919  16.820
1.0 while fitting                39.100   32.594    6.495      0.012    6.195  17.072
===============================  =======  ========  =========  =======  =====  ======

Every run annotated all of its pins from the workload. Sign-off notes that
the activity comes from a run without cell delays, so glitch power is left
out. Release 1.0's figure is the 39.10 mW from which the goal of 29.4 mW
(25% less) was set. Release 1.4 draws
0.043 mW more, mostly in the bank capture registers and a leaf level of the
tree whose nets the 1.1 and 1.4 changes rerouted, and in the STATUS bit 4
flip-flop, a spare that now has a clock.

The constant banks take 16.47 mW of release 1.4's 39.14 mW, because every
fit reads its set's seven words from both banks. The breakdown by unit and
kind (``make power-breakdown``) is the baseline table of the specification,
section 20.2.

Bank read power
===============

The banks' Liberty charges a read 68.90 pJ at the clock pin when the memory
enable and the read enable are both high. Sign-off's power tool takes the
two as independent, so a bank that reads in a fraction q of the cycles is
charged about q squared of its read energy. Release 1.4 reads in 8,523 of
the window's 8,554 cycles, and the counted reads give 16.51 mW against
sign-off's 16.47 mW, so its figure stands. A bank that reads seldom is
charged too little, so ``make low-power-bank-reads`` counts the reads of
each bank over the window with a probe beside the bench and charges them at
the Liberty's read energy. It leaves out the address and data pins, which
sign-off charges at under 0.05 mW a bank.

What was not run
================

Glitch power was not estimated. The faster grade's window is scaled to its
period, so its figure is over fewer nanoseconds and is not the standard
grade's at another clock.
