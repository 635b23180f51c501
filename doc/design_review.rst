==========================
Zaratite-SVT Design Review
==========================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. One traced normal operation,
one the limits, errors and mode changes, and one the budgets. They worked
concrete cases through the plan and reported only faults that they could show.
The readers also checked and found sound the accumulator width and rounding,
the word and memory formats, the 17-cycle fit latency with three fits in
flight, the SRAM read path, the port budgets, the west macro column, the pin
counts per edge, the IR drop, the four-phase handshake under each reset and
the scan chains split by clock.

Section references below are to the specification (doc/specification.rst).
A row stays open until its test or run has passed.


1 Findings on the plan
======================

The findings on the first plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Credit was reserved only for fits in flight. With the track port
       stalled and the output buffer full, a run of empty events each owes an
       end-of-event word without dispatching a fit, so the words had no place.
       In another case the end word of event N took the place reserved for a
       fit of event N+1, which then reached the full window at its fixed
       cycle 17.
     - high
     - Each combination and each end marker takes a credit, and the credits
       cover the window slots and the output buffer together (section 6.3).
     - bench run ``+test=stall_end``
     - passed at depth 16 and 8
   * - 2
     - The half was released after its last combination had been read. When a
       layer sends only its end word, or the event has no roads, no
       combination is dispatched, so event N+2 waits for the half forever and
       every port stalls.
     - high
     - The half is released once ``road_end`` has been taken and every
       dispatched combination, possibly none, has been read. The end marker
       is always sent (section 6.4).
     - the protocol model (doc/protocol.rst), ``+test=directed``,
       ``+test=random`` and ``+test=protocol`` with empty events
     - passed
   * - 3
     - Events N and N+2 use the same half, so equal hit identities recur. At
       depth 16, or at depth 8 with ``track_ready`` low for three cycles during
       a flush, a track of N+2 matched an entry of N still in the window and
       was lost.
     - high
     - An end marker closes its event's entries, and closed entries never
       match (section 7).
     - ``+test=directed`` case ``repeat_road``
     - passed at depth 16 and 8
   * - 4
     - The run bit was cleared and a constant write followed five cycles
       later. Fits dispatched just before still read the banks for up to
       eight cycles, so the write and a fitter read reached the single SRAM
       port together. The map has the same hazard.
     - high
     - Map and constant accesses are served only with the run bit clear and
       idle set, and get SLVERR otherwise (section 6.5).
     - ``+test=axi``, table accesses in each cycle around the clearing of the
       run bit
     - passed
   * - 5
     - Only data registers were replicated. The first-term select of the
       accumulator gates 32 bits a lane, 192 pins if one register drives all
       lanes, and the step and offset selects feed 12-bit multiplexers in six
       lanes.
     - high
     - The 24-sink rule covers all fitter registers, with copies of each
       control register in each lane, kept through synthesis (section 5).
     - the fitter fanout script on the placed database, and again on the
       final routed database
     - passed: 17 sink pins at most on the placed and the final routed
       database, after ``fit_valid`` was relieved (it drove 68 at first)
   * - 6
     - With one seed, A (hits a b c d, chi-square 10), B (a b e f, 30) and C
       (a b c f, 20) gave {A} in the order A, B, C, but {A, B} in the order
       C, A, B, because C was removed before B arrived.
     - medium
     - First fix: every fitted track entered the window and losers kept
       comparing. Revised by the second review (table 2, case R2): the window
       counts only accepted tracks, so the outcome follows the arrival order,
       which is fixed by the road order and the odometer order. The output is
       the same for the same inputs, and the reference model follows the same
       rules (section 7).
     - ``+test=directed`` case ``triple`` (every order) and the reference
       model's unit tests
     - passed
   * - 7
     - A road lookup takes about five cycles. A road with one combination
       followed by a dropped road cost about ten cycles, and each
       ``road_end`` cost the same. The throughput figure also moved with the
       flush length and so with the window depth.
     - medium
     - Roads and road ends are screened one a cycle into a four-entry queue,
       and the end marker costs no dispatch slot. The workload uses events of
       equal structure, so that a design that loses no cycle gives 7.0
       (sections 6.2 and 14).
     - ``+test=workload`` at ``WINDOW_DEPTH`` 8 and 16
     - passed, 7.000 cycles per fit at both depths
   * - 8
     - At the slow corner the SRAM address, data and mask inputs need 0.89 to
       1.06 ns of hold, against about 0.35 ns of flip-flop clock-to-output,
       which leaves about 0.8 ns short on each input net with equal clocks.
     - medium
     - The SRAM clock pins are fed from an early branch, planned 0.8 ns ahead
       at the slow corner, and the rest is repaired with delay cells
       (section 13).
     - SRAM input hold slack at both corners from the first routed run
     - passed: +0.203 ns at the slow corner and +0.090 ns at the fast
       corner, with the SRAM clocks 0.86 to 0.88 ns early, in the flow report
       of the signed-off layout (run 04)
   * - 9
     - A core reset in mid-event emptied the road FIFO and the halves while
       the neighbours went on. The tail of event N's road list was paired with
       the hits of event N+1, and all later events were shifted, with no error
       flagged.
     - medium
     - A core reset restarts the event sequence at parity 0, and the
       neighbours must restart at an event boundary (integration notes,
       section 2). ``road_end`` carries its event's parity, and a mismatch
       sets a sticky error bit (section 9).
     - ``+test=core_reset`` and ``+test=directed`` case with a mismatched
       ``road_end``
     - passed
   * - 10
     - The unit table summed to 26,400 cells against 31,000. The occupancy
       counters did not appear in it, and the fitter was undercounted for a
       PDK with no full-adder cell.
     - medium
     - The table was recounted (28,800 at depth 8). The first synthesis sets
       ``WINDOW_DEPTH`` and the die size (sections 1.3 and 11.1).
     - the cell count by unit at the first synthesis
     - 25,695 cells at depth 8, so ``WINDOW_DEPTH`` was set to 16
       (27,419 cells); the split by unit is in the specification


