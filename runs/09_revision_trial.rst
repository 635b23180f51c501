=======================================
Run 09: trial of a metal-only revision
=======================================

The integration notes (section 10) say that the revision bits of IDENTITY can
be changed in the metal layers alone. ``make revision-trial`` tried it on a
copy of the routed 1.1 database of run 08: ``eco/revision_change.tcl`` moved
the reading gate of each changed bit from one tie cell of its pair to the
other, for a revision of 0x12, and routed the changed nets again. Bits 0 and 1
changed, so four nets were routed again, with 0 routing and 0 antenna
violations.

::

   bit 0  1 -> 0
   bit 1  0 -> 1
   nets routed anew             4
   routing violations           0
   antenna violations           0

Sign-off's ``frozen`` check then compared the result with the 1.1 DEF, with
``base_layers`` kept (``signoff/zaratite_revision.toml``). It found 0 changes
in the base layers, the placement, the pins and their order, the outline and
the clock tree, 0 cells added, removed, resized or moved, and 4 nets
rerouted.

::

   PASS  frozen       6 of 6 items passed, 32 s

Only ``frozen`` was run. The RTL of a revision 0x12 was not built, so the
trial shows that such a change stays in the metal layers, not that the
patched layout reads 0x12. Its timing, DRC and LVS were not run either.
