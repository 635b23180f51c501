=====================================================
Run 30: release 1.5, held constant sets and gating
=====================================================

Run 30 is the first full sign-off of ``zaratite_low_power``, on the layout
of commit ed3fa69 (``make low-power-layout``), with ``--record``. It
gave SIGNOFF PASS in 1,724 s, with every check passing and ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable. Before it, a layout of
the first 1.5 RTL (commit d986fee) had been judged by sign-off's power check
alone.

First layout
============

The RTL of commit d986fee holds the constant sets and gates the registers of
section 20.1, but let the held words' data pins follow the constant
register. Sign-off's power over the fitting window gave 22.99 mW against
release 1.4's 39.14 mW (run 29). The breakdown showed where the rest went:

============================================  ==========  ==========
Row                                           Run 29      First 1.5
============================================  ==========  ==========
constant bank macros                          16.472      0.380
bank capture registers                        1.158       0.208
hit store and map capture registers           0.415       0.075
lane results, chi-square, delays, output      1.462       0.306
lane constant, product and accumulator        4.517       4.410
held constant registers (672)                 none        1.324
clock gates                                   0.260       0.452
clock tree buffers                            5.953       6.075
total                                         39.143      22.989
============================================  ==========  ==========

The held registers drew 1.32 mW with their clocks stopped on all but the
fits that read the banks. Their data pins followed the constant register,
which changes in every cycle of a fit, and the kit's flip-flops charge
internal power on a data pin change. Commit d743d68 takes the data through
an AND with the write select, so the 672 data pins change only while a set
is written.

Sign-off
========

Run 30's layout has 26,860 synthesized and 42,196 placed cells (817,200 um2,
57.5% of the core), and the figures below, from sign-off's report:

===============================  ==============
Figure                           Run 30
===============================  ==============
Power while fitting              22.11 mW
Clock power                      6.65 mW
Setup, slow corner, ``func``     +0.826 ns
Hold, slow / fast corner         +0.226 / +0.116 ns
Clock skew / port skew           0.269 / 0.171 ns
Clock slew                       54 ps
IR drop                          0.078%
Wire length                      2,461,522 um
DRC                              0 markers
===============================  ==============

The held registers now draw 0.36 mW. The own final checks passed on this
layout (``make low-power-final-checks``, 5 min 7 s). The clock tree, with
238 ``buf_16`` and 1,661 buffers on ``clk``, was the largest part left, which
the next lever took up (run 31).

``make low-power-bank-reads`` counted 1,267 reads of each bank over the
window, 14.8% of the cycles, which the banks' Liberty prices at 2.45 mW
against sign-off's 0.38 mW. With the banks so charged the layout draws
24.18 mW, also within the goal.