2 Findings on the revised plan
==============================

The revised plan was reviewed again. Its three cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Road 5 is part-way through its combinations and roads 6 and 7 are
       screened and waiting when software clears the run bit. Dispatch stops,
       the fits drain and idle comes on. Software rewrites map entries 6 and
       7 and the constant banks and sets the run bit again. Roads 6 and 7 keep
       their old superstrips and sets and are fitted with the new constants,
       and the rest of road 5 mixes old and new, with no error flagged.
     - high
     - Clearing the run bit lets the event in progress finish, end marker
       included, and screens nothing of the next event. Idle also requires no
       road active, an empty queue and no lookup in flight (section 6.5).
     - ``+test=axi`` case ``run_reload``: run cleared in mid-event, tables
       reloaded at idle, and every later event checked against the second
       table set
     - passed
   * - R2
     - The requirement keeps the last eight accepted tracks, but the window
       counted every fitted track. At depth 8, track A (chi-square 10) is
       followed by a road with eight hits in layer 0, whose eight fits all
       match each other, so seven of them lose. Those eight entries pushed A
       out, and a later duplicate A2 of A (chi-square 20) was sent as well.
     - medium
     - The window counts only accepted tracks. A losing newcomer is
       discarded, and a beaten older entry is removed and its slot freed. The
       outcome follows the arrival order (section 7).
     - ``+test=directed`` case ``depth`` (its last event: A, sixteen
       discarded duplicates, then A2), case ``triple``, and the reference
       model's unit tests
     - passed at depth 16 and 8
   * - R3
     - ``clk`` and ``aclk`` enter on separate pins and their crossings have no
       synchronizer. With both edges taken as equal at the pins and 50 ps of
       hold uncertainty, a crossing such as acknowledge or read data could be
       left with zero hold slack, and 150 ps of clock skew in the chip would
       break it at any frequency. The Liberty view does not show these inner
       paths, so both levels could sign off while AXI accesses fail.
     - medium
     - The chip keeps the skew between the two clock pins within 100 ps
       (integration notes, section 1), and the SDC adds 100 ps to the setup
       and hold uncertainty of the paths between the clocks in both
       directions (section 8).
     - sign-off timing of the paths between ``clk`` and ``aclk`` at both
       corners
     - passed in the full sign-off run (run 04)


3 Findings on the implementation
================================

