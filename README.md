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

![Routed standard grade, release 1.5.1](doc/layout_low_power.png)

The block comes in two grades of one function and a compact derivative, each
laid out with its own flow and signed off. The standard grade (release
1.5.1) runs at 8.317 ns and fits at 21.73 mW, against a goal of 29.4 mW: it
holds each road's constant set in the lanes and gates the registers that
change once a fit. The faster grade (release 1.2.1) runs at 7.561 ns in the
same outline and pins, which lets the chip place either grade in the same
slot. The compact derivative (release 1.3.1) carries the function of release
1.1 on five 512x16 hit stores at the standard grade's clock, on an outline
of its own that is 18% smaller. These three releases serve an AXI4-Lite
access held through a core reset, and withdraw the slave's readies inside a
core reset, as the interface specification gives in section 7. They follow
releases 1.5, 1.2 and 1.3, which did not, in the same outline, pins and
macro places. They passed their level's sign-off in runs 36, 37 and 38
(commit 9a01f76, SIGNOFF PASS), and the release run of all six levels from a
clean checkout in run 39 (commit 7a5b952, SIGNOFF PASS at all six levels).
The earlier releases, from 1.0 on, are listed below and compared in
[doc/releases.rst](doc/releases.rst).

## Targets and results

The figures below are from runs 36, 37 and 38 (commit 9a01f76), each
level's full sign-off with the layout built from an empty folder, which the
release run 39 (commit 7a5b952) rebuilt byte for byte. Those of
the earlier releases are in [doc/releases.rst](doc/releases.rst).

| target | specification | standard grade, release 1.5.1 | faster grade, release 1.2.1 | compact derivative, release 1.3.1 |
|---|---|---|---|---|
| core clock | 8.317 ns (standard), 7.561 ns (faster), setup at slow 1.08 V 125 C with 5% OCV and 250 ps | setup slack +0.851 ns (func), +16.56 ns (shift) | +0.782 ns (func), +14.59 ns (shift) | +0.626 ns (func), +15.64 ns (shift) |
| hold | slow and fast corners, 50 ps | +0.149 ns slow, +0.068 ns fast | +0.210 ns slow, +0.096 ns fast | +0.307 ns slow, +0.100 ns fast |
| AXI4-Lite clock | half the core clock, synchronous | 16.634 ns, met in both modes | 15.122 ns, met in both modes | 16.634 ns, met in both modes |
| port budgets | road 65%, hits 45%, tracks 40%, AXI half period | met at both corners | met at both corners | met at both corners |
| throughput | 7.0 cycles per fit | 7.000 | 7.000 | 7.000 |
| fit latency | at most 20 cycles | 17 cycles on the final netlist | 17 cycles | 17 cycles |
| fitter fanout | at most 24 sink pins | 19 on the final database | 18 | 17 |
| outline | 3:2, 53% at RTL freeze | 1.1's die of 2266.11 x 1510.74 um, pins, pin order and macro places (frozen check), 57.0% routed | 1.1's die and pins (frozen check and abstract comparison), 55.0% routed | 2047.12 x 1364.75 um die, pins in 1.1's order, 55.9% routed |
| cells | about 27,400 (corrected from 31,000), at most 55,000 | 26,904 synthesized, 40,554 placed | 25,216 synthesized, 37,592 placed | 25,026 synthesized, 36,767 placed |
| clock gating | throughout | 180 gates, 7,059 of 7,568 registers (93.3%) | 114 gates, 5,304 of 6,781 registers (78.2%) | the same |
| scan | full scan | 8 chains, shift simulated through every chain, 66 spare flip-flops in no chain | the same, 59 spare flip-flops | the same, 48 spare flip-flops |
| static IR drop | within 3% per rail | 0.054% | 0.061% | 0.098% |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, TopMetal2 free | the same | the same |
| DRC, LVS | clean | 0 markers (main and extra rules), LVS pass | 0 markers (main and extra rules), LVS pass | 0 markers (main and extra rules), LVS pass |
| power | release 1.5: at most 29.4 mW while fitting | 21.73 mW while fitting (23.81 mW with the bank reads counted), 11.43 mW on the workload | 19.82 mW on the workload, 42.95 mW while fitting | 17.52 mW on the workload, 38.34 mW while fitting |
| hand-off views | Liberty at both corners, agreeing with sign-off | within 38 ps of sign-off's port slacks, at most 21 ps optimistic | within 29 ps, at most 16 ps optimistic | within 28 ps, at most 22 ps optimistic |

