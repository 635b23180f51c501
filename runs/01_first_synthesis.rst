===========================================
Run 01: first synthesis and the window depth
===========================================

The first synthesis of the complete RTL at ``WINDOW_DEPTH`` 8 (the working
tree of commit 5a02141, slow corner, registers kept) counted 25,695 standard
cells and 5,931 registers, against the planned 31,000 cells. The cell area was
477,731 um2 beside 1,133,000 um2 of SRAM.

The split by unit is listed below (``build/flow/synth/units.rpt``).

==============================  =======  ==========
Unit                            Cells    Area (um2)
==============================  =======  ==========
hit writers (5)                 8,567    139,176
fitter (six lanes, chi-square)  8,675    138,969
road warrior (depth 8)          3,234    94,801
combination generator           1,487    30,854
configuration registers         1,250    23,710
track output                    1,018    19,610
road input                      399      7,650
AXI slave                       387      7,442
buffer control                  48       958
SRAM wrappers and top           630      (with the macros)
==============================  =======  ==========

The window depth is the only size parameter. At depth 16 the road warrior
grows to 5,030 cells and the block to 27,419 cells, which is the nearest to
31,000 that the accepted range of 4 to 16 allows, so the default was set to
16 in commit fca1bff. The design stays 12% under the planned count, because
the fitter needed fewer cells than planned (8,675 against 12,500). No function
was added to make up the difference.

The workload gives 7.000 cycles per fit at depth 16 and at depth 8, so the
depth has no effect on throughput.
