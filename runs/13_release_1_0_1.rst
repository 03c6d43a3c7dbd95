====================================
Run 13: Clean build, release 1.0.1
====================================

Release 1.0.1 changes no function, timing or layout intent. It runs the
testbench in the team's four-state simulator, narrows the core reset's
crossing entry, reads the hand-off GDS back, and fixes the review findings
that run 10 had listed (run 12). The block was built from a fresh clone of
commit ``d7aa64b`` with an empty build folder by ``make signoff`` (5,124 s):
synthesis, the layout to GDS, the whole sign-off run, the project's checks,
the equivalence proof, the hand-off views and their readback. Every part
passed but the GDS readback's RAM layout item, so ``make signoff`` ended
with exit 2 (section 4). The same commit
was cloned once more, and CI ran there as on a landing (``.ci/run`` with an
empty ``HOME``). Commit ``d7aa64b`` is release 1.0.1 of ``dpc_unit``.

1 Sign-off
==========

The sign-off command passed. Its report ended as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 272 s
   PASS  crossings    13 of 13 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  slack        63 of 63 items passed, 968 s
   PASS  gatesim      24 of 24 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 1854 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  sdc          33 of 33 items passed, 3102 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the 121 figures of the sign-off report equals its value in run
11 except the RTL simulation time (1.04 s against 1.12 s). The final DEF is
byte for byte the one of run 11. The main figures are listed below.

==============================  ===============  ===============
Figure                          Run 11           Run 13
==============================  ===============  ===============
verdict                         SIGNOFF PASS     SIGNOFF PASS
setup, func SS                  +26.9 ps         +26.9 ps
hold, every mode FF             +3.9 ps          +3.9 ps
mutants, all modules            28 of 30         28 of 30
mutants, control logic          17 of 20         17 of 20
line and branch coverage        98.6%, 97.5%     98.6%, 97.5%
crossings                       110, pass        110, pass
placed cells, without taps      114,379          114,379
cell area                       19,723 um2       19,723 um2
wire length                     697,381 um       697,381 um
power, workload                 120.4 mW         120.4 mW
RAM power of the twelve RAMs    81.4 mW          81.4 mW
IR drop, VDD                    1.05%            1.05%
router markers, DRC             0, 0             0, 0
==============================  ===============  ===============

The crossings check reads 13 items where run 11 read 10, because the core
reset's functional entry is now four entries, one for each group of
endpoints (5, 5, 64 and 12), and no crossing is unlisted. The bench check
ran the new testbench, whose resets fall with an edge at time 0 and which
fails on any unknown ready or valid output, and the mutation check gave the
same verdict for every mutant as in run 11.

2 Project checks
================

The project's checks ran on the same layout after the sign-off run. Their
results are listed below.

===============================  ======================  ===========
Check                            Figure                  Limit
===============================  ======================  ===========
clock slew, every tree pin       43.2 ps at SS           45 ps
core clock skew                  41.7 ps at SS           60 ps
root and trunk wire below M6     0 um                    0
SLVT share of cells              5.5%                    25%
idle to full std-cell power      3.8% (1.66 / 43.9 mW)   14%
four-state X check, RTL          0 unknown cycles        0
four-state X check, netlist      0 unknown cycles        0
scan shift, 16 chains            0 errors                0
equivalence, final netlist       proved (52 s)           proved
===============================  ======================  ===========

The bad-input cases (``make checks-cases``) ran on a copy of commit
``d7aa64b`` over the layout of run 12, whose DEF equals this one. Every case
failed as it must. The idle power case now builds the workload's dump on the
final netlist first, and failed on its ratio::

   case: power_ratio
   idle_power_ratio_pct 100.0 FAIL

3 Testbench in the four-state simulator
=======================================

``make bench`` runs all twelve runs in the team's four-state simulator, and
``make bench-verilator`` runs them in Verilator, which the sign-off command
uses. Both apply the pass rule of the sign-off bench check. In CI all twelve
passed in the four-state simulator in 9 s.

