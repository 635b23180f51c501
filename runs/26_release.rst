========================================
Run 26: release 1.4 after the fix
========================================

Run 26 repeats release 1.4's part of the release run in the clone of run 25,
pulled forward to commit ea2327a, whose only change to the build is that
``make metal-layout`` builds the 1.4 RTL copy and its synthesis. The other
four levels were not run again, since run 25 signed them off from the same
clean clone and no file that they read changed. The run was a script of the
steps that ``make signoff SIGNOFF_FLAGS=--release`` takes for release 1.4:
``make metal-layout``, sign-off of ``zaratite_metal`` with ``--release``,
``make metal-final-checks``, ``make metal-checks_bad``, ``make -j4
metal-mutants`` and ``make run-tables``.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 344 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS zaratite_metal: 31 passed; not applicable: rebuilt, levels, faults

The record check held the figures to run 24's in ``runs/signoff.csv``, and
the final DEF and GDS had run 24's checksums.

::

   metal-checks_bad: the 1.1 netlist against the 1.4 RTL, the short and padded used lists, the chains
     without the used list, the gating check without the 1.4 table, the short chain, the wider outline,
     the wrong strobe bit, the optimistic view and the bad views of the read-back were refused
   metal-mutants: all 8 mutants of the 1.4 logic caught
   manifest-check: releases 1.0, 1.1, 1.1.1, 1.2, 1.3 and 1.4 match their manifests

The script ended with exit status 0 after 52 min 31 s. Every own final check
of release 1.4 passed, ``make run-tables`` wrote every generated table of
all five levels again, and the work tree was clean afterwards, so the
committed figures are those that the clean clone gives.

A single release run of all five levels from one clean checkout, with the
fix in place, was not made in this session for time (about three hours).
Run 25 and this run together ran every step of it on the same clean clone.
