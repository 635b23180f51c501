===========================================
Run 02: first placement and the fitter fanout
===========================================

The first run of the flow through detailed placement, at ``WINDOW_DEPTH`` 8
with scan flip-flops, clock gates, 5% derates and 250 ps of setup
uncertainty, met the slow corner with margin. The fanout check did not pass.

::

    functional mode, slow   setup WNS  0.739 ns  TNS 0
    1 fitter register over the limit
        68  u_fitter.stage_valid[16]

The register is the fitter's output valid flag (``fit_valid``). Of its 68 sink
pins, 63 were gates in the road warrior that zeroed the track fields of the
window's newcomer register when an end marker loaded it. That register is
clock-gated and loads only on a fit or a marker, never both, so the marker
delay bit, a road-warrior register, now selects the fields, and ``fit_valid``
drives the gate enable, the identity read pointer and the entry flags only.

The before-and-after figures are listed below.

=============================  =================  =================
Figure                         Before (depth 8)   After (depth 16)
=============================  =================  =================
most sinks on a fitter reg.    68                 17
slow setup WNS after repair    +0.739 ns          +0.704 ns
slow hold WNS (unrepaired)     -0.606 ns          -0.644 ns
utilization after placement    54.3%              54.3%
routing estimate overflow      1 track            not taken
=============================  =================  =================

The hold misses at this stage are all on SRAM inputs and are left to the
clock tree, which clocks the SRAMs about 0.8 ns early, and to hold repair
after it. The after column is the flow at commit fca1bff.
