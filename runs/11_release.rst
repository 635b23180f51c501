===================================
Run 11: release 1.1
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
3d17b24, the release commit of 1.1, with an empty build folder and without
the SAT package, which the netlist patch step then installed from
``requirements.txt``. It rebuilt release 1.0 from the RTL to GDS and its
views, made the ECO of release 1.1 on the routed 1.0 database, ran the
sign-off command with its release bars on both, the final checks of both,
the bad inputs of the ECO checks and the generated tables, in 38 minutes 55
seconds on the 15-core machine (flow at 8 threads). ``runs/11_signoff_report.txt``
holds every verdict line of both runs. The last lines of the 1.1 run are
listed below.

::

   PASS  frozen       6 of 6 items passed, 239 s
           note: placement: frozen.except allows 131 changes
           note: clock_tree: frozen.except allows 66 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS zaratite_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 gave ``SIGNOFF PASS zaratite: 30 passed`` with the figures of run
07. Nothing was open: ``signoff/pending`` is empty, and the testbench has no
pending list. The record check compared both runs with ``runs/signoff.csv``
within its tolerance. After the run the clone's work tree was clean, so the
1.0 views still matched their manifest, and the 1.1 manifest, the table of
spare groups, the integration tables, the Liberty table and the worst paths
were byte for byte the committed ones.


1 What changed since run 08
===========================

Run 08 made release 1.1 with 41 spare groups of six gates and no flip-flop.
Run 10 showed that a tied spare flip-flop passes sign-off's constraint and
equivalence checks, and that whole pin channels of the SRAM column had been
kept free of spares although about 4,700 logic cells stand in them. The
release therefore has 66 groups of seven cells, a flip-flop among them, and
three tie cells each. The patch of the IDENTITY logic is the same 153 cells,
and its setup repair added 114 buffers and inverters where run 08 added 110.
The 1.1 bench also presents a write and a read of IDENTITY on one edge.


2 Figures
=========

The figures of the two releases in this run are listed below.

================================  ========================  ========================
Figure                            Release 1.0               Release 1.1
================================  ========================  ========================
setup slack, func slow            +0.659 ns (recovery)      +0.678 ns (recovery)
worst data path, func slow        +0.794 ns (accumulate)    +0.788 ns (accumulate)
setup slack, shift slow           +12.993 ns                +13.017 ns
hold slack, func slow / fast      +0.325 / +0.126 ns        +0.324 / +0.126 ns
clock skew                        0.246 ns                  0.254 ns
power, workload                   18.09 mW (clock 5.68)     18.11 mW (clock 5.69)
static IR drop                    0.086%                    0.086%
DRC, LVS                          0 (main rules), pass      0 (main rules), pass
synthesized cells                 25,152                    25,149
placed cells                      38,978                    39,774
cell area, utilization            728,728 um2, 54.9%        739,682 um2, 55.3%
wire length                       2,161,551 um              2,198,737 um
coverage, lines and branches      99.45%, 97.91%            99.45%, 97.92%
mutants, all and control          30 of 30, 16 of 20        30 of 30, 16 of 20
================================  ========================  ========================

The frozen check compared the 1.1 DEF with the 1.0 DEF. The pins, their
order, the outline and the place of every 1.0 cell were unchanged, and the
clock tree changed only by the 66 tied spare flip-flops, which the
configuration lists. Its figures in the run's ``report.json`` were the
following.

::

   "frozen": {"status": "pass",
              "figures": {"cells_added": 927, "cells_removed": 131, "cells_resized": 0,
                          "cells_moved": 0, "nets_rerouted": 980}}

They are made up as the table below shows.

=================  ======  ==================================================
Figure             Value   Made of
=================  ======  ==================================================
cells_added        927     153 patch cells, 114 repair cells, 660 spare cells
cells_removed      131     the 1.0 read logic of the 18 changed register inputs
cells_resized      0
cells_moved        0
nets_rerouted      980
=================  ======  ==================================================

The spare groups hold 660 cells of 9,460.3 um2. The nearest group is within
262 um of every logic cell (Manhattan distance), the third nearest within
322 um of 95% of them. Four grid points in the hit stores of layers 1 and 4
found no free run within one pitch and carry no group.

The worst path from ``aclk`` to ``clk`` runs through the patch, from an AXI
request address register to ``response_data[27]`` with an ``sg13g2_nand4_1``
of the patch driving 98 fF. Its slack fell from +2.166 ns in release 1.0
(worst-path table of run 07, after its agreement fix) to +1.410 ns, which
does not bind.


3 Own checks
============

The final checks passed on both releases: fit latency 17 cycles (limit 20),
19 sink pins at most on a fitter register (limit 24), floorplan and scan (on
1.1 with the 66 spare flip-flops left out by name and checked to lie on no
chain), the four-state reset check, the scan shift through all eight chains,
the gating check (114 gates, 5,304 of 6,781 registers, 78.2%, on both) and
the read-back of the views at both corners with 0 findings. On 1.1,
``eco/check_eco_cells.py`` found the eight revision tie pairs abutted with
one reader each and every spare input tied, and the committed table of
removed cells equalled the one that the patch wrote.

Each own ECO check refused its bad input in the same run:

::

   netlist patch: u_road_input.count[0]/D changes function outside u_config_registers
   eco-frozen-check: build/checks/eco/bad/removed.toml differs from the patch; run make eco-frozen
   manifest-check: the views of release 1.0 differ from build/checks/eco/bad/manifest.rst
   check_eco_cells: bit 3 ties at (1032000 536760) and (1034400 536760) are not abutted in one row
   check_eco_cells: spare_0_3_nand2/A is not tied in its group
   check_eco_cells: 66 spare groups, expected 67
   revision: 0x1FF does not fit the 8 revision bits
   write and read of 001c together: write accepted at edge 7, read at 2 (cycle 112, 931504)
   spares_bad: refused, spares: group 0 0 at (116.76, 110.97): free_space: no free run of 79 sites within 1.0 um of (116.76, 110.97)

The bench line comes from a copy of the 1.1 RTL whose AXI slave takes a read
ahead of a write that waits with it.


4 Views
=======

The abstract LEF of release 1.1 is byte for byte that of release 1.0. The
GDS, netlist, Liberty views and SPEF changed. The two SDC files differ from
1.0 only in the reference pin of the port budgets, which
``at_mean_arrival`` takes from the register nearest the mean clock arrival,
as the lines of ``zaratite_func.sdc`` below show for one port (434 lines of
each file changed this way, and no value).

::

   < ... -reference_pin [get_pins {g_layer[3].u_hit_writer.g_half[0].g_quarter[3].counter[1][2]$_DFFE_PN0P_/CLK}] [get_ports {hit0_valid}]
   > ... -reference_pin [get_pins {u_fitter.lanes[3].lane_unit.silicon_coordinate[30]$_DFF_P_/CLK}] [get_ports {hit0_valid}]


5 Not checked
=============

The kit's extra DRC rules and density were not run, as sign-off notes for a
release of over 10,000 cells, and the SRAMs are black boxes to DRC and LVS.
Five of 22,751 compare points of the RTL check rest on random cycles in both
releases. The spare flip-flops are in no scan chain. The timing ECO of the
flow, which runs after the functional ECO, is kept from resizing or moving
1.0 cells by sign-off's goals (``cells_resized`` and ``cells_moved`` at most
0), not by the script itself.
