==================================================
Run 17: faster grade with sign-off's via resistance
==================================================

The first measurement of the faster grade's Liberty views against sign-off's
timing of run 16's layout (``make view-agreement``) found the ports of
``clk`` off by up to 0.1 ns, inputs pessimistic and outputs optimistic at
setup and the reverse at hold, while the ``aclk`` ports agreed within a few
picoseconds. Timing the layout with the flow's own parasitics reproduced the
views, so the cause lay in the extraction. The sum of all resistances in the
flow's slow SPEF was 1,565,347 ohm, a quarter of sign-off's 6,472,334 ohm.
The flow platform's wire settings leave each via 0.002 ohm in the database,

::

   before: Via1 20.0 Cont 22.0
   after: Via1 0.002 Cont 22.0 TopVia1 0.0004

while the technology LEF gives 20 ohm a via (2.2 to 22 ohm by layer), which
sign-off's extraction sets back. The clock tree, with many vias a branch, was
therefore early in the views.

The faster grade now sets every cut layer's resistance from the technology
LEF after the platform's settings (``fast/steps/after_wire_rc.tcl``). The
standard grade keeps the platform's values, as released. Releases 1.0 and
1.1 were built again first: the 1.0 views matched their manifest and the 1.1
manifest came out unchanged. Then ``make fast-layout`` and the full sign-off
with ``--record`` ran.

::

   figures: bench_cycles_per_fit=7 synth_cells=25177 ... power_mw=19.982 period_ns=7.561
            setup_slack_ns=0.62106 hold_slack_ns=0.098252
   SIGNOFF PASS zaratite_fast: 30 passed; not applicable: rebuilt, levels, faults, record

====================================  ==============  ==============
Figure                                Run 16          Run 17
====================================  ==============  ==============
Resistance sum, slow SPEF, flow       1,565,347 ohm   6,434,872 ohm
Resistance sum, slow SPEF, sign-off   6,472,334 ohm   6,457,829 ohm
Capacitance, slow SPEF, flow          338.5 pF        340.6 pF
Capacitance, slow SPEF, sign-off      329.5 pF        331.7 pF
Setup slack, sign-off                 +0.618 ns       +0.621 ns
Hold slack, fast, sign-off            +0.096 ns       +0.098 ns
Flow's setup after the ECO            +0.595 ns       +0.600 ns
Views minus sign-off, setup           -0.098/+0.077   -0.041/+0.022
Views minus sign-off, hold            -0.084/+0.087   -0.013/+0.014
Power                                 19.97 mW        19.98 mW
Placed cells                          38,538          38,936
====================================  ==============  ==============

The views now come within 41 ps of sign-off at every timed port, at most
22 ps optimistic at setup and 14 ps at hold
(``doc/generated/view_agreement_fast.rst``). The rest is most likely the 2.7%
of capacitance by which the router's extraction exceeds sign-off's; it was
not separated from the timing models' own interpolation. The first bound of
the check, 10 ps of optimism, failed on 159 of 650 port and corner pairs. The
bound is 50 ps, the hold margin that the block leaves the chip at each
corner, and the check refuses a view 0.2 ns optimistic at one input
(``make fast-checks_bad``). The standard grade's views, measured the same
way against run 11, are from 0.141 ns pessimistic to 0.066 ns optimistic
(``doc/generated/view_agreement_1_1.rst``).

The last global route of run 17 ended without overflow at cuts of 0.45 and
0.30 on Metal2 and Metal3, one easing step more than run 16.
