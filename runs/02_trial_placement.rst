==================================
Run 02: Trial placement at 952 ps
==================================

The trial netlist of run 01 (133,333 cells, ``CAM_ENTRIES`` = 32) was
floorplanned at 62% starting utilization, scan-swapped, stitched and placed
with timing-driven global placement and repair. Timing was read at SS with
ideal clocks, the Grade 1 derates, 5% OCV and 30 ps of setup uncertainty.

The outline came out at 254.016 x 159.300 um (40,465 um2, 1.60:1), with the
slices 62.96 um wide.

==============================  ===========  ===========
Figure                          No repair    With repair
==============================  ===========  ===========
worst setup slack, SS           -239 ps      +27.0 ps
total negative slack, SS        -34 ns       0
worst hold slack, all corners   --           +6.3 ps
placed cells (with taps)        --           204,499
utilization                     --           74.1%
==============================  ===========  ===========

The placement met the milestone bar of -48 ps only through repair, which added
about 61,000 buffers. The paths that missed without repair were all in the
RTL and were fixed there.

==========================================================  ========  =====================================
Path                                                        Slack     Fix in the RTL
==========================================================  ========  =====================================
tracker recheck state to the issue multiplexer (32 cells)   -239 ps   issue select from its own flop
CAM read stage, match to 64-bit select (28 cells)           -197 ps   one-hot hit vector registered
reset synchronizer to the link outputs                      -146 ps   output gating, see run 03
completion stream ready to wide load enables                -90 ps    skid output stages
queue RAM read to the corrected-error counter               -87 ps    decoder flags registered
==========================================================  ========  =====================================

The buffer count came from the registers' hold multiplexers, whose enables
fan out to whole words; run 03 replaced them with clock gates.