The first four-state run failed with every ready and valid output unknown at
the first clock edge. The bench set both resets to 0 in their declarations,
which gives no edge, so the asynchronous resets waited for a clock edge, and
its reset check compared with ``!=``, which lets an unknown value pass.
Both resets now fall from X at time 0, the reset check uses ``!==``, and a
new check fails any unknown ready or valid output at every edge, and
``aux_contained`` after its first ``aux_clk`` edge. The old start seen in
the new bench failed with 12 errors (``ready or valid high or unknown in
reset``). No run of the simulator failed at a construct.

The two simulators draw different random streams, so ``drain_cycles`` reads
274 in the four-state simulator and 264 in Verilator. The other figures
agree.

4 Hand-off
==========

``make handoff`` gathered the views into ``build/handoff`` and passed. The
views have the sizes of run 11, but the GDS, which is 161,490,416 bytes
without the two guide layers. ``make handoff-readback`` now also reads the
GDS. Its items are listed below.

=====================  ======  ====================================================
Item                   Result  Figure
=====================  ======  ====================================================
gds_top_cell           pass    one top cell, ``dpc_unit``, 311 cells
gds_outline            pass    (0 0 896832 563760), equal to the abstract's SIZE
gds_ram_placement      pass    12 RAMs in the DEF, 12 in the GDS at its placements
gds_ram_layout         fail    the RAM cell holds 0 shapes, the kit ships no layout
gds_layers             pass    44 layers in use, each defined by the kit
gds_supply_m8          pass    26 wires, 1,079 via and 52 pin shapes as in the DEF
gds_supply_m9          pass    41 wires, 533 via and 123 pin shapes as in the DEF
=====================  ======  ====================================================

The other 38 items (abstract, each Liberty view alone, the netlist with each
corner's parasitics and each mode's constraints) passed as in run 11.

On the release 1.0 GDS the readback found two faults. The merge wrote the
DEF's soft placement blockages and CAM regions on layers 31/0 and 32/0,
which the kit does not define, so the merge now leaves them out, and the
GDS passed LVS and DRC in this run. The RAM cell is empty because the kit
ships no layout for ``fakeregfile_128x64``. The chip's GDS merge must place
the memory's own layout into that cell. The miss stays in
``signoff/pending`` as ``handoff_gds_ram_layout``.

``make handoff-cases`` breaks copies of the release 1.0 hand-off GDS. With
an M9 strap removed, ``gds_supply_m9`` failed (41 wires against 40), with one
RAM removed ``gds_ram_placement`` failed, and with a shape on layer 201/17
``gds_layers`` failed. The case with the RAM cell emptied cannot be built,
because that cell is already empty, and it fails as a case. On a trial copy
whose RAM cell held its LEF abstract, the readback passed and the emptied
case failed as it must. That copy is no hand-off view.

5 CI
====

CI ran on a fresh clone of ``d7aa64b`` with an empty ``HOME``, at the same
time as the sign-off run above. Its steps are listed below.

==============  =========  ======
Step            Result     Time
==============  =========  ======
function        pass       502 s
bench           pass       9 s
tracker_unit    pass       0 s
flow            pass       628 s
flow_gate       pass       24 s
early           pass       321 s
floorplan       pass       0 s
equivalence     pass       52 s
==============  =========  ======

The whole run took 1,540 s (25.7 minutes), within the aim of 30 minutes.

6 Open points
=============

The hand-off GDS holds the RAM as an empty cell, which the readback fails,
and ``signoff/pending`` lists it. The mutants that survive are those of run
11 (10 and 16 of the all-modules draw, 102, 105 and 110 of the control
draw), within both bars, and no kept proof or new test for them is part of
this build. Run 14, after this release, keeps the proofs of 10 and 102 and
adds a check that catches 110. The file list of the tracker unit bench still has no banner.
Hold at FF stands at +3.9 ps and the worst clock slew at 43.2 ps of 45, so
both margins are thin. The RAM timing and the IR and power figures rest on
the typical-only RAM view and are estimates.
