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

Release 1.0 of the block passed the full sign-off run with its release bars
(SIGNOFF PASS, run 07 in [runs/](runs/runs.rst)), rebuilt from a clean
checkout of commit 63626e0. Its RTL (commit c23c2e5) gates every register
group that does not load on every cycle. Nothing stands open in
`signoff/pending`. The figures below are from run 07, which gave the same
figures as runs 05 and 06 of the same design.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.317 ns, setup at slow 1.08 V 125 C with 5% OCV and 250 ps | setup slack +0.659 ns (func), +12.99 ns (shift) | sign-off, run 07 |
| hold | slow and fast corners, 50 ps | +0.325 ns slow, +0.126 ns fast | sign-off, run 07 |
| AXI4-Lite clock | 16.634 ns, synchronous | met in both modes, with 100 ps more uncertainty on crossings | sign-off, run 07 |
| port budgets | road 65%, hits 45%, tracks 40%, AXI half period | met at both corners | sign-off, run 07 |
| throughput | 7.0 cycles per fit | 7.000 at WINDOW_DEPTH 16 and 8 | bench workload, run 07 |
| fit latency | at most 20 cycles | 17 cycles on the final netlist | `make final-checks`, run 07 |
| fitter fanout | at most 24 sink pins | 19 on the final database | `make final-checks`, run 07 |
| outline | 3:2, 53% at RTL freeze | 2266.11 x 1510.74 um die (3,423,503 um2), 53.1% at freeze, 54.9% routed | sign-off goal, run 07 |
| cells | about 27,400 (corrected from 31,000), at most 55,000 | 25,152 synthesized, 38,978 placed | sign-off, run 07 |
| clock gating | throughout | 114 gates, 5,304 of 6,781 registers (78.2%); the rest listed by group in the specification, section 8.2 | `make final-checks`, run 07 |
| scan | full scan | 8 chains, 6,781 flip-flops, shift simulated through every chain | `make final-checks`, run 07 |
| static IR drop | within 3% per rail | 0.086% (fed at the block's TopMetal1 pins) | sign-off, run 07 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, TopMetal2 free | check_floorplan, run 07 |
| DRC, LVS | clean | 0 markers (main rules), LVS pass | sign-off, run 07 |
| power | | 18.09 mW on the workload (clock 5.68 mW) | sign-off, run 07 |

The planned size was corrected after the RTL freeze: the customer's estimate
was 31,000 cells, but the fitter needed 8,674 cells against the 12,500
planned, and no function was added or cut (specification, section 11.1).

## Release 1.0

| item | value |
|---|---|
| version | 1.0 (tag `v1.0`) |
| release commit | 63626e0 |
| sign-off run | run 07: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with 30 checks, 8 min 21 s ([record](runs/07_release.rst)) |
| views | GDS with the SRAMs merged, abstract LEF with antenna figures, Liberty at 1.08 V 125 C and 1.32 V -40 C, netlist, SPEF at both corners, SDC of `func` and `shift`, built by `make handoff` into `build/flow/handoff/` |
| manifest | [doc/generated/manifest.rst](doc/generated/manifest.rst), sizes and SHA-256 of the nine views; the release rebuild gave the same checksums |
| integration notes | [doc/integration.rst](doc/integration.rst) |

## What is closed and what is open

Closed: the specification, reference model, protocol models, RTL with clock
gating throughout, testbench (12 runs, 99.4% of lines and 97.9% of branches,
30 of 30 and 16 of 20 mutants caught), constraints, the flow from synthesis
to GDS with its ECO stage, the hand-off views with their read-back check, the
integration notes, the worst paths by group, and the full sign-off run.

Open, with the reason. No check fails, so `signoff/pending` is empty and the
testbench has no pending list; the items below are limits of what was run
and weaknesses that no check fails on.

- The four control mutants that survive cannot be seen at the ports within
  the specification (run 05 lists them).
- The IR drop is fed at the block's own pins, so the chip's grid above them is
  not in the figure. The kit's extra DRC rules and density rules were not run,
  and the SRAMs are black boxes to DRC and LVS.
- 1,477 registers stay on the free clocks: pipeline registers that load on
  every cycle, synchronizers and groups of fewer than four bits (listed in the
  specification, section 8.2).
- The project's own path report times the fit lane's accumulate path 0.38 ns
  more pessimistically than sign-off from the same parasitics, and the cause
  was not found (run 05).
- Five of 22,751 compare points of the RTL check rest on random cycles, not
  on a proof.
- The read-back of the Liberty views counts the port budgets from the block's
  latest clock-tree path, while the interface counts them from the mean
  arrival at the registers, about 0.10 ns earlier at the slow corner. The
  read-back is therefore up to 0.10 ns optimistic for output setup and input
  hold, and as much pessimistic for input setup and output hold.
- The window's outcome for chains of matching tracks follows their arrival
  order, as the specification states (section 7).
- An AXI access accepted on the same `aclk` edge at which a core reset is
  first seen is held and served after that reset (interface, section 7).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, checks the generated cases, runs the
sign-off command's lock, design, bench, coverage and mutant checks, the layout
flow through detailed placement with the floorplan, fanout, flow, latency and
clock gating checks, the sign-off command's early check on the placed design,
and the equivalence of the stitched netlist with the RTL. It takes about five
minutes.

Other targets:

| target | what it does |
|---|---|
| `make` | rebuilds every result from committed files, to GDS and the hand-off views |
| `make signoff` | builds to GDS, runs the full sign-off command and the own checks on the final database, and writes the generated tables of the documents again (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout` | the flow to GDS, hand-off views (`build/flow/handoff/`) and picture |
| `make bench-all`, `make bench-alt-all` | the twelve bench runs at WINDOW_DEPTH 16 and 8 |
| `make model` | the protocol models (outside CI) |
| `make final-checks` | fanout, latency, floorplan, reset, scan shift, clock gating and view read-back checks on the final database |
| `make handoff`, `make manifest` | the hand-off views in `build/flow/handoff/` and their list with checksums (doc/generated/manifest.rst) |
| `make worst-paths`, `make integration-tables` | the worst path of each timing group (runs/worst_paths.rst) and the measured tables of the integration notes |

The project needs the installed `signoff` command (the project's sign-off),
the design tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout, rumur (for `make model`) and the IHP SG13G2 PDK under
`$PDK_ROOT`.