The findings on the routed block of run 04 (I1 to I4), on release 1.0 (I5
and I6) and on the first layout of release 1.1, run 08 (I7 to I10), held
against the requirements, and their answers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - I1
     - The requirements ask for clock gating throughout, but 38 gates served
       2,812 of 6,781 registers (41.5%). The 1,280 occupancy counter bits saw
       every clock edge, although a hit changes one counter of the writing
       half and a clear one half. The hit input, store write, FIFO, queue,
       issue, output, counter, response and AXI4-Lite request registers kept
       enable multiplexers.
     - high
     - Every register group that does not load on every cycle is clocked
       through a gate shared by the group, in the RTL behind the
       ``clock_gate`` wrapper, with ``scan_en`` on its test enable. The
       occupancy counters have a gate per layer, half and quarter of the
       superstrips. What stays ungated is listed by group with its reason
       (sections 8.1 and 8.2).
     - ``scripts/check_gating.py`` on the synthesized netlist in CI and on
       the final netlist in ``make final-checks``, with its bad inputs
       (``make check_gating_bad``); bench, coverage, mutants and equivalence
       in the sign-off run; run 05 (114 gates, 5,304 registers, 78.2%;
       power 32.89 to 18.09 mW)
     - passed
   * - I2
     - The run records gave slack figures but no path, so a reader could not
       tell what limited the setup slack at the slow corner or the hold slack
       at the fast corner.
     - medium
     - The worst setup path of each timing group at the slow corner and the
       worst hold path at the fast corner are reported from the final
       database with sign-off's parasitics, with start, end, slack, depth and
       the largest stage, and the record names the next step on the worst
       group.
     - ``make worst-paths`` (``runs/worst_paths.rst``) and the record of
       run 05
     - passed
   * - I3
     - The integration notes left the scan chain lengths to be measured and
       gave no pin table, supply pin shapes, insertion delays or power per
       rail.
     - medium
     - Generated tables from the final views and the sign-off report give the
       pins by port group, the TopMetal1 supply pins, the chain lengths, the
       insertion delay of each clock at both corners and the power and IR
       drop by rail, each naming its run.
     - ``make integration-tables`` with its bad inputs
       (``make integration-tables_bad``); doc/integration.rst
     - passed
   * - I4
     - The planned 31,000 cells overstated the design, whose fitter needed
       8,674 cells against 12,500, so the cell limit of twice the plan gave
       no bound on the design as built.
     - low
     - The planned size is corrected to about 27,400 cells at
       ``WINDOW_DEPTH`` 16, with no function added or cut, and the cell limit
       to 55,000. The frozen outline is a sign-off goal on the die area
       (section 11.1).
     - sign-off checks size and goals, run 05
     - passed
   * - I5
     - The README and the record of release 1.0 named a release tag, but the
       repository holds no tags, so a reader could not find the release by
       that name.
     - low
     - Each release is named by its commit, in the README's release table
       and in its run record, and the documents name no tag.
     - the README's release table; records of runs 07 and 10
     - passed
   * - I6
     - The worst-path table of release 1.0 gave the fit lane's accumulate
       path +0.413 ns where sign-off gave +0.794 ns, and the recovery path
       80 ps below sign-off, from the same parasitics, with no cause given.
     - medium
     - The cause was the kit's cell Liberty, revision 0.1.4, whose input
       pin capacitance ranges the timer reads as larger late and smaller
       early loads; sign-off reads the flow platform's revision 0.1.3. The
       table is now timed in OpenROAD on the DEF that sign-off reads, with
       the platform's Liberty, and checked against sign-off's slacks
       (``runs/paths_agreement.rst``). The standard grade's layout flow
       still reads revision 0.1.4 (open). Its hand-off Liberty models read
       0.1.3 from release 1.1.1 on, and the faster grade reads 0.1.3
       throughout (R7).
     - ``make worst-paths`` stops when a path differs from sign-off by more
       than 10 ps, with its bad inputs (``make worst-paths_agreement_bad``);
       section 5 of ``runs/worst_paths.rst``
     - passed
   * - I7
     - The spare placement kept every pin channel of the SRAM column free, so
       its 41 groups left the column without spares, although about 4,700
       logic cells stand in its channels. 5% of the logic cells were 534 um
       or more from the nearest group.
     - medium
     - Only the ten rows in front of each macro pin edge are kept free, and a
       grid point in a macro takes the nearest free run within one pitch:
       66 groups, the nearest within 262 um of every logic cell
       (specification, section 11.3).
     - ``eco/check_eco_cells.py`` in ``make eco-final-checks``, which reports
       the reach, with its bad inputs (``make eco-checks_bad``); run 11
     - passed
   * - I8
     - No spare flip-flop was placed, for a reason that no run had tried:
       that sign-off's constraint check refuses a flip-flop with a tied
       clock.
     - medium
     - Run 10 tried it. The constraint and equivalence checks passed, and
       the frozen clock-tree item counted the new flip-flops, which the
       configuration now lists with the reason. Each group holds one.
     - run 10; the frozen check of run 11
     - passed
   * - I9
     - A clean checkout on a new machine stopped at the netlist patch,
       because the SAT package it imports was installed by hand and not by
       the build.
     - high
     - The package is pinned in ``requirements.txt``, and the patch step
       installs it where it is missing.
     - run 11, started without the package
     - passed
   * - I10
     - The bad input of the removed-cell table was compared with a file that
       the patch never writes, so it failed for any table and showed
       nothing.
     - medium
     - The check compares with the table at its fixed build path and fails
       when that is missing.
     - ``make eco-final-checks`` (the good table passes) and
       ``make eco-checks_bad`` (the short table fails), run 11
     - passed


