# Zaratite-SVT

Zaratite-SVT is the hit buffer and track fitter of one phi sector of a
secondary-vertex trigger, hardened as one flat IHP SG13G2 block (`zaratite`)
at 120.24 MHz with eight SRAM macros. Five hit streams fill double-buffered
hit stores, roads select hit combinations, six multiply-accumulate lanes fit
one combination every 7 cycles, and a road-warrior window removes duplicate
tracks before they leave on the 64-bit track port. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst).

![Routed block](doc/layout.png)

Release 1.1 is the block handed over. It adds the IDENTITY register at
0x001C and 66 groups of spare cells, each with a flip-flop, to release 1.0,
as a functional ECO on the routed 1.0 layout: pins, outline, clock tree and
the place and size of every 1.0 cell are kept. Both releases passed the full
sign-off run with its release bars from a clean checkout (SIGNOFF PASS),
release 1.1 with sign-off's `frozen` check against the 1.0 layout (run 11
in [runs/](runs/runs.rst)). Nothing stands open in `signoff/pending`. The
figures below are from run 11, made at commit 3d17b24, unless a row says
otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.317 ns, setup at slow 1.08 V 125 C with 5% OCV and 250 ps | setup slack +0.678 ns (func), +13.02 ns (shift) | sign-off, run 11 |
| hold | slow and fast corners, 50 ps | +0.324 ns slow, +0.126 ns fast | sign-off, run 11 |
| AXI4-Lite clock | 16.634 ns, synchronous | met in both modes, with 100 ps more uncertainty on crossings | sign-off, run 11 |
| port budgets | road 65%, hits 45%, tracks 40%, AXI half period | met at both corners | sign-off, run 11 |
| throughput | 7.0 cycles per fit | 7.000 | bench workload, run 11 |
| fit latency | at most 20 cycles | 17 cycles on the final netlist | `make eco-final-checks`, run 11 |
| fitter fanout | at most 24 sink pins | 19 on the final database | `make eco-final-checks`, run 11 |
| outline | 3:2, 53% at RTL freeze | 2266.11 x 1510.74 um die (3,423,503 um2), 53.1% at freeze, 55.3% routed | sign-off goal, run 11 |
| cells | about 27,400 (corrected from 31,000), at most 55,000 | 25,149 synthesized, 39,774 placed | sign-off, run 11 |
| clock gating | throughout | 114 gates, 5,304 of 6,781 registers (78.2%); the rest listed by group in the specification, section 8.2 | `make eco-final-checks`, run 11 |
| scan | full scan | 8 chains, 6,781 flip-flops, shift simulated through every chain; the 66 spare flip-flops stand in no chain | `make eco-final-checks`, run 11 |
| static IR drop | within 3% per rail | 0.086% (fed at the block's TopMetal1 pins) | sign-off, run 11 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, TopMetal2 free | check_floorplan, run 11 |
| DRC, LVS | clean | 0 markers (main rules), LVS pass | sign-off, run 11 |
| power | | 18.11 mW on the workload (clock 5.69 mW) | sign-off, run 11 |

The planned size was corrected after the RTL freeze: the customer's estimate
was 31,000 cells, but the fitter needed 8,674 cells against the 12,500
planned, and no function was added or cut (specification, section 11.1).

## Releases

Each release is named by its commit. The repository keeps no tags.

| release | commit | sign-off run | what changed | views |
|---|---|---|---|---|
| 1.0 | 63626e0 | run 07: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with 30 checks ([record](runs/07_release.rst)) | first release | `make handoff` into `build/flow/handoff/`; [manifest](doc/generated/manifest.rst), which `make manifest-check` still holds them to |
| 1.1 | 3d17b24 | run 11: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with 31 checks, `frozen` passing ([record](runs/11_release.rst)) | IDENTITY register at 0x001C (0x5A530011), revision bits from tie-cell pairs, 66 spare-cell groups with a flip-flop each | `make eco-layout` into `build/eco/handoff/`; [manifest](doc/generated/manifest_1_1.rst) with the views that changed from 1.0 |

Release 1.1 against release 1.0, both from run 11:

| figure | 1.0 | 1.1 |
|---|---|---|
| cells added / removed by the ECO | | 927 (153 patch, 114 repair, 660 spare) / 131 |
| 1.0 cells moved / resized | | 0 / 0 |
| nets rerouted | | 980 |
| spare cells | none | 66 groups of 7 cells and 3 tie cells, 660 cells, 9,460.3 um2 ([table](doc/generated/spare_groups.rst)) |
| setup slack, func slow | +0.659 ns | +0.678 ns |
| worst aclk to clk path, setup | +2.166 ns (run 07) | +1.410 ns, through the patch |
| hold slack, slow / fast | +0.325 / +0.126 ns | +0.324 / +0.126 ns |
| placed cells, cell area | 38,978, 728,728 um2 | 39,774, 739,682 um2 |
| wire length | 2,161,551 um | 2,198,737 um |
| clock skew | 0.246 ns | 0.254 ns |
| power | 18.09 mW | 18.11 mW |
| abstract LEF | | unchanged, byte for byte |

Run 08 made the first 1.1 layout, with 41 groups and no spare flip-flop. Run
10 tried the flip-flop and found the SRAM column without spares, which led
to the release layout. The metal-only change of the revision bits was tried
in run 09, and again on the release layout in run 12
(`make revision-trial`): sign-off's `frozen` check kept the base layers. The
integration notes give the procedure ([section 10](doc/integration.rst)).

## What is closed and what is open

Closed: the specification, reference model, protocol models, RTL with clock
gating throughout, testbench (12 runs, 99.45% of lines and 97.92% of
branches, 30 of 30 and 16 of 20 mutants caught on release 1.1), constraints,
the flow from synthesis to GDS with its ECO stage, the hand-off views with
their read-back check, the integration notes, the release sign-off runs of
both releases, the functional ECO of release 1.1 with its spare cells and
their own check, and the worst-path table, which agrees with sign-off within
10 ps on every compared path that starts where sign-off's does
([runs/paths_agreement.rst](runs/paths_agreement.rst)).

Open, with the reason. No check fails, so `signoff/pending` is empty and the
testbench has no pending list; the items below are limits of what was run
and weaknesses that no check fails on.

- The four control mutants that survive cannot be seen at the ports within
  the specification (run 05 lists them; run 11 found the same four).
- The IR drop is fed at the block's own pins, so the chip's grid above them is
  not in the figure. The kit's extra DRC rules and density rules were not run,
  and the SRAMs are black boxes to DRC and LVS.
- 1,477 registers stay on the free clocks: pipeline registers that load on
  every cycle, synchronizers and groups of fewer than four bits (listed in the
  specification, section 8.2).
- The flow and the hand-off Liberty views read the kit's cell Liberty, whose
  input capacitance ranges make late paths slower and early paths faster than
  sign-off, which reads the flow platform's copy. The flow's own slack is
  therefore pessimistic (0.38 ns on the accumulate path), and so are the
  block's Liberty views by an amount that was not measured.
- Five of 22,751 compare points of the RTL check rest on random cycles, not
  on a proof.
- The read-back of the Liberty views counts the port budgets from the block's
  latest clock-tree path, while the interface counts them from the mean
  arrival at the registers, about 0.10 ns earlier at the slow corner. The
  read-back is therefore up to 0.10 ns optimistic for output setup and input
  hold, and as much pessimistic for input setup and output hold.
- The worst-path table bounds two group rows only, whose endpoints sign-off
  reaches worst from another startpoint (runs/paths_agreement.rst, section 4).
- The netlist patch proves the changed unit's register inputs by SAT, but
  looks at the rest of the block by random patterns only. A change outside the
  unit that random patterns miss would be left to sign-off's equivalence
  check, which compares the patched netlist with the 1.1 synthesis.
- The spare flip-flops are held in reset and stand in no scan chain. A fix
  that uses one moves its clock to a tree leaf, which changes the clock tree,
  and leaves it unscanned unless a chain is rewired (specification, section
  11.3). Four grid points in two hit stores carry no spare group.
- The flow's timing ECO after the functional ECO is kept from resizing or
  moving 1.0 cells by sign-off's goals, not by its script.
- The bench presents a write and a read together only for IDENTITY. The
  general rule for other registers (interface, section 6) is met by
  the AXI slave's order of tests but not exercised, because the bench's AXI
  master makes one access at a time.
- The revision trials (runs 09 and 12) ran sign-off's `frozen` check alone.
  Their RTL was not built, so their function, timing, DRC and LVS were not
  checked.
- The window's outcome for chains of matching tracks follows their arrival
  order, as the specification states (section 7).
- An AXI access accepted on the same `aclk` edge at which a core reset is
  first seen is held and served after that reset (interface, section 7).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, checks the generated cases, runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
releases, the layout flow through detailed placement with the floorplan,
fanout, flow, latency and clock gating checks, the sign-off command's early
check on the placed design, and the equivalence of the stitched netlist with
the RTL.

Other targets:

| target | what it does |
|---|---|
| `make` | rebuilds every result from committed files: release 1.0 to GDS and its views, then the ECO of release 1.1 and its views |
| `make signoff` | builds both releases, runs the full sign-off command on each (`signoff/zaratite.toml`, `signoff/zaratite_eco.toml`), the own checks on both final databases and the bad inputs of the ECO checks, and writes the generated tables of the documents again from release 1.1 (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout`, `make handoff` | release 1.0 to GDS and its views in `build/flow/handoff/` |
| `make eco-layout` | the ECO of release 1.1 on the 1.0 database, to GDS and its views in `build/eco/handoff/` |
| `make final-checks`, `make eco-final-checks` | fanout, latency, floorplan, reset, scan shift, clock gating and view read-back checks on each release's final database |
| `make manifest-check`, `make eco-manifest` | hold the 1.0 views to their manifest; write the 1.1 manifest with the views that changed |
| `make revision-trial` | the metal-only revision change on a copy of the 1.1 layout, judged by sign-off's `frozen` check |
| `make eco-checks_bad`, `make spares_bad` | the bad inputs of the netlist patch, the removed-cell table, the manifest check, the tie and spare check, the revision change, the 1.1 bench and the spare placement |
| `make bench-all`, `make bench-alt-all` | the twelve bench runs of release 1.0 at WINDOW_DEPTH 16 and 8 |
| `make model` | the protocol models (outside CI) |
| `make worst-paths`, `make integration-tables` | the worst path of each timing group against sign-off (runs/worst_paths.rst) and the measured tables of the integration notes |

The project needs the installed `signoff` command (the project's sign-off),
the design tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout, rumur (for `make model`), the Python package
`python-sat` (for the ECO's netlist patch, pinned in `requirements.txt`,
which the patch step installs where it is missing) and the IHP SG13G2 PDK
under `$PDK_ROOT`.
