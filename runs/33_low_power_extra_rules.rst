=================================================
Run 33: the kit's extra DRC rules, release 1.5
=================================================

Run 33 ran sign-off's ``drc`` with the kit's extra rules once on release
1.5's final GDS, as runs 21 and 24 did on the compact derivative and on
release 1.4. ``make low-power-drc-extra`` at commit d144208 built release
1.5's layout in an empty build folder and ran ``signoff run
signoff/zaratite_low_power_extra_rules.toml --only drc`` with an output
folder of its own. The layout came out at run 31's checksums:

============================  ================================
File                          MD5
============================  ================================
build/low_power/final.def     bd1b9714b30f1923182823be9f45e2e3
build/low_power/zaratite.gds  bf37da632c1a070a8bb0ecad4591a996
============================  ================================

Sign-off's result (sign-off 1.6d), as it printed it::

   PASS  drc          3 of 3 items passed, 1476 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL zaratite_low_power_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The three items are the GDS against the database (0 shapes missing, 0
cells differing) and the deck, 862 KLayout rules against the main rules'
590, with 0 markers. The whole target took 28 min 55 s, of which the check
took 24 min 36 s. PARTIAL is the verdict of a run of one check; the level's
sign-off is run 31's and the release run's.

What it does not cover: the SRAMs are black boxes, as in every DRC run of
the project, and the density rules were not run on release 1.5. Run 27's
density result on release 1.4 holds in kind, since neither layout carries
fill (integration notes, section 9).
