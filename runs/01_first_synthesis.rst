=====================================
Run 01: First synthesis and sizing
=====================================

The first synthesis of the full RTL at ``CAM_ENTRIES`` = 32 gave 133,333
cells against the plan's 85,000. The run mixed LVT, RVT and SLVT cells, kept
register names for equivalence, and left register load enables as hold
multiplexers (AO32 on most of the 29,561 registers).

1 Sizing sweep
==============

A sweep of the sizing parameter, synthesis only, showed the size that each
CAM entry costs.

================  =========  ====================================
CAM_ENTRIES       Cells      Note
================  =========  ====================================
8                 103,833
16                113,661
24                121,977
32                133,333    LVT 10,357, RVT 115,531, SLVT 7,433
================  =========  ====================================

Each entry costs about 1,170 cells over the four slices, so even 8 entries
left the block 22% over plan. The excess was the hold multiplexers of the
queue and tracker registers, not the CAM.

2 Fix
=====

Synthesis now turns load enables into library clock gates, which removes the
hold multiplexers and also serves the idle power target. The same RTL at 32
entries then synthesized to 91,148 cells with 27,525 registers and 2,307
inferred clock gates, an estimated 4 ps short of 952 ps (run 03). The choice
of ``CAM_ENTRIES`` is recorded with that run.
