==========================================================
Runs 36 to 38: releases 1.5.1, 1.2.1 and 1.3.1
==========================================================

Runs 36, 37 and 38 are the full sign-off with ``--record`` of the standard
grade, the faster grade and the compact derivative after the reset handling
of ``reset/rtl.patch`` went into their sources (commit 9a01f76). Each block
was laid out again from an empty build folder by its own target
(``make low-power-layout``, ``make fast-layout``, ``make compact-layout``),
in the outline, pins and macro places of the release that it follows.

Faults
======

Three faults were found in the AXI4-Lite side and the core's reset, the same
in the standard grade (release 1.5), the faster grade (1.2) and the compact
derivative (1.3):

- The combination generator reset ``idle`` to 0 and computed it first at
  the first ``clk`` edge after the core reset. An access that the core
  performed in that first cycle saw ``idle`` 0: a table write got SLVERR
  and was lost, a table read got SLVERR and a STATUS read returned
  0x00000000. The interface specification, section 7, has such an access
  held and performed with the state after the reset.
- The AXI slave held its readies in ACCEPT_WRITE and ACCEPT_READ until a
  handshake and never looked at the core reset flop there. A master that
  lowered its valids when ``aresetn`` fell inside a core reset left the
  readies high until the synchronized AXI reset cleared them, and the
  assertion ``ready_low_in_core_reset`` failed.
- The assertion ``acknowledge_only_on_request`` required ``request`` high in
  the cycle before ``acknowledge`` rose. A table read takes three cycles
  from request to acknowledge, and an AXI reset can clear the request
  between, as the interface specification allows (section 7, phase 2). The
  first fault had hidden this, since the held read was refused at once.

The fix resets ``idle`` to 1, the value that STATUS gives, withdraws
waiting readies once the core reset flop is seen high, and lets the
assertion accept the end of a table read that began on a request. The
locked bench passes on the sources with and without the patch. ``make
reset-held-access-test`` runs a directed bench of four tests on each of the
three patched source trees, and ``make reset-held-access-test_bad`` runs it
on the same trees with the patch taken off:

========================  =====================================================  ===================================================
Test                      Patched trees                                          Without the patch, first failure line
========================  =====================================================  ===================================================
``phase1``                a table write, a STATUS read and a table read held     ``map write, rst_n falling 0 cycles after the
                          through a 4-cycle core reset, each performed in the    offer ...: response 2 data 00000000, expected
                          core's first cycle, the reset asserting on an          response 0``
                          ``aclk`` edge and between edges
``phases``                58 reset starts a access, phases 1 to 5 reached by     ``map write ... response 2 ..., expected
                          the table read, phases 1, 4 and 5 by the others        response 0``
``axi_reset_read``        the AXI reset cleared the request of a held table      ``map read ... aresetn 2 cycles after rst_n rises:
                          read while the core performed it, at 5 starts          response 2 data 00000000, expected response 0``
``ready_withdrawn``       the readies withdrawn by a core reset alone, twice on  ``readies AW 1 W 1 AR 0 after an aclk edge in a
                          an ``aclk`` edge and twice between                     core reset``, then ``ready_low_in_core_reset``
========================  =====================================================  ===================================================

All 12 runs passed on the patched trees and all 12 failed on the trees
without the patch, in 1 min 22 s for both targets. A tree with only the
generator's change, built by hand once, failed ``axi_reset_read`` on the
assertion ``acknowledge_only_on_request`` and ``ready_withdrawn`` on the
bench's check of the readies. After run 39, ``make
reset-held-access-test_bad`` also takes back each file of the patch alone
on the standard grade's tree, and each is caught by its own test::

   combination_generator.sv taken back, caught by phase1: FAIL cycle 239: map write, ...
     response 2 data 00000000, expected response 0 data 00000000
   axi_slave.sv taken back, caught by ready_withdrawn: FAIL cycle 427: readies AW 1 W 1 AR 0
     after an aclk edge in a core reset
   config_registers.sv taken back, caught by axi_reset_read: %Error: config_registers.sv:387:
     Assertion failed in held_access_tb.dut.u_config_registers.acknowledge_only_on_request

That part of the target was itself seen to fail when given a pattern that
the failure line does not hold and a test that does not catch the part. Release 1.5's
port traces, compared with those of the 1.4 sources carrying the same
patch, were equal in all 13 bench runs and both held-set runs.

Sign-off
========

All three runs gave SIGNOFF PASS with 30 checks passing and ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable, in 8 min 30 s, 8 min
30 s and 7 min 39 s::

   zaratite_low_power: synth_cells=26904 cell_area_um2=7.9705e+05 power_mw=21.731
     setup_slack_ns=0.85052 hold_slack_ns=0.067789
   zaratite_fast: synth_cells=25216 cell_area_um2=7.3171e+05 power_mw=19.82
     setup_slack_ns=0.7823 hold_slack_ns=0.09613
   zaratite_compact: synth_cells=25026 cell_area_um2=7.2461e+05 power_mw=17.524
     setup_slack_ns=0.626 hold_slack_ns=0.099825

The figures of each block are listed below against those of the release it
follows (runs 31, 17 and 21). Setup is at the slow corner and hold at the
slow and fast corners, from sign-off. Power is sign-off's figure over each
level's window: while fitting for the standard grade, over the workload for
the other two.

