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

The routed block passed the full sign-off run (SIGNOFF PASS, run 04 in
[runs/](runs/runs.rst)) at commit ff6a8dc, with the RTL frozen at commit
fca1bff. Nothing stands open in `signoff/pending`. The figures below are from
that run unless another run is named.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.317 ns, setup at slow 1.08 V 125 C with 5% OCV and 250 ps | setup slack +1.085 ns (func), +13.41 ns (shift) | sign-off, run 04 |
| hold | slow and fast corners, 50 ps | +0.257 ns slow, +0.103 ns fast | sign-off, run 04 |
| AXI4-Lite clock | 16.634 ns, synchronous | met in both modes, with 100 ps more uncertainty on crossings | sign-off, run 04 |
| port budgets | road 65%, hits 45%, tracks 40%, AXI half period | met, port register skew 0.093 ns | sign-off, run 04 |
| throughput | 7.0 cycles per fit | 7.000 at WINDOW_DEPTH 16 and 8 | bench workload |
| fit latency | at most 20 cycles | 17 cycles on the final netlist | `make final-checks` |
| fitter fanout | at most 24 sink pins | 17 on the final database | `make final-checks` |
| outline | 3:2, 53% at RTL freeze | 2266.11 x 1510.74 um die, 53.1% at freeze, 55.1% routed | floorplan, run 04 |
| cells | about 31,000 | 27,419 synthesized at WINDOW_DEPTH 16, 39,721 placed | run 01, run 04 |
| static IR drop | within 3% per rail | 0.125% (fed at the block's TopMetal1 pins) | sign-off, run 04 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, TopMetal2 free | check_floorplan |
| DRC, LVS | clean | 0 markers (main rules), LVS pass | sign-off, run 04 |
| power | | 32.9 mW on the workload at 8.317 ns | sign-off, run 04 |

## What is closed and what is open

Closed: the specification, reference model, protocol models, RTL, testbench
(12 runs, 99.4% of lines and 98.0% of branches, 29 of 30 and 16 of 20 mutants
caught), constraints, the flow from synthesis to GDS with its ECO stage, the
hand-off views, and the full sign-off run.

Open, with the reason:

- The five mutants that survive cannot be seen at the ports within the
  specification (run 04 lists them).
- The IR drop is fed at the block's own pins, so the chip's grid above them is
  not in the figure. The kit's extra DRC rules and density rules were not run,
  and the SRAMs are black boxes to DRC and LVS.
- Not every register bank with an enable is gated. The block has 38 clock
  gates (32 in the RTL, on the window slots, the fitter's coordinate copies
  and the transport register, and 6 inferred by synthesis). Synthesis leaves
  enable multiplexers on small banks, such as the 4-bit occupancy counters,
  where a gate would cost more area and clock-tree depth than it saves.
- The window's outcome for chains of matching tracks follows their arrival
  order, as the specification states (section 7).
- An AXI access accepted on the same `aclk` edge at which a core reset is
  first seen is held and served after that reset (interface, section 7).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, checks the generated cases, runs the
sign-off command's lock, design, bench, coverage and mutant checks, the layout
flow through detailed placement with the floorplan, fanout, flow and latency
checks, the sign-off command's early check on the placed design, and the
equivalence of the stitched netlist with the RTL. It takes about five minutes.

Other targets:

| target | what it does |
|---|---|
| `make` | rebuilds every result from committed files, to GDS and the hand-off views |
| `make signoff` | builds to GDS, runs the full sign-off command and the own checks on the final database |
| `make layout` | the flow to GDS, hand-off views (`build/flow/handoff/`) and picture |
| `make bench-all`, `make bench-alt-all` | the twelve bench runs at WINDOW_DEPTH 16 and 8 |
| `make model` | the protocol models (outside CI) |
| `make final-checks` | fanout, latency, floorplan, reset and scan shift checks on the final database |

The project needs the installed `signoff` command (the project's sign-off),
the design tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout, rumur (for `make model`) and the IHP SG13G2 PDK under
`$PDK_ROOT`.
