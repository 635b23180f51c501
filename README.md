# Zaratite-SVT

Zaratite-SVT is the hit buffer and track fitter of one phi sector of a
secondary-vertex trigger, hardened as one flat IHP SG13G2 block (`zaratite`)
at 120.24 MHz with eight SRAM macros. Five hit streams fill double-buffered
hit stores, roads select hit combinations, six multiply-accumulate lanes fit
one combination every 7 cycles, and a road-warrior window removes duplicate
tracks before they leave on the 64-bit track port. The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and registers
in [doc/interface.rst](doc/interface.rst).

The block is not signed off. The layout has been taken through detailed
placement; routing and the full sign-off run are open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 8.317 ns | placed slow-corner setup WNS +0.704 ns, TNS 0 | flow at depth 16, commit fca1bff |
| throughput | 7.0 cycles per fit | 7.000 at WINDOW_DEPTH 16 and 8 | bench workload, commit fca1bff |
| fit latency | at most 20 cycles | 17 cycles (RTL pipeline, netlist count) | fit_latency |
| fitter fanout | at most 24 sink pins | passes on the placed database | check_fanout |
| utilization | 53% at RTL freeze | 54.3% after placement | check_floorplan |
| cells | about 31,000 | 27,419 synthesized at depth 16 | synthesis |
| outline | 3:2 rectangle | 2266.11 x 1510.74 um die | floorplan |

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, checks the generated cases, runs the
sign-off command's lock, design, bench, coverage and mutant checks, the layout flow
through detailed placement with the floorplan, fanout, flow and latency
checks, the sign-off command's early check on the placed design, and the
equivalence of the stitched netlist with the RTL. `make` rebuilds every
result from the committed files. `make model` runs the protocol models.

The project needs the installed `signoff` command, the tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout and the
IHP SG13G2 PDK under `$PDK_ROOT`.
