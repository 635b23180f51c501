============================================
Run 25: release run of five levels, 1.4 fails
============================================

Run 25 is the first release run with release 1.4. A fresh clone of commit
e407c7a, beside the lock folder, with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release``. It took 171 min and ended with make's
exit status 2. A clone of commit 340f3eb had stopped 16 minutes into the
same run, because release 1.4's stamp folder did not exist yet when its
metal stage came first in a clean build. Commit e407c7a makes each ECO
stamp's folder before it writes the stamp.

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL zaratite_metal (not signed off): 18 passed; failed: design, bench, coverage,
     mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, record

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 21 named files do not exist: build/metal/src/rtl/reset_synchronizer.sv, ...

Cause and fix
=============

Release 1.4's layout starts from the 1.1 database, the spare patch and the
logic netlist, so ``make metal-layout`` never built the 1.4 RTL copy or its
synthesis, which sign-off reads as the design's files and ``files.synth``.
In the working folder both had been built by hand, so run 24 did not show
it. Every check that reads them failed, and so did the bad input of
``make metal-checks_bad`` that proves the 1.1 netlist unequal to the 1.4
RTL. The worst-path table of release 1.4 was written again with the verdict
FAIL in its text, so the work tree was not clean. Commit ea2327a makes
``metal-layout`` build the 1.4 synthesis, and with it the RTL copy.

What passed
===========

The four earlier levels passed sign-off with the lock and record checks,
every own final check and bad input of those levels gave what it must, and
``make manifest-check`` found the views of releases 1.0, 1.1, 1.1.1, 1.2,
1.3 and 1.4 equal to their manifests. Release 1.4's layout checks, timing,
frozen, routing, DRC and LVS passed, its own final checks passed, and
``make metal-mutants`` caught all eight mutants. Its final DEF and GDS had
the checksums of run 24.

Release 1.4's sign-off and its own checks were run again in the same clone
after the fix, as run 26.
