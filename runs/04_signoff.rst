=====================================
Run 04: first full sign-off run
=====================================

The sign-off command ran in full on the routed block of commit ff6a8dc
(layout built from commit 3b8fa3d's flow, which later commits did not
change), both modes, every check, with the kit's main DRC rules. It gave
SIGNOFF PASS with 29 checks passed, in 9 minutes 30 seconds on 12 cores.
``runs/04_signoff_report.txt`` holds the verdict of every check, and
``runs/signoff.csv`` the recorded figures.

Two earlier full runs on the same day failed, and each failure was fixed in
the flow or the configuration.

- The structure check found two drivers on each scan output. Synthesis had
  driven every scan output through a buffer from a tie cell, and the
  stitching step removed only the tie cells, so the buffer stayed on a dead
  net with the port's name (commit 3b8fa3d removes it).
- The structure check also listed the reserved track bits 63:60 as constant
  outputs and the AXI byte-offset bits as unread inputs. Both are as the
  interface specifies, and are listed under ``[[allow]]`` with that reason.
- The record check failed until the figures were first written with
  ``--record``.

The main figures of the passing run are listed below.

================================  ================================
Figure                            Value
================================  ================================
setup slack, func slow            +1.085 ns
setup slack, func typical         +1.879 ns
setup slack, func fast            +2.148 ns
setup slack, shift slow           +13.414 ns
hold slack, func slow / fast      +0.257 / +0.103 ns
hold slack, shift slow / fast     +0.257 / +0.103 ns
clock skew, insertion delay       0.174 ns, 1.852 ns
port register skew                0.093 ns
clock slew (typical)              67.7 ps
power, workload at 8.317 ns       32.89 mW (clock 8.64 mW)
static IR drop                    0.125% (1.50 mV)
DRC, LVS, router, antenna         0, pass, 0, 0
placed cells, utilization         39,721, 55.1%
line and branch coverage          99.4%, 98.0%
mutants caught, all and control   29 of 30, 16 of 20
================================  ================================

Notes the command printed and what they leave out:

- The IR drop is fed over all 69 VDD and 66 VSS pin shapes on TopMetal1,
  as ideal supplies. The drop of the chip's grid above those pins is not in
  it, so the block's share of the chip's budget is stated in the integration
  notes.
- The kit's extra DRC rules and the density rules were not run, and the
  SRAMs are black boxes to DRC and LVS.
- Four of 22,751 compare points of the RTL check (the window's credit
  return count) rest on 20,000 random cycles, not on a proof.
- The power excludes glitches, because the activity comes from a run
  without cell delays.
- The remaining mutants: ``axi_rdata`` bit 3 cleared while ``axi_rvalid``
  is low, which the interface leaves undefined; the hit store's write enable
  held high, which only rewrites the last written word; extra constant-bank
  reads outside fits; and two registers without reset that load a reset value
  on the first clock edge in reset. None can be seen at the ports within the
  specification.