4 Findings for the faster grade
===============================

The finding on the timing views that came with the faster grade is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R7
     - The flow and the hand-off Liberty views read the kit's cell Liberty
       (revision 0.1.4), while sign-off reads the flow platform's copy
       (0.1.3). The flow's timing was 0.38 ns pessimistic on the accumulate
       path, 5% of the faster period, so its repair worked against a false
       margin, and the views that the chip team times with disagreed with
       sign-off by an amount that was not measured. Measuring it showed a
       second cause: the platform's wire settings leave every via 0.002 ohm
       in the database, so the flow's extraction had a quarter of sign-off's
       resistance and its clock tree came out up to 0.1 ns early in the views.
     - high
     - The faster grade reads sign-off's Liberty in synthesis, layout,
       repair and views, and extracts with the technology LEF's via
       resistances, as sign-off does (specification, section 16.3).
       ``make view-agreement`` compares every port's slack through the views
       with sign-off's timing of the same layout. The standard grade's
       views are written again from its unchanged layout in the same way,
       as release 1.1.1 (specification, section 17).
     - ``make fast-final-checks`` (views within 41 ps of sign-off, at most
       22 ps optimistic) and ``make fast-checks_bad``, runs 17 and 18;
       ``make eco-final-checks`` (views within 24 ps, at most 15 ps
       optimistic) and ``make eco-views-checks_bad``, on which release
       1.1's views fail, runs 19 and 20
     - passed for both grades


5 Findings on the compact derivative's plan
===========================================

The plan of the compact derivative (specification, section 18) was reviewed
against its budgets before its first layout. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Release 1.1's column of five stores with 80 um channels needs
       5 x 219.77 + 2 x 7.56 + 3 x 80 = 1,353.97 um, against about 1,353 um
       of derived core height and 1,351.36 um at the lower edge of the
       specification's die area band. Release 1.1's channels, 128.9 um wide,
       still overflowed by one track at their mouths.
     - high
     - The stores stand in two columns and three rows, every store facing
       south into a channel of its own row, 232.57 um high (specification,
       section 18.3). The floorplan script checks the arrangement on the
       frozen core and at both edges of the band, and
       ``scripts/check_floorplan.py --arrangement rows`` holds the placed
       design to it.
     - ``make compact-final-checks``; ``make compact-checks_bad`` (a band
       down to 2,500,000 um2 stops the floorplan script, a store facing
       north fails the check); run 21
     - passed
   * - C2
     - A ``frozen`` start from release 1.1's DEF lacks the 512x32 masters,
       which the derivative's configuration does not name, and sign-off's
       OpenROAD cannot read the 1.1 database that the layout tool wrote
       (schema 0.139 against 0.129).
     - medium
     - The 1.1 final DEF is read with its own masters in OpenROAD and written
       as a database (``compact/reference_db.tcl``), from which the
       ``pin_order`` check starts.
     - sign-off's ``frozen`` check on the derivative; ``compare_pins.py
       --order-only`` in ``make compact-final-checks``, with a swapped and a
       moved pin in ``make compact-checks_bad``; run 21
     - passed
   * - C3
     - A fourth level in CI repeats the bench, coverage and mutants on the
       same RTL as release 1.1's and would push CI past its aim of about 20
       minutes.
     - medium
     - CI runs once what two levels repeat on the same files and lists its
       budget by step (CI budget by step, section 3).
     - CI, with the budget by step (CI budget by step, section 3): 21 steps in 20 min 26 s
       from a clean checkout with an empty HOME, beside a release run
     - passed
   * - C4
     - A timing plan that expects the SRAM read to bind misdirects the
       work: the 512x16 macro's clock to read data is 6.358 ns at the slow
       corner, 0.2 ns under the 512x32 macro's 6.555 ns.
     - low
     - The plan expects the accumulate and the road warrior compare to bind
       and the read to keep about 1.5 ns (specification, section 18.5).
     - the derivative's worst-path table (``runs/worst_paths_compact.rst``),
       run 21 (accumulate +0.885 ns, compare +1.022 ns, read +1.089 ns)
     - passed


