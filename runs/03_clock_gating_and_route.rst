=================================================
Run 03: Clock gating, CAM depth and first route
=================================================

Synthesis now turns register load enables into ICGx2 clock gates. Their test
enables, tied low by synthesis, are put on the scan_en tree in the scan stage.
The gates removed the hold multiplexers, and the synthesized size fell by a
third at equal depth. The CAM depth was then chosen by a synthesis sweep on
the RTL as it stood at that point.

================  =========
CAM_ENTRIES       Cells
================  =========
8                 83,142
16                88,586
24                93,266
32                98,562
================  =========

Eight entries come nearest 85,000 cells, so ``CAM_ENTRIES`` = 8 is the RTL
default and the flow's setting. At 8 entries allocation stalls on set
conflicts, as the requirements foresee, and the bench's conflict run shows the
NP list blocked while posted requests and completions pass.

The placer's own timing buffering was turned off and setup repair sizes
before it buffers. The earlier run had buffered flop outputs for the 75 ps
slew limit and repeated repair after a far miss, which added about 61,000
cells. The full flow then ran to GDS.

========================  ==============  ===============================
Stage                     Setup WNS, SS   Other figures
========================  ==============  ===============================
synthesis                 --              86,042 cells, 24,185 registers
placement (ideal clocks)  +44.0 ps        72% utilization
clock tree                -0.2 ps         hold +14.2 ps SS, +5.1 ps FF
route (extracted)         +43.6 ps        hold +17.5 ps SS, +4.8 ps FF
ECO                       +43.6 ps        118,051 cells, 7 router markers
========================  ==============  ===============================

Clock skew over all 24,172 register and 24 RAM clock pins was 29.2 ps at SS,
and the largest clock-tree slew 39.3 ps. The trunk from the ``core_clk`` pin
to the five root-level gates routed on M6 and M7 with only via landings below.
The seven router markers sat at the pin edges of the RAMs whose pins face
west; they were left for the next run.