===============================  ====================  ====================  ====================  ====================  ====================  ====================
Figure                           1.5 (run 31)          1.5.1 (run 36)        1.2 (run 17)          1.2.1 (run 37)        1.3 (run 21)          1.3.1 (run 38)
===============================  ====================  ====================  ====================  ====================  ====================  ====================
Setup, func                      +0.656 ns             +0.851 ns             +0.621 ns             +0.782 ns             +0.885 ns             +0.626 ns
Limiting path                    lane accumulate       hit store counter     SRAM read             SRAM read             lane accumulate       road warrior compare
Hold, slow / fast                +0.271 / +0.109 ns    +0.149 / +0.068 ns    +0.270 / +0.098 ns    +0.210 / +0.096 ns    +0.138 / +0.052 ns    +0.307 / +0.100 ns
Power                            21.38 mW              21.73 mW              19.98 mW              19.82 mW              17.75 mW              17.52 mW
Cells synthesized / placed       26,860 / 41,969       26,904 / 40,554       25,177 / 38,936       25,216 / 37,592       25,042 / 36,120       25,026 / 36,767
Core utilization                 57.3%                 57.0%                 55.4%                 55.0%                 55.8%                 55.9%
Wire length                      2,409,779 um          2,417,158 um          2,342,254 um          2,277,145 um          2,202,042 um          2,203,673 um
IR drop                          0.061%                0.054%                0.066%                0.061%                0.056%                0.098%
Views against sign-off           -0.032 to +0.018 ns   -0.038 to +0.021 ns   -0.041 to +0.022 ns   -0.029 to +0.016 ns   -0.036 to +0.033 ns   -0.028 to +0.022 ns
===============================  ====================  ====================  ====================  ====================  ====================  ====================

The change adds no register and no clock gate, and synthesis gave 16 to 44
cells more or fewer. Each layout is a new run of the same scripts, so its
placement and repair differ from the earlier one throughout, and the
limits moved by up to 0.26 ns either way. The derivative's worst path is
now the road warrior compare (+0.626 ns, 22 cells, with a ``nor4_1`` stage
of 1.25 ns into 52 fF) where release 1.3 kept +1.022 ns on it; its hold at
the fast corner rose from the repair target to +0.100 ns. Release 1.5.1's
hold at the fast corner is +0.068 ns, on the scan input of
``u_config_registers.track_count[8]`` from its neighbour in the chain, 41 ps
under release 1.5's and 18 ps over the repair target. The
derivative's flow times scan enable against half the period, as the
standard grade's constraints give it, so its own report shows -0.201 ns on
a path that no mode has; sign-off times scan enable in shift mode only.

Power
=====

Sign-off's power check alone, over the windows of run 29 on the same
layouts, gave the figures below. The banks' counted reads
(``make low-power-bank-reads``) are 1,267 of 8,554 cycles, as in release
1.5.

==========================================  =============  =============
Figure                                      Earlier        This run
==========================================  =============  =============
1.5.1, while fitting, bank reads counted    23.45 mW       23.81 mW
1.5.1, whole workload                       11.23 mW       11.43 mW
1.2.1, while fitting                        43.30 mW       42.95 mW
1.3.1, while fitting                        38.57 mW       38.34 mW
==========================================  =============  =============


Own checks
==========

``make low-power-final-checks``, ``make fast-final-checks`` and ``make
compact-final-checks`` passed on the three layouts: fit latency 17 cycles,
fanout, floorplan and scan (8 chains, 66, 59 and 48 spare flip-flops left
out), reset X check, scan shift through every chain, gating, ties and
spares (66, 59 and 48 groups, the numbers that the specification gives),
pins against release 1.1 and the views' read-back and agreement (650 port
slacks each, none over the 50 ps bound).

Sign-off's ``rtl`` check proved each netlist equal to its RTL but for four
compare points of the road warrior's credit return window in each block,
which rest on 20,000 random cycles.

Extra DRC rules
===============

Sign-off's ``drc`` with the kit's extra rules ran once on each new GDS, in
output folders of their own, beside the own checks (``signoff run
signoff/zaratite_low_power_extra_rules.toml --only drc`` and its faster grade
and derivative counterparts, which ``make low-power-drc-extra``, ``make
fast-drc-extra`` and ``make compact-drc-extra`` run). Each ran 862 rules
with 0 markers, 0 shapes missing and 0 cells differing between the GDS and
the database:

==============  ================================  ================================  ========
Release         MD5 of final.def                  MD5 of zaratite.gds               Check
==============  ================================  ================================  ========
1.5.1           1e785d0b77638127f9c7cc0899bfaec8  e8cc1339830f9753497b8b57d6eb1eba  1,520 s
1.2.1           c3c445236c36d102e8dcd41fee4147f9  ded376c0a30de8cd6fa599d28fe686ee  1,412 s
1.3.1           3531126030ee6e88dfd1f687e8730620  c266992480d2a92e862bb5b0b621faab  1,284 s
==============  ================================  ================================  ========

What was not run: the density rules on the three new GDS files, which
carry no fill as before, and a release run of all six levels from a clean
checkout, which run 39 is.
