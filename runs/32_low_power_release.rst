=======================================================
Run 32: release 1.5 from a clean checkout, release bars
=======================================================

Run 32 built release 1.5 from a clean clone of commit af549a0, with an empty
build folder, and ran its level's sign-off with the release bars and every
own check of release 1.5 with its bad inputs. It is not the release run of
all six levels, which takes about four hours and was not run.

============================================================================  ======  ========
Step                                                                          Exit    Time
============================================================================  ======  ========
``make low-power-layout metal-layout`` (releases 1.0, 1.1, 1.4 and 1.5)       0       642 s
``signoff run signoff/zaratite_low_power.toml --release``                     0       1,123 s
``make low-power-final-checks``                                               0       288 s
``make low-power-port-trace low-power-held-set-test low-power-bank-reads``    0       662 s
The five bad-input targets of release 1.5                                     0       695 s
``make low-power-manifest-check metal-manifest-check``                        0       46 s
``make low-power-tables``                                                     0       468 s
============================================================================  ======  ========

The layout came out byte for byte run 31's: final DEF MD5
bd1b9714b30f1923182823be9f45e2e3 and GDS MD5 bf37da632c1a070a8bb0ecad4591a996.
Sign-off's last lines::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_fit=7 synth_cells=26860 die_area_um2=3.4235e+06
   cell_area_um2=8.0783e+05 wire_length_um=2.4098e+06 power_mw=21.377
   setup_slack_ns=0.65639 hold_slack_ns=0.10894
   SIGNOFF PASS zaratite_low_power: 31 passed; not applicable: rebuilt, levels, faults

The record check compared run 31's figures and passed. The views matched
``doc/generated/manifest_1_5.rst``, and release 1.4's views their manifest.
The tables of release 1.5 were written again (specification section 20,
integration notes section 13, ``runs/worst_paths_1_5.rst``) and the work
tree stayed clean. ``signoff lock`` in the clone then gave LOCK PASS (0 of
173 locked files changed).
