==========================================
Run 13: release 1.1 timed at 7.561 ns
==========================================

Before any layout of the faster grade, the routed layout of release 1.1
(run 11, ``build/eco/final.def``) was timed against the faster grade's limits
and constraints: sign-off's slack check with the configuration that commit
16fb4b8 keeps as ``signoff/zaratite_fast_baseline.toml``, and then the
worst-path table with ``constraints/zaratite_fast_func.sdc``. Both ran by hand
before the first layout; ``make fast-baseline`` repeats them. Nothing of the
layout changed; only the period (8.317 to 7.561 ns), the port budgets (each
the same share of the cycle) and the AXI4-Lite clock (15.122 ns) did. The
Liberty is sign-off's (revision 0.1.3).

Sign-off's verdict
==================

::

   FAIL  slack        38 of 39 items passed, 162 s
           fail recovery/func/slow_1p08V_125C: -0.077754 ns (at least 0), u_core_reset.second_stage$_DFF_P_/Q
                to g_layer[1].u_hit_writer.g_half[1].g_quarter[3].counter[1][1]$_DFFE_PN0P_/RESET_B;
                8 of 1933 endpoints miss, by 0.5976 ns in all
   figures: period_ns=7.561 setup_slack_ns=-0.077754 hold_slack_ns=0.12611

Worst setup path of each group, slow corner
===========================================

=============================  =====  ==========  =====  ==========  =========  ===========================================================
Group                          Mode   Slack (ns)  Depth  Cells (ns)  Skew (ns)  Largest stage
=============================  =====  ==========  =====  ==========  =========  ===========================================================
SRAM read to capture register  func   0.574       1      7.136       0.752      6.949 ns, SRAM read of RM_IHPSG13_2P_512x32_c2_bm_bist
Fit lane accumulate            func   0.032       33     6.795       -0.230     0.560 ns, clock to Q of sg13g2_sdfrbpq_2 driving 76 fF
Combination generator          func   1.236       15     5.699       -0.119     0.601 ns, sg13g2_nand4_1 driving 24 fF
Road warrior compare           func   0.299       20     6.550       -0.191     0.850 ns, sg13g2_nor3_1 driving 50 fF
Road input port                func   1.016       2      0.869       -0.165     0.681 ns, sg13g2_dlygate4sd3_1 hold15812 driving 3 fF
Track output port              func   3.210       1      1.030       -0.029     0.691 ns, clock to Q of sg13g2_sdfrbpq_1 driving 82 fF
Hit stream ports               func   1.670       6      1.550       -0.177     0.557 ns, sg13g2_a221oi_1 driving 26 fF
AXI4-Lite ports                func   5.215       8      1.564       -0.193     0.326 ns, sg13g2_and4_1 driving 12 fF
clk to aclk                    func   4.630       9      2.095       -0.135     0.471 ns, sg13g2_nor2_1 driving 42 fF
aclk to clk                    func   0.654       14     5.580       -0.172     1.616 ns, sg13g2_nand4_1 u_config_registers.eco11_1243 driving 98 fF
Scan enable                    shift  16.260      15     1.954       -0.989     0.269 ns, sg13g2_dlygate4sd1_1 driving 11 fF
=============================  =====  ==========  =====  ==========  =========  ===========================================================

The five worst setup, recovery and delay-bound paths of the whole block are
all recovery paths of the core reset, from ``u_core_reset.second_stage`` to
the reset pins of one hit writer's counters, 30 cells deep, at -0.078 to
-0.075 ns. The largest stage of each is ``sg13g2_buf_1 rebuffer9387``
driving 51 fF for 0.423 ns: the branch is a chain of single buffers from the
repairs. Hold at the fast corner is unchanged by the period (worst +0.126 ns
in the whole block; the group rows are those of run 11).

What binds, group by group
==========================

- Core reset recovery (-0.078 ns): the only failing group. Synthesis buffered
  the reset of 1,888 flip-flops in 17 levels in netlist order, and the
  flow's repairs made the worst branch 30 cells, ending in a chain of eleven
  ``sg13g2_buf_1`` of 0.35 to 0.43 ns each. Cause: the reset distribution is
  not designed from the placement. Fix: a placed tree of at most eight loads
  a cell, kept from repair (specification, section 16.2).
- Fit lane accumulate (+0.032 ns): 33 cells of carry-save and prefix logic
  from ``first_term_low``, whose ``sg13g2_sdfrbpq_2`` drives 76 fF for
  0.560 ns. The 1.1 layout was repaired against the kit's Liberty, which
  reads this path 0.38 ns slower than sign-off's; synthesis and repair at the
  faster period with sign-off's Liberty are expected to size it, with no RTL
  change.
- Road warrior compare (+0.299 ns): one ``sg13g2_nor3_1`` drives 50 fF for
  0.850 ns; a sizing matter for repair at the new period.
- SRAM read to capture register (+0.574 ns): the 6.949 ns read of the
  two-port store against the 0.8 ns SRAM clock lead; held by the capture
  registers fixed at the pins, as in the standard grade.
- aclk to clk (+0.654 ns): the patched IDENTITY read of release 1.1, whose
  ECO gate ``eco11_1243`` (``sg13g2_nand4_1``) drives 98 fF for 1.616 ns. A
  new synthesis of the 1.1 RTL builds this logic again, so the ECO gate goes.
- Every port group keeps over 1 ns, the AXI4-Lite and clock-crossing groups
  over 4.6 ns, and scan enable in shift mode over 16 ns.