The figures come from sign-off, except fit latency, fanout, gating and scan,
which the own final checks give (`make low-power-final-checks`,
`make fast-final-checks`, `make compact-final-checks`), and the layers, which
`scripts/check_floorplan.py` gives. The planned size was corrected after the
RTL freeze from the customer's estimate of 31,000 cells, because the fitter
needed 8,674 cells against the 12,500 planned. No function was added or cut
(specification, section 11.1). The comparisons between releases, the paths
that limit each layout and the runs that led to them are in
[doc/releases.rst](doc/releases.rst).

## Releases

Each release is named by its commit, and the repository keeps no tags. Every
release below passed `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout with SIGNOFF PASS in the run given.

| release | commit | sign-off run | what changed | built by |
|---|---|---|---|---|
| 1.0 | 63626e0 | run 07, 30 checks ([record](runs/07_release.rst)) | first release | `make handoff` |
| 1.1 | 3d17b24 | run 11, 31 checks, `frozen` passing against 1.0 ([record](runs/11_release.rst)) | IDENTITY register at 0x001C and 66 spare-cell groups, as a functional ECO on the routed 1.0 layout | `make eco-layout` |
| 1.1.1 | 1b9c0ae | run 20, at three levels ([record](runs/20_release.rst)), views measured in run 19 ([record](runs/19_standard_views.rst)) | the standard grade's Liberty views, SPEF and SDC written again, layout unchanged | `make eco-views` |
| 1.2 | 84a2aa9 | run 18, at three levels, `frozen` passing for 1.1 and 1.2 ([record](runs/18_release.rst)) | the faster grade at 7.561 ns, a new layout of the 1.1 RTL with the 1.1 pins and outline | `make fast-layout` |
| 1.3 | d0c99a5 | run 23, at four levels, work tree clean ([record](runs/23_release.rst)), after run 21 ([record](runs/21_compact.rst)) | the compact derivative, with five two-port 512x16 hit stores on its own outline | `make compact-layout` |
| 1.4 | 55d0ecb | run 28, at five levels, work tree clean ([record](runs/28_release.rst)), after run 24 ([record](runs/24_metal.rst)) and the build fixes of runs 25 and 26 | STATUS bit 4 `track_stall` and IDENTITY 0x5A530014, on 9 spare cells of the 1.1 layout in the metal layers alone | `make metal-layout` |
| 1.5 | d144208 | run 35, at six levels, work tree clean ([record](runs/35_release.rst)), after run 31 ([record](runs/31_low_power_tree.rst)) and the extra DRC rules of run 33 ([record](runs/33_low_power_extra_rules.rst)) | release 1.4's function at 21.38 mW while fitting, held constant sets and gated registers, laid out again in the 1.1 outline, pins and macro places, IDENTITY 0x5A530015 | `make low-power-layout` |
| 1.5.1, 1.2.1, 1.3.1 | 7a5b952 | run 39, at six levels, work tree clean ([record](runs/39_release.rst)), after runs 36 to 38 and their extra DRC rules ([record](runs/36_reset_handling.rst)) | the standard grade, the faster grade and the compact derivative with the reset handling of `reset/rtl.patch`, each laid out again in its slot, IDENTITY unchanged | `make low-power-layout`, `make fast-layout`, `make compact-layout` |

## What is closed and what is open

Closed: the specification, reference model, protocol models, RTL with clock
gating throughout, testbench, constraints, the flow from synthesis to GDS,
the hand-off views with their read-back check, the integration notes, the
release sign-off runs, the functional ECO of release 1.1, the faster grade,
the compact derivative, the metal-only change of release 1.4 and release 1.5
at lower power, each compared with the release before it in
[doc/releases.rst](doc/releases.rst). Releases 1.5.1, 1.2.1 and 1.3.1 are
closed with the reset handling of `reset/rtl.patch`, its directed test on
all three sources and its bad inputs, their layouts and level sign-off (runs
36 to 38), the release run (run 39), their own final checks and bad inputs,
and release 1.5.1's port-trace comparison and held-set test against release
1.4's sources with the same patch ([doc/releases.rst](doc/releases.rst),
section 8). The full account, with the review findings that it closes, is in
section 9 of that document.

Open: no check fails, so `tb/pending` is empty. What remains are limits of
what was run and weaknesses that no check fails on, listed in full with
their reasons in [doc/releases.rst](doc/releases.rst), section 10. The main
ones follow.

- Sign-off's power check charges a bank that reads seldom too little, so
  release 1.5.1's 21.73 mW is 2.07 mW optimistic; with the bank reads
  counted (`make low-power-bank-reads`) the figure is 23.81 mW, also within
  the goal. Release 1.5.1 fills the 1.1 outline to 57.0%, so its floorplan
  check allows 5 points about 53% in place of 3.
- The block carries no fill, so the kit's density rules, run once on
  release 1.4 ([run 27](runs/27_density.rst)), find every layer but GatPoly
  under its minimum density, and the chip's fill must bring them up. The
  extra DRC rules, which sign-off leaves out, ran once on each release
  from 1.3 on, with no marker. The SRAMs are black boxes to DRC and LVS,
  and the IR drop leaves out the chip's grid above the block.
- IDENTITY reads the same revision in releases 1.5.1, 1.2.1 and 1.3.1 as in
  the releases that they follow, so software cannot tell from it whether
  the reset handling is in place.
- Four control mutants survive, because they cannot be seen at the ports
  within the specification.
- The hand-off SPEF's capacitance on clock and port nets is 5.4% and 10.1%
  above sign-off's extraction, for a cause in the tool that was not found.
- The revision trials ran sign-off's `frozen` check alone. Their function,
  timing, DRC and LVS were not checked, and none was run on the faster grade.
- Release 1.5.1's hold slack at the fast corner (+0.068 ns) is 18 ps over
  the repair target, and CI does not run the coverage and mutants of the
  faster grade, the derivative and release 1.5.1.
- Release 1.4's bench relies on the response timing it measures to meet a
  set and a clear of the new bit in one cycle, because the interface gives
  their outcome but not the cycle in which the core performs an access. A
  cycle-exact test of the register unit alone (`make metal-unit-test`)
  meets them at edges that it chooses.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the reference model's tests, the sign-off command's lock and design
checks on every level, its bench on releases 1.0, 1.1, 1.2.1, 1.3.1, 1.4
and 1.5.1 and its coverage and mutants on release 1.4, the layout flow
through detailed placement of both grades, the derivative and release
1.5.1 with their own checks, the metal-only change of release 1.4 on the
1.1 database with its checks, release 1.5.1's port-trace comparison with
release 1.4 on two short runs and its held-set test, the directed test of
the reset handling on three blocks' sources and its bad inputs, and the
early sign-off and equivalence of each placed layout, in two lanes after
the source copies: the bench checks beside the layout steps. A clean
checkout of 4194e67 with an empty HOME, alone on the machine, passed all 35
steps in 7 min 34 s.
What each step runs, its time and what CI
leaves out are in [runs/ci_budget.rst](runs/ci_budget.rst). `make signoff`
runs the full sign-off on every level outside CI, and the other make targets
are listed in [doc/build.rst](doc/build.rst).

The project needs the installed `signoff` command (the project's sign-off),
the design tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, KLayout, rumur (for `make model`), the Python package
`python-sat` (for the netlist patch of release 1.1 and the spare patch of release 1.4, pinned in `requirements.txt`,
which the patch step installs where it is missing) and the IHP SG13G2 PDK
under `$PDK_ROOT`.
