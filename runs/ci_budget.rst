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

CI runs in two lanes once the reference model's tests, the generated cases
and the patched source copies of releases 1.1, 1.3 and 1.4 are done. The
bench lane runs sign-off's lock, design and bench checks of the five levels,
which read the source copies alone; the layout lane runs the flow, the
metal stage and their checks. The bench lane's make holds the source copies
as up to date, so it never evaluates a content stamp that the layout lane
may be writing, and a failure in either lane fails the run once both have
ended (shown with a missing step in each lane before the change landed).

A clean checkout of commit a5e4432 with an empty HOME passed all 25 steps
in 13 min 53 s (833 s), beside the last own checks of release run 28. The
bench lane took 349 s and the layout lane 826 s, so the layout lane sets
the time. The same steps in one lane had taken 21 min 20 s (1,280 s) at
commit 55d0ecb, and 24 min 58 s at commit 4ef2ac2 beside release run 28's
sign-off.

======================  ================================================  =====================================================================  =======
Lane                    Step                                              What it runs                                                           Seconds
======================  ================================================  =====================================================================  =======
first                   ``model-test``, ``cases-check``, ``ci-sources``   reference model's tests, generated cases, the patched source copies   7
bench                   ``signoff-quick``                                 release 1.0: lock, design, bench                                       51
bench                   ``signoff-quick-eco``                             release 1.1: the same checks                                           56
bench                   ``signoff-quick-fast``                            release 1.2: lock and design                                           4
bench                   ``signoff-quick-compact``                         release 1.3: lock, design, bench                                       48
bench                   ``signoff-quick-metal``                           release 1.4: lock, design, bench, coverage, mutants                    190
layout                  ``place`` and its checks                          release 1.0 through detailed placement, with the flow, floorplan,      91
                                                                          fanout, latency and gating checks
layout                  ``signoff-early``, ``equivalence``                release 1.0's early sign-off and equivalence                           70
layout                  ``fast-place``                                    releases 1.0 and 1.1 to their views (for the pins), the faster grade   278
                                                                          through detailed placement
layout                  ``fast-ci-checks``, ``signoff-early-fast``        the faster grade's checks, equivalence and early sign-off              61
layout                  ``eco-views-ci``                                  release 1.1.1's views, their manifest and the SPEF comparison's cases  35
layout                  ``compact-place``                                 the derivative through detailed placement, and the 1.1 database for    54
                                                                          its pin order
layout                  ``compact-ci-checks``, ``signoff-early-compact``  the derivative's checks, equivalence and early sign-off              75
layout                  ``metal-ci-checks``                               release 1.4's synthesis and metal stage on the 1.1 database, its       92
                                                                          spare, floorplan and chain checks, equivalence with the 1.4 RTL
layout                  ``signoff-early-metal``                           release 1.4's early sign-off on the changed layout                     70
Total                   25 steps                                          bench lane 349 s, layout lane 826 s, wall time                         833
======================  ================================================  =====================================================================  =======
