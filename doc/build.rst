==========================
Zaratite-SVT Build Targets
==========================

Every release of the block ``zaratite`` is built by make from the committed
files of a clean checkout, with the installed tools and the IHP SG13G2 PDK.
The test command of continuous integration, ``make ci``, is described with
its time by step in the run records (CI budget by step). The other targets
follow.


1 Layouts and views
===================

The targets below build the layouts and their hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make``
     - Rebuilds every result from committed files: release 1.0 to GDS and
       its views, the ECO of release 1.1 and its views, the views of release
       1.1.1, the faster grade (release 1.2.1) and its views, the compact
       derivative (release 1.3.1) and its views, release 1.4 and its views,
       and release 1.5.1 and its views, with each release's own final checks
       and manifest, and the directed test of the reset handling.
   * - ``make layout``, ``make handoff``
     - Release 1.0 to GDS and its views in ``build/flow/handoff/``.
   * - ``make eco-layout``
     - The ECO of release 1.1 on the 1.0 database, to GDS and its views in
       ``build/eco/handoff/``.
   * - ``make eco-views``
     - Release 1.1.1, the standard grade's views written again from the 1.1
       database into ``build/eco_views/handoff/``.
   * - ``make fast-layout``
     - The faster grade (release 1.2.1): the RTL copy (release 1.1's sources
       with ``reset/rtl.patch``), its synthesis and layout, GDS and views in
       ``build/fast/handoff/``.
   * - ``make compact-layout``
     - The compact derivative (release 1.3.1): the RTL copy (release 1.1's
       sources with ``compact/rtl.patch`` and ``reset/rtl.patch``), its
       synthesis and layout, GDS and views in ``build/compact/handoff/``.
   * - ``make metal-layout``
     - Release 1.4, the metal-only change on the 1.1 database: the 1.4 RTL
       copy and its synthesis, the spare patch, the binding and routing of
       the changed nets, GDS and views in ``build/metal/handoff/``.
   * - ``make low-power-layout``
     - Release 1.5.1: the RTL copy (release 1.4's sources with
       ``low_power/rtl.patch`` and ``reset/rtl.patch``), its synthesis and a
       new layout in the 1.1 outline with the 1.1 macro places and pins, GDS
       and views in ``build/low_power/handoff/``.
   * - ``make fast-baseline``
     - Release 1.1's layout timed at 7.561 ns (run 13).
   * - ``make revision-trial``
     - The metal-only revision change on a copy of the 1.1 layout, judged by
       sign-off's ``frozen`` check.


2 Sign-off and own checks
=========================

