=================
CI budget by step
=================

Continuous integration runs ``make ci``, which runs the reference model's
tests, checks the generated cases, runs the sign-off command's lock and
design checks on all five levels, its bench on releases 1.0, 1.1, 1.3 and
1.4 and its coverage and mutant checks on release 1.4, the layout flow
through detailed placement of both grades and the derivative with the
floorplan, fanout, flow, latency and clock gating checks, the metal-only
change of release 1.4 on the 1.1 database with its spare, chain and
equivalence checks, the sign-off command's early check on each placed or
changed layout, and the equivalence of each stitched netlist with its RTL.
The faster grade's and the derivative's placements take their pins from
release 1.1's abstract, so CI builds releases 1.0 and 1.1 on the way, and
release 1.4 starts from the 1.1 database that CI has then built. It also
writes release 1.1.1's views, holds them and the layout views to their
manifest and to 1.1's files, and runs the SPEF comparison's own cases.


1 Checks run once
=================

What two levels would repeat on the same files runs once. The faster grade's
RTL and bench are release 1.1's, and the bench runs the RTL without delays,
so its bench, coverage and mutants at 7.561 ns repeat those of release
1.1 cycle for cycle and test nothing that the 1.1 run does not. CI runs only
its lock and design checks. The derivative's RTL differs from 1.1's in the
hit store, so CI runs its bench. Release 1.4's RTL is release 1.1's with one
register added, and 1.1's is 1.0's with IDENTITY added, so CI runs the
coverage and mutants once, on release 1.4, and the bench on each of the
three.


2 Left out of CI
================

The following are left out of CI for time, and ``make signoff`` runs all of
them:

- the coverage and mutants of releases 1.0, 1.1 and 1.3,
- the 1.4 bench's mutants of the new logic (``make metal-mutants``, about
  7 minutes) and the proof that the 1.1 netlist differs from the 1.4 RTL
  (two minutes),
- the layout past detailed placement,
- the full sign-off,
- the own final checks and their bad inputs,
- the release views other than 1.1.1's.


3 Budget
========

A clean checkout of commit 340f3eb with an empty HOME passed all 24 steps in
22 min 53 s, beside the release run 25, which shared the 15 cores. Its time
by step is listed below. The five levels take about 2.5 minutes more than
the four of commit 9a5139c (20 min 26 s), since the coverage and mutants
moved to release 1.4 and release 1.0's and 1.1's checks run the bench alone.
A clean checkout of commit e407c7a, which changes only the folder of the ECO
stages' stamps, passed the same 24 steps in 24 min 26 s beside the layout
stages of release run 25. Its longest steps were ``signoff-quick-metal``
(269 s), ``fast-place`` (329 s) and ``metal-ci-checks`` (115 s), slower than
in the first run because they met the release run's layout stages.

================================================  =====================================================================  =======
Step                                              What it runs                                                           Seconds
================================================  =====================================================================  =======
``model-test``, ``cases-check``                   reference model's tests, generated cases                               6
``signoff-quick``                                 release 1.0: lock, design, bench                                       63
``signoff-quick-eco``                             release 1.1: the same checks                                           54
``place`` and its checks                          release 1.0 through detailed placement, with the flow, floorplan,      88
                                                  fanout, latency and gating checks
``signoff-early``, ``equivalence``                release 1.0's early sign-off and equivalence                           88
``signoff-quick-fast``                            release 1.2: lock and design                                           4
``fast-place``                                    releases 1.0 and 1.1 to their views (for the pins), the faster grade   384
                                                  through detailed placement
``fast-ci-checks``, ``signoff-early-fast``        the faster grade's checks, equivalence and early sign-off              94
``eco-views-ci``                                  release 1.1.1's views, their manifest and the SPEF comparison's cases  50
``signoff-quick-compact``                         release 1.3: lock, design, bench                                       43
``compact-place``                                 the derivative through detailed placement, and the 1.1 database for    66
                                                  its pin order
``compact-ci-checks``, ``signoff-early-compact``  the derivative's checks, equivalence and early sign-off                79
``signoff-quick-metal``                           release 1.4: lock, design, bench, coverage, mutants                    187
``metal-ci-checks``                               release 1.4's synthesis and metal stage on the 1.1 database, its       90
                                                  spare, floorplan and chain checks, equivalence with the 1.4 RTL
``signoff-early-metal``                           release 1.4's early sign-off on the changed layout                     77
Total                                             24 steps                                                               1,373
================================================  =====================================================================  =======
