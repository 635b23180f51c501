==================================
Run 28: release 1.4, five levels
==================================

Run 28 is the release run of release 1.4 with all five levels in one run. A
fresh clone of commit 55d0ecb, beside the lock folder, with an empty build
folder ran ``make signoff SIGNOFF_FLAGS=--release``. It took 3 h 3 min 16 s
and ended with make's exit status 0. Commit 55d0ecb holds both build fixes
that runs 25 and 26 found (e407c7a and ea2327a). The density rules of run 27
and CI at commits 4ef2ac2 and a5e4432 ran beside it.

::

   SIGNOFF PASS zaratite: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaratite_metal: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's lock check passed at every level, and its record check held each
level's figures to ``runs/signoff.csv`` (16 of 16 items at each level).
``frozen`` passed for releases 1.1 (6 items), 1.2 (3), 1.3 (1) and 1.4 (4).
``signoff lock`` in the clone afterwards gave LOCK PASS (0 of 171 locked
files missing or changed).

Own checks
==========

Every own final check passed on each level's final database and views, and
every bad input was refused::

   eco-checks_bad: the patch, the table of removed cells, the manifest check, the ECO cell check,
     the revision change and the bench each refused their bad input
   fast-checks_bad: the moved pin, the swapped pin order, the optimistic view and the bad views
     of the read-back were refused
   eco-views-checks_bad: the 1.1 views, the bad views with the reference and the SPEF without
     a port net were refused
   compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins, the
     optimistic view and the bad views of the read-back were refused
   metal-checks_bad: the 1.1 netlist against the 1.4 RTL, the short and padded used lists, the
     chains without the used list, the gating check without the 1.4 table, the short chain, the
     wider outline, the wrong strobe bit, the optimistic view and the bad views of the read-back
     were refused
   metal-mutants: all 8 mutants of the 1.4 logic caught
   manifest-check: the views of release 1.0 match doc/generated/manifest.rst
   manifest-check: the views of release 1.1 match doc/generated/manifest_1_1.rst
   fast-manifest-check: the faster grade's views match doc/generated/manifest_fast.rst
   eco-views-manifest-check: the views of release 1.1.1 match doc/generated/manifest_1_1_1.rst
   compact-manifest-check: the derivative's views match doc/generated/manifest_compact.rst
   metal-manifest-check: the views of release 1.4 match doc/generated/manifest_1_4.rst

``make run-tables`` wrote every generated table of the documents again, and
the work tree was clean afterwards, so the committed tables are those that
the clean clone gives.

Layouts
=======

The final DEFs of all five layouts, and the GDS of releases 1.3 and 1.4,
had the checksums of the working build that runs 11, 17, 19, 21 and 24
signed off:

==============  ================================  ==========
Layout          MD5 of final.def                  Release
==============  ================================  ==========
build/flow      9818abcdbccd68f4890df240edbce4c6  1.0
build/eco       a906b94e4dae65a8fed64d8fa4cefee1  1.1, 1.1.1
build/fast      c72ae84eb9aa650974849c06a26bf065  1.2
build/compact   fa83168d819e3271dca272052e1d589a  1.3
build/metal     cd9fb3f2041c124ef5d3dcdcf6c7ea1a  1.4
==============  ================================  ==========

Release 1.4's GDS has MD5 5bc3a8bdd8d6c3e03bf74a2b5fee6943, the file on
which the extra rules (run 24) and the density rules (run 27) ran. The
figures of runs 11, 17, 19, 21 and 24 therefore stand.

This run closes the open item of runs 25 and 26, whose release run had
been made in two parts around a build fix.
