=================
CI budget by step
=================

Continuous integration runs ``make ci``, which runs the reference model's
tests, checks the generated cases, runs the sign-off command's lock and
design checks on all six levels, its bench on releases 1.0, 1.1, 1.2.1,
1.3.1, 1.4 and 1.5.1 and its coverage and mutant checks on release 1.4, the
layout flow through detailed placement of both grades and the derivative
with the floorplan, fanout, flow, latency and clock gating checks, the
metal-only change of release 1.4 on the 1.1 database with its spare, chain
and equivalence checks, the cycle-exact test of release 1.4's register unit
with its mutants, release 1.5.1's placement in the 1.1 slot with its checks,
its port-trace comparison with release 1.4 on two short runs and its
held-set test, the directed test of the reset handling on the sources of
releases 1.2.1, 1.3.1 and 1.5.1 and on the same sources without
``reset/rtl.patch``, the sign-off command's early check on each placed or
changed layout, and the equivalence of each stitched netlist with its RTL.
The faster grade's and the derivative's placements take their pins from
release 1.1's abstract, so CI builds releases 1.0 and 1.1 on the way, and
release 1.4 starts from the 1.1 database that CI has then built. It also
writes release 1.1.1's views, holds them and the layout views to their
manifest and to 1.1's files, and runs the SPEF comparison's own cases.


1 Checks run once
=================

What two levels would repeat on the same files runs once. The faster grade's
RTL is release 1.1's with the reset handling of ``reset/rtl.patch``, so CI
runs its bench. The derivative's RTL differs from 1.1's in the hit store
and the reset handling, so CI runs its bench too. Release 1.4's RTL is release 1.1's with one
register added, and 1.1's is 1.0's with IDENTITY added, so CI runs the
coverage and mutants once, on release 1.4, and the bench on each of the
three. Release 1.5's RTL differs from 1.4's in the fitter and the SRAM
wrappers, so CI runs its bench, and its coverage and mutants run in the full
sign-off (run 36: 99.10% of lines, 97.70% of branches, 28 of 30 and 16 of 20
mutants caught), as do those of the faster grade and the derivative (runs
37 and 38: 30 of 30 and 16 of 20).


2 Left out of CI
================

The following are left out of CI for time, and ``make signoff`` runs all of
them:

- the coverage and mutants of releases 1.0, 1.1, 1.2.1, 1.3.1 and 1.5.1,
- release 1.5's port-trace comparison on all 13 bench runs and the bad
  inputs of its comparison, held-set test and activity monitor (about 12
  minutes),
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
and the patched source copies are done. The bench lane runs sign-off's
lock, design and bench checks of the six levels, the unit test of release
1.4 and the directed test of the reset handling, which read the source copies
alone; the layout lane runs the flow, the metal stage and their checks. The
bench lane's make holds the source copies as up to date, so it never
evaluates a content stamp that the layout lane may be writing, and a
failure in either lane fails the run once both have ended (shown with a
missing step in each lane before the change landed).

A clean checkout of commit 68e3d13 with an empty HOME, alone on the
machine, passed all 33 steps in 19 min 2 s (1,142 s). The bench lane took
703 s and the layout lane 1,138 s, so the layout lane sets the time; the
faster grade's placement, which builds releases 1.0 and 1.1 to their views
on the way, is 30% of it, and release 1.5's three steps 186 s. A clean
checkout of commit 1379499 passed the same 33 steps in 15 min 6 s (906 s),
the bench lane in 555 s. Before
release 1.5, a clean checkout of commit f6ac2d7 passed 27 steps in
16 min 18 s (978 s), the bench lane in 470 s and the layout lane in 975 s. Earlier runs of the two lanes: commit a5e4432,
25 steps in 13 min 53 s beside the last own checks of release run 28, and
commit 8bdb8e9, 25 steps in 17 min 36 s beside a few short simulator
builds, whose faster grade's
placement took 395 s against 278 s at a5e4432. The same steps in one lane
had taken 21 min 20 s (1,280 s) at commit 55d0ecb, and 24 min 58 s at
commit 4ef2ac2 beside release run 28's sign-off.

