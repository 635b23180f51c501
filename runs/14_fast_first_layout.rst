=======================================
Run 14: first layout of the faster grade
=======================================

The first layout of the faster grade ran ``make fast-layout`` at commit
4491e3c: synthesis of the release 1.1 RTL against the faster constraints and
sign-off's cell Liberty, the stage scripts of the standard grade with the
grade's own steps (placed reset and scan enable trees ahead of repair,
revision ties and spare groups ahead of the last global route), and the
views. Sign-off ran in full on it with ``signoff/zaratite_fast.toml``.

Flow
====

The trees replaced what synthesis and repair had built, as the detailed
placement report gives them.

::

   fanout tree: u_core_reset.second_stage$_DFF_P_    1888 loads, 4 levels, 350 cells replaced by 272
   fanout tree: u_axi_reset.second_stage$_DFF_P_     45 loads, 2 levels, 8 cells replaced by 8
   fanout tree: scan_en                              6908 loads, 5 levels, 1442 cells replaced by 990

Two placement trials before that commit decided the form of the trees. With
the trees left open to repair, repair resized their buffers down and
rebuffered their nets until the worst reset branch again ran through 25
buffers. With scan enable timed at half the period, as the standard grade's
flow times it, its paths into the constant banks' write enables missed by
0.15 ns with ideal clocks, before the SRAM clock's lead of about 0.8 ns took
more from them. Scan enable switches only in shift mode, so the grade's flow
gives it the whole period (specification, section 16.2).

The flow's own timing, with the parasitics that it extracts itself, is listed
below by stage.

==============================  ===============  ==============  ========
Stage                           Setup WNS (ns)   Hold WNS (ns)   Overflow
==============================  ===============  ==============  ========
After the clock trees           +0.119           -0.050          n/a
After repair at the tree        +0.695           +0.117          n/a
Routed, extracted               +0.508           -0.009          0
After the timing ECO            +0.508           +0.098          n/a
==============================  ===============  ==============  ========

Sign-off
========

Sign-off passed every check but two. The record check had no row for the new
level yet, and the frozen check found 62 pins of the track port off the
release 1.1 layout's.

::

   PASS  slack        39 of 39 items passed, 247 s
   FAIL  frozen       2 of 3 items passed, 297 s
           fail pins: 62 changes: track_data[10] (was Metal3 2265.39 534.14 2266.11 534.34,
                is Metal3 2265.39 534.98 2266.11 535.18), ... and 57 more
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zaratite_fast: run once with --record, and commit it
   SIGNOFF FAIL zaratite_fast (not signed off): 29 passed; failed: frozen, record

==========================  ==============
Figure                      Run 14
==========================  ==============
Setup slack, slow           +0.550 ns
Hold slack, fast            +0.088 ns
Power, workload             19.89 mW
IR drop                     0.067%
DRC, LVS                    0, pass
Placed cells                38,540
Cell area                   739,735 um2
Clock skew                  0.218 ns
==========================  ==============

The floorplan script places the track port's row between the two constant
banks, whose place follows the cell area. The faster grade's area moved the
banks by up to 1.7 um, and the pins with them. The fix is run 15.
