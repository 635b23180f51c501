==========================================
Run 05: clock gating and the second sign-off
==========================================

Run 04 left most register groups with an enable on the free clocks: 38 clock
gates served 2,812 of the 6,781 registers (41.5%), and the 1,280 occupancy
counter bits saw every clock edge. The RTL now puts every register group that
does not load on every cycle behind a gate of its own (commit c23c2e5), and
the specification lists what stays ungated, by group with its reason
(sections 8.1 and 8.2). The layout was rebuilt from that RTL with the flow
of commit a4ecea2 and signed off in full with ``--record``: SIGNOFF PASS, 29
checks passed, in 8 minutes on 12 cores. ``runs/05_signoff_report.txt``
holds the verdict lines, ``runs/gating_run05.rst`` the gates by unit and
``runs/worst_paths.rst`` the worst path of each timing group.


1 Runs that decided something
=============================

The first layout of the gated RTL routed with +0.990 ns of setup at the slow
corner and +0.020 ns of hold at the fast corner, by the flow's own
extraction. The worst hold paths ended on the AXI4-Lite read data, whose
registers now sit behind a gate on ``aclk`` and so take the clock later. The
ECO stage repaired only misses below 0, so it passed the database through.
It now repairs whenever hold at either corner is under 50 ps, the margin left
to the chip's flat timing (commit 4ac3b9e). On the same database it rerouted
151 nets with no routing violation and left +0.098 ns.

The first full sign-off of the gated layout failed one check:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair in detailed placement had taken out the buffer between ``rst_n``
and the inverter and synchronizer behind it (``Removed 478 buffers`` in the
stage log), which run 04's repair had left in place. The 333 buffers on the
signal ports are now marked do-not-touch once
``buffer_ports`` has placed them (commit a4ecea2). The rebuilt layout routed
with +0.018 ns of hold at the slow corner and +0.022 ns at the fast corner,
the ECO stage rerouted 185 nets with no violation, and the flow then read
+0.307 ns of setup and +0.119 ns of hold. The second full sign-off passed.


2 Before and after
==================

The figures of the two signed-off layouts are listed below. Cells are
synthesized cells without macros, and the power is the sign-off workload
(``test=workload``) at 8.317 ns.

=====================================  ====================  ====================
Figure                                 Run 04 (38 gates)     Run 05 (gated)
=====================================  ====================  ====================
Registers behind a clock gate          2,812 of 6,781        5,304 of 6,781
Share of the registers                 41.5%                 78.2%
Clock gates                            38                    114
Synthesized cells                      27,411                25,152
Placed cells (with tree and repair)    39,721                38,978
Cell area                              734,937 um2           728,728 um2
Utilization of the frozen core         55.1%                 54.9%
Clock power                            8.64 mW               5.68 mW
Power                                  32.89 mW              18.09 mW
Setup slack, func, slow                +1.085 ns             +0.659 ns
Hold slack, func, slow / fast          +0.257 / +0.103 ns    +0.325 / +0.126 ns
Setup slack, shift, slow               +13.414 ns            +12.993 ns
Clock skew                             0.174 ns              0.246 ns
Static IR drop                         0.125%                0.086%
=====================================  ====================  ====================

The power fell by 14.8 mW, of which 3.0 mW is in the clock network and most
of the rest in the registers (sequential power 20.85 mW before, 9.05 mW
after). The occupancy counters alone were 1,280 registers that now see only
the edges of the quarter being written. The gates replace enable
multiplexers, so the synthesized netlist is 2,259 cells smaller. Of the
1,477 registers left ungated, 1,055 are the SRAM read capture, the fit lanes,
the chi-square and the decision stage, which load on every cycle. The rest
are other registers that load on every cycle, synchronizers, valid flags,
counts and state registers of three bits or fewer.


3 What limits the slack
=======================

Sign-off's worst setup figure at the slow corner, +0.659 ns, is a recovery
check: the core reset leaves ``u_core_reset.second_stage`` and reaches the
``RESET_B`` pins of the occupancy counters through a buffer tree 30 cells
deep. The worst data path in sign-off's slack check is the fit lane's
accumulate, +0.794 ns, from ``lanes[3].first_term_low`` to
``accumulator[31]`` (33 cells: the first-term select, the carry-save
compressor and the 32-bit prefix adder). Sign-off's worst hold, +0.126 ns at
the fast corner, is a scan path from the generator's issue address register
to the scan input of a hit writer's valid flag. The project's own path report reads
sign-off's parasitics and shows the worst path of every group
(``runs/worst_paths.rst``). It times the accumulate path at +0.413 ns and
the recovery path at +0.579 ns, so it is 0.38 ns and 0.08 ns more
pessimistic than sign-off on these two. The cause of that difference was not
found, and its figures are taken as bounds.

The next steps on the worst groups would be these. The reset's recovery path
can be shortened by a synchronizer second stage in each unit, so that each
tree is a few cells deep. The accumulate path starts with a first-term select
register that drives 76 fF at 0.562 ns. Four copies of the select, each
driving eight bits of the accumulator operand, would take about 0.2 ns off
its clock-to-output.


4 Checks and what was not run
=============================

``make final-checks`` passed on the final database: fit latency 17 cycles
(limit 20), fitter fanout 19 sink pins at most (limit 24), floorplan and scan (8 chains
of 955, 954, 955, 955, 955, 954, 955 and 98 flip-flops, 54.9% of the core),
the four-state reset check, the scan shift through all 8 chains, the gating
check (0 errors against the specification's table) and the read-back of the
hand-off views at both corners. The bench passes at ``WINDOW_DEPTH`` 16 and
8 with 7.000 cycles per fit, and the occupancy case is part of the directed
run. The mutants are 30 of 30 (all) and 16 of 20 (control). The four control
survivors are unchanged from run 04 and are not visible at the ports: a
store write enable held at 1 rewrites the last word with its own data, the
constant reads past the last step are not used, and two registers without a
reset load 0 on the first edge in reset.

The kit's extra DRC rules and density rules were not run, and the SRAMs are
black boxes to DRC and LVS. The IR drop is fed at the block's TopMetal1 pins.
Five of 22,751 compare points of the RTL check rest on 20,000 random cycles.