A clean checkout of commit 9a01f76 with an empty HOME passed all 35 steps
in 8 min 44 s (524 s), with the layout lane in 521 s and the bench lane in
442 s, while sign-off power runs, the kit's DRC and own checks of other
folders ran on the machine. The times below are those of that run. A clean
checkout of commit 72e67f3, alone on the machine, passed the same 35 steps
in 7 min 7 s (427 s), the layout lane in 425 s and the bench lane in 372 s,
and one of commit 4eac355, whose reset test also takes back each file of
the patch alone, in 7 min 21 s, the bench lane in 412 s, and one of commit
4194e67, which changes only the specification's text, in 7 min 34 s
(454 s), the layout lane in 453 s and the bench lane in 438 s.

======================  ======================================================  ======================================================================  =======
Lane                    Step                                                    What it runs                                                            Seconds
======================  ======================================================  ======================================================================  =======
first                   ``model-test``, ``cases-check``, ``ci-sources``         reference model's tests, generated cases, the patched source copies           2
bench                   ``signoff-quick``                                       release 1.0: lock, design, bench                                             23
bench                   ``signoff-quick-eco``                                   release 1.1: the same checks                                                 24
bench                   ``signoff-quick-fast``                                  release 1.2.1: the same checks                                               26
bench                   ``signoff-quick-compact``                               release 1.3.1: the same checks                                               24
bench                   ``signoff-quick-metal``                                 release 1.4: lock, design, bench, coverage, mutants                         120
bench                   ``metal-unit-test``, ``metal-unit-test_bad``            release 1.4's register unit, cycle by cycle, and its five mutants            40
bench                   ``signoff-quick-low-power``                             release 1.5.1: lock, design, bench                                           26
bench                   ``low-power-port-trace-short``                          the ``axi`` and ``core_reset`` runs on the 1.4 and 1.5.1 RTL, every          64
                                                                                output port compared in every cycle
bench                   ``low-power-held-set-test``                             the held-set test on both RTLs, its sweep's reach and their traces           21
bench                   ``reset-held-access-test``, ``_bad``                    the directed reset test on the three patched source trees, and on            74
                                                                                the same trees without the patch, where every run must fail (in
                                                                                commit 9a01f76, before each file of the patch was taken back alone)
layout                  ``place`` and its checks                                release 1.0 through detailed placement, with the flow, floorplan,            36
                                                                                fanout, latency and gating checks
layout                  ``signoff-early``, ``equivalence``                      release 1.0's early sign-off and equivalence                                 33
layout                  ``fast-place``                                          releases 1.0 and 1.1 to their views (for the pins), the faster grade        164
                                                                                through detailed placement
layout                  ``fast-ci-checks``, ``signoff-early-fast``              the faster grade's checks, equivalence and early sign-off                    43
layout                  ``eco-views-ci``                                        release 1.1.1's views, their manifest and the SPEF comparison's cases        25
layout                  ``compact-place``                                       the derivative through detailed placement, and the 1.1 database for          32
                                                                                its pin order
layout                  ``compact-ci-checks``, ``signoff-early-compact``        the derivative's checks, equivalence and early sign-off                      38
layout                  ``metal-ci-checks``                                     release 1.4's synthesis and metal stage on the 1.1 database, its             44
                                                                                spare, floorplan and chain checks, equivalence with the 1.4 RTL
layout                  ``signoff-early-metal``                                 release 1.4's early sign-off on the changed layout                           36
layout                  ``low-power-place``                                     release 1.5.1's synthesis and placement in the 1.1 slot                      27
layout                  ``low-power-ci-checks``, ``signoff-early-low-power``    release 1.5.1's floorplan, fanout, latency, gating and equivalence           43
                                                                                checks and its early sign-off
Total                   35 steps                                                bench lane 442 s, layout lane 521 s, wall time                              524
======================  ======================================================  ======================================================================  =======