6 Findings on the plan of release 1.4
=====================================

The plan of release 1.4 (specification, section 19) was reviewed against its
budgets before the first layout, by reading the plan, the locked limits, the
released files and records and the kit's slow Liberty. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - Cells taken from the east column, after the sketch of the floorplan,
       stand far from the register decode and response registers. A read
       term there puts two long wires from size-1 cells on the ``aclk`` to
       ``clk`` read path, which keeps 1.410 ns in 1.1, and a metal-only
       change can add no buffer.
     - high
     - Each cell is bound to the spare group nearest the nets that it joins
       in the routed 1.1 layout: flip-flop, clear term and read term by the
       decode, the set term by the track port, and only the set term
       crossing, repeated by a spare buffer (specification, section 19.3).
     - the timing of each new path (``doc/generated/new_paths_1_4.rst``),
       sign-off's slack check, run 24 (STATUS read +1.899 ns, worst
       ``aclk`` to ``clk`` +1.381 ns)
     - passed
   * - M2
     - The 1.1 build applies every ``eco/*.patch`` to the copy that releases
       1.1, 1.2 and 1.3 build from, so a 1.4 patch there changes their
       function and the 1.4 start layout.
     - high
     - The 1.4 patches lie in ``metal/`` and apply to a copy of the 1.1
       sources.
     - ``make manifest-check``: releases 1.0, 1.1, 1.1.1, 1.2 and 1.3 rebuilt
       to their manifests, run 24 and the release run
     - passed
   * - M3
     - The spare, gating, chain-count and scan shift checks take every spare
       as unused and the chain lengths from release 1.0, so they fail on a
       correct 1.4 layout.
     - medium
     - The binding step writes the list of used spares, which the 1.4
       checks count as logic. The chains are traced from the 1.4 database,
       and the ungated-register table of section 19.4 holds the new
       register.
     - ``make metal-final-checks`` and ``make metal-checks_bad`` (a used
       list without the flip-flop, a free spare listed as used, the chains
       without the list, the gating check without the 1.4 table, chain 5
       one short), run 24
     - passed
   * - M4
     - A fifth level pushes CI past its aim of about 20 minutes.
     - medium
     - CI runs coverage and mutants once, on the 1.4 RTL, which contains
       1.0's and 1.1's, and the bench on every level. The bench checks run
       in a lane beside the layout steps. The budget by step is written
       down (CI budget by step, section 3).
     - CI from a clean checkout of 340f3eb with an empty HOME: 24 steps in
       22 min 53 s beside a release run, in one lane; of f6ac2d7, in two
       lanes: 27 steps in 16 min 18 s alone (CI budget by step, section 3)
     - passed, within the aim since a5e4432
   * - M5
     - The plan does not show that the leaf nets near the chosen groups
       have room under the kit's limit of 8 loads for the flip-flop's clock,
       reset and scan enable.
     - medium
     - The binding step takes the nearest leaf with fewer than 8 loads of
       each tree, and the plan lists the loads before and after
       (specification, section 19.3).
     - sign-off's electrical check (fanout 8 at most), run 24
     - passed


7 Findings on the plan of release 1.5
=====================================

The plan of release 1.5 (specification, section 20) was reviewed against its
budgets before the first layout. The findings are listed below, with those
that the runs found afterwards (P7 and P8).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The floorplan script derives the bank gap from the largest lane's
       area. The held registers (about 8,800 um2 on a lane of about 22,900
       um2) would widen it by about 150 um, move both banks and every track
       pin, and fail the locked ``pins`` keep.
     - high
     - Release 1.5 has a floorplan script of its own, which takes the macro
       places from the 1.1 layout and the pins from the 1.1 abstract. The
       lane regions are a third of the bank wide inside the 1.1 gap
       (specification, section 20.5).
     - sign-off's ``frozen`` check (pins, pin order, outline) and the
       abstract's pins against 1.1's (``make low-power-final-checks``), runs
       30 and 31
     - passed
   * - P2
     - A goal on the whole-run figure would be met by power saved while the
       tables load, not while the block works, and the tree already
       clusters at the kit's fanout limit.
     - high
     - The goal holds over the fitting window. The constant reads are the
       first lever, and each lever is judged by the breakdown before and
       after it (specification, sections 20.2 and 20.6).
     - sign-off's power check over the window, runs 29, 30 and 31
     - passed
   * - P3
     - The map's capture register also serves AXI table reads. Gated on the
       generator's lookup valid, it would return the last screened word
       (the ``axi`` run reads map entries 0 and 511).
     - high
     - Each capture register is gated on its own macro's read enable,
       registered one cycle.
     - the ``axi`` run of the bench and the port-trace comparison with
       release 1.4 (``make low-power-port-trace``)
     - passed
   * - P4
     - A held set survives a table rewrite made while idle, and a core
       reset, and no case of the locked bench reaches either.
     - high
     - Any bank write and the core reset clear ``held_valid``.
     - ``make low-power-held-set-test`` on releases 1.4 and 1.5, and its
       two mutants, each caught (``make low-power-held-set-test_bad``)
     - passed
   * - P5
     - The gating check always reads section 8.2's table and fails on an
       entry that matches nothing.
     - medium
     - Release 1.5's gating check reads its own complete table
       (specification, section 20.4), and every other release's final
       checks read section 8.2 as before.
     - ``make low-power-final-checks`` and the final checks of releases 1.0
       to 1.4, run 31
     - passed
   * - P6
     - The port-trace comparison leaves out IDENTITY's read data, so a
       difference there would pass.
     - low
     - The comparison sets aside only the read responses of 0x001C, and
       only where they read 0x5A530014 against 0x5A530015.
     - ``make low-power-port-trace_bad``: an IDENTITY of 0x5A530016 and
       IDENTITY reads relabelled as another address are refused
     - passed
   * - P7
     - Sign-off's power check takes a bank's memory enable and read enable
       as independent, so a bank that reads in 15% of the cycles is charged
       about 2% of its read energy, and the held sets look 2.1 mW better
       than they are.
     - medium
     - The banks' reads are counted over the window and priced at their
       Liberty read energy, and that figure must meet the goal too
       (specification, section 20.2).
     - ``make low-power-bank-reads`` and its bad inputs, runs 30 and 31
     - passed
   * - P8
     - Release 1.5 fills the 1.1 outline, which was frozen at 53.1% with the
       1.0 netlist, to 57.3% after routing (run 31), over the 56% that the
       floorplan check allows the other levels.
     - low
     - The outline and die area are the locked targets, and the held
       registers are what the power goal needs. Release 1.5's floorplan
       check allows 5 points about 53% (specification, section 20.5).
     - ``make low-power-final-checks``, runs 30 and 31
     - passed, with the wider band

The review left out the SRAM input hold and read margins under the rebuilt
tree, scan shift hold between gated and free-running neighbours, the IR drop,
and the mutants and coverage of the new logic. Run 31 answers them: the SRAM
reads keep +1.368 ns of setup and their inputs pass hold at both corners in
sign-off's slack check, shift-mode hold is +0.109 ns at the fast corner and
the scan shift simulation passes through every chain, the IR drop is 0.061%,
and coverage reaches 99.48% of lines and 98.01% of branches with 28 of 30
and 16 of 20 mutants caught. Four survivors of the draw lie in the new logic
and only waste power, so no port shows them. The activity monitor that the
port-trace comparison and the held-set test bind into release 1.5
(``low_power/activity_monitor.sv``) checks every bank read and gated load
against the held-set rules, and catches all four as mutants of its own
(``make low-power-activity_bad``).