The full sign-off, the project's own checks and their bad inputs are run by
the targets below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make signoff``
     - Builds all of the releases and runs the full sign-off command on each
       layout (``signoff/zaratite.toml``, ``signoff/zaratite_eco.toml``,
       ``signoff/zaratite_fast.toml``, ``signoff/zaratite_compact.toml``,
       ``signoff/zaratite_metal.toml``, ``signoff/zaratite_low_power.toml``),
       the own checks on each final database and set of views, release
       1.5.1's port-trace comparison, held-set test and bank-read check, the
       directed test of the reset handling, the bad inputs of the own checks
       and of that test, and the mutants of release 1.4's new logic. It
       writes the generated tables of the documents again from releases 1.1,
       1.1.1, 1.2.1, 1.3.1, 1.4 and 1.5.1. A release run adds
       ``SIGNOFF_FLAGS=--release``.
   * - ``make final-checks``, ``make eco-final-checks``
     - Fanout, latency, floorplan, reset, scan shift, clock gating and view
       read-back checks on each release's final database.
   * - ``make eco-views-checks``, ``make eco-views-checks_bad``
     - Release 1.1.1's checks, which ``make eco-final-checks`` runs: layout
       views equal to 1.1's, views against sign-off, read-back and SPEF
       against sign-off's. The bad inputs are the 1.1 views, the read-back's
       bad views and a SPEF without a port net.
   * - ``make fast-final-checks``, ``make fast-checks_bad``
     - The faster grade's own checks: fanout, latency, floorplan and scan,
       reset, scan shift, gating, view read-back, ties and spares, pins
       against 1.1, worst paths against sign-off and views against sign-off.
       The second target runs their bad inputs.
   * - ``make compact-final-checks``, ``make compact-checks_bad``
     - The derivative's own checks: fanout, latency, floorplan and store
       arrangement, scan, reset, scan shift, gating, views against sign-off
       and read-back, ties and spares, pin order against 1.1, worst paths
       against sign-off. The bad inputs are a die area band that the
       arrangement does not fit, a store facing north and a hit pin beside a
       store, swapped and moved pins, an optimistic view and the read-back's
       bad views.
   * - ``make manifest-check``, ``make eco-manifest``
     - Hold the views of releases 1.0, 1.1, 1.1.1, 1.2 and 1.3 to their
       manifests, and write the 1.1 manifest with the views that changed.
   * - ``make eco-checks_bad``, ``make spares_bad``
     - The bad inputs of the netlist patch, the removed-cell table, the
       manifest check, the tie and spare check, the revision change, the 1.1
       bench and the spare placement.
   * - ``make compact-drc-extra``
     - Sign-off's drc with the kit's extra rules on the derivative's GDS
       (outside CI, 46 minutes on release 1.3 in run 21, 21 minutes on
       release 1.3.1 beside run 38).
   * - ``make metal-final-checks``, ``make metal-checks_bad``
     - Release 1.4's own checks: latency, fanout, floorplan and scan with
       the used spares counted as logic, gating with the new register, scan shift through every chain traced from the 1.4 netlist,
       reset, ties and spares with the used list, view read-back and
       agreement, worst paths, abstract against 1.1. The second target runs
       their bad inputs.
   * - ``make metal-mutants``
     - The eight mutants of release 1.4's new logic, each run on the test of
       the 1.4 bench that it names, which must fail on every one.
   * - ``make metal-unit-test``, ``make metal-unit-test_bad``
     - The cycle-exact test of release 1.4's register unit: STATUS bit 4's
       set, hold, clear by bit and strobe, core reset, and a set from two
       edges before to two after a clear. The second target makes it fail
       on five mutants of the unit.
   * - ``make metal-drc-extra``, ``make metal-drc-density``
     - Sign-off's drc on release 1.4's GDS with the kit's extra rules (run
       24) and with its density rules (run 27), each in its own output
       folder (outside CI, about an hour each).

   * - ``make low-power-final-checks``, ``make low-power-checks_bad``
     - Release 1.5.1's own checks on its routed database: latency, fanout,
       floorplan and scan, reset X check, scan shift through every chain,
       gating against its own table (specification, section 20.4), ties and
       spares, view read-back and agreement, worst paths, abstract against
       1.1. The second target runs each check on its bad inputs.
   * - ``make reset-held-access-test``, ``make reset-held-access-test_bad``
     - The directed bench of AXI4-Lite accesses held through or cut by
       resets, on the sources of releases 1.2.1, 1.3.1 and 1.5.1, where all
       12 runs must pass, and on the same sources without ``reset/rtl.patch``,
       where every run must fail on one of its checks. The second target
       also takes back each file of the patch alone on the standard grade's
       sources, and the test that covers that file must fail.
   * - ``make low-power-port-trace``, ``make low-power-port-trace-short``,
       ``make low-power-port-trace_bad``
     - Every bench run (or two short ones, for CI) on the 1.4 and the 1.5.1
       RTL, both with ``reset/rtl.patch``, with every output port compared
       in every ``clk`` cycle, IDENTITY's read data aside. The third target
       must see it fail on a gate enable one cycle late and on six damaged
       traces.
   * - ``make low-power-held-set-test``, ``make low-power-held-set-test_bad``,
       ``make low-power-activity_bad``
     - The directed test of a held set rewritten while idle and of a core
       reset swept across a held set's fill, on both RTLs, and its two
       invalidation mutants. The last target makes the activity monitor fail
       on five mutants that only waste power.
   * - ``make low-power-bank-reads``, ``make low-power-bank-reads_bad``
     - Release 1.5.1's power while fitting with the constant banks charged for
       their counted reads, against the goal of 29.4 mW.
   * - ``make low-power-drc-extra``
     - Sign-off's drc with the kit's extra rules on the standard grade's
       GDS, in its own output folder (outside CI, 25 minutes, on release
       1.5 in run 33 and on release 1.5.1 beside run 36).
   * - ``make fast-drc-extra``
     - The same on the faster grade's GDS (outside CI, 24 minutes, on
       release 1.2.1 beside run 37).
   * - ``make low-power-recovery-trial``
     - Run 31's trial of the sizing lever: the standard grade's layout with
       ``low_power/trials/power_recovery.tcl`` in place of the last step
       before antennas, then sign-off's power, electrical and slack checks in
       folders of their own (run 34, outside CI, 5 minutes; not taken into
       the release).
   * - ``make power-windows``, ``make power-breakdown``,
       ``make power-estimate``
     - Sign-off's power check over the fitting and table-load windows of the
       released layouts (run 29), the breakdown by unit and kind, and the
       flow's own estimate at a placement or clock tree stage.


3 Tables, manifests and pictures
================================

The generated tables, manifests and pictures of the documents are written by
the targets below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco-views-manifest``, ``make eco-views-tables``
     - Release 1.1.1's manifest against 1.1, and its generated tables.
   * - ``make fast-manifest``, ``make fast-tables``
     - The faster grade's manifest against 1.1, and its generated tables.
   * - ``make compact-manifest``, ``make compact-tables``, ``make
       compact-picture``
     - The derivative's manifest against 1.1, its generated tables, and its
       picture.
   * - ``make worst-paths``, ``make integration-tables``
     - The worst path of each timing group against sign-off (the worst-path
       tables of the run records) and the measured tables of the integration
       notes.


4 Simulation and models
=======================

The bench runs and the protocol models have targets of their own, listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make bench-all``, ``make bench-alt-all``
     - The twelve bench runs of release 1.0 at ``WINDOW_DEPTH`` 16 and 8.
   * - ``make model``
     - The protocol models (outside CI).
