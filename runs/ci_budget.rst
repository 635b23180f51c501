=================
CI budget by step
=================

Continuous integration runs ``make ci``, which runs the reference model's
tests, checks the generated cases, runs the sign-off command's lock and
design checks on all four levels, its bench on releases 1.0, 1.1 and 1.3 and
its coverage and mutant checks on releases 1.0 and 1.1, the layout flow
through detailed placement of both grades and the derivative with the
floorplan, fanout, flow, latency and clock gating checks, the sign-off
command's early check on each placed layout, and the equivalence of each
stitched netlist with its RTL. The faster grade's and the derivative's
placements take their pins from release 1.1's abstract, so CI builds releases
1.0 and 1.1 on the way. It then writes release 1.1.1's views, holds them and
the layout views to their manifest and to 1.1's files, and runs the SPEF
comparison's own cases.


1 Checks run once
=================

What two levels would repeat on the same files runs once. The faster grade's
RTL and bench are release 1.1's, and the bench runs the RTL without delays,
so its bench, coverage and mutants at 7.561 ns repeat those of release
1.1 cycle for cycle and test nothing that the 1.1 run does not. CI runs only
its lock and design checks. The derivative's RTL differs from 1.1's in the
hit store, so CI runs its bench.


2 Left out of CI
================

The following are left out of CI for time, and ``make signoff`` runs all of
them:

- the derivative's coverage and mutants,
- the layout past detailed placement,
- the full sign-off,
- the own final checks and their bad inputs,
- the release views other than 1.1.1's.


3 Budget
========

A clean checkout of commit 9a5139c with an empty HOME passed all 21 steps in
20 min 26 s, beside release run 22. Its time by step is listed below.

================================================  =====================================================================  =======
Step                                              What it runs                                                           Seconds
================================================  =====================================================================  =======
``model-test``, ``cases-check``                   reference model's tests, generated cases                               5
``signoff-quick``                                 release 1.0: lock, design, bench, coverage, mutants                    204
``signoff-quick-eco``                             release 1.1: the same checks                                           190
``place`` and its checks                          release 1.0 through detailed placement, with the flow, floorplan,      73
                                                  fanout, latency and gating checks
``signoff-early``, ``equivalence``                release 1.0's early sign-off and equivalence                           77
``signoff-quick-fast``                            release 1.2: lock and design                                           4
``fast-place``                                    releases 1.0 and 1.1 to their views (for the pins), the faster grade   327
                                                  through detailed placement
``fast-ci-checks``, ``signoff-early-fast``        the faster grade's checks, equivalence and early sign-off              78
``eco-views-ci``                                  release 1.1.1's views, their manifest and the SPEF comparison's cases  40
``signoff-quick-compact``                         release 1.3: lock, design, bench                                       47
``compact-place``                                 the derivative through detailed placement, and the 1.1 database for    90
                                                  its pin order
``compact-ci-checks``, ``signoff-early-compact``  the derivative's checks, equivalence and early sign-off                91
Total                                             21 steps                                                               1,226
================================================  =====================================================================  =======
