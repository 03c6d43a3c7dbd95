============================================================
Run 26: Release 1.3.1 ECO layout, sign-off and the goal miss
============================================================

The first whole sign-off run of ``dpc_unit_eco2`` (``signoff run
signoff/dpc_unit_eco2.toml -j 8 --record``, 4,237 s) judged layout j of run
25. It failed one item of one check:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 913 s
   PASS  electrical   19 of 19 items passed, 1928 s
   PASS  slack        63 of 63 items passed, 1936 s
   PASS  crossings    13 of 13 items passed, 2012 s
   PASS  bench        16 of 16 items passed, 2631 s
   PASS  coverage     3 of 3 items passed, 2801 s
           note: lines: 97.5% by the design's own bench alone, which is what binds at a release
           note: branches: 96.5% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 3077 s
   PASS  rtl          7 of 7 items passed, 3153 s
   PASS  drc          3 of 3 items passed, 3811 s
   PASS  mutants      2 of 2 items passed, 3992 s
   FAIL  goals        10 of 11 items passed, 0 s
   SIGNOFF FAIL dpc_unit_eco2 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

1 Cells added
=============

The failed goal was ``cells_added``, 5 against a bar of 0, while the frozen
check's ``base_layers`` item found 0 changes and the start and final cell
lists of that check were identical (376,325 cells each). The five were the
tie-high spares that five OR2 stand-ins had taken for their spare input. A
tie-high spare has no connection in the release netlist (its output is
open), and it appears in the final netlist once the ECO connects it, so the
check counted it as added. No cell was added.

An OR2 stand-in now joins the two inputs of an AND term instead of tying
one high (an AO21 with its AND inputs on one net and the register's old net
on the single input, or an AO22 with each pair joined), so that no tie-high
spare is used. Layouts k and l with that change lost 30 ps at slice 2's
status register, whose nearest OR2 the clock gate's test-enable term had
taken: that term counted as critical because it moves a clock-gate input,
although it carries ``scan_en``. In layout m the test-enable terms weigh as
non-critical and take the far buffer of their slice, which lies between the
slice and its clock gate.

========================================  ===========  ===========  ===========
Figure, stage's reading                   Layout j     Layout l     Layout m
========================================  ===========  ===========  ===========
spares for the cones                      46           46           46
spare repair buffers                      7            5            4
tie-high spares                           5            0            0
nets routed again                         128          119          117
worst setup, func, every corner           +34.8 ps     +6.0 ps      +34.6 ps
worst hold, func, every corner            +5.2 ps      +5.2 ps      +5.2 ps
slew misses                               0            0            0
========================================  ===========  ===========  ===========

2 Coverage
==========

By the design's own bench alone, which binds at a release, the patched RTL
read 97.5% of lines and 96.5% of branches against release 1.3's 98.2% and
97.2%. The new reason branch of the late-status term was reached only by the
extra bench's new runs. The release run of the patched bench now ends with
case ``trigger_in_flush``: a Software Trigger in the drain (port 0, Trigger
Enable 01) and an ``aux_err_trigger`` rise in the walk (port 1, Trigger
Enable 10) of a flush at Trigger Enable 00, each contained and released.
The revert check holds the case to fail on release 1.3's RTL and on the
variant that gives the new triggers reason 00.

3 Layout m
==========

Layout m is the layout of release 1.3.1. Checks on it in the working tree:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 179 s
   PASS  frozen       6 of 6 items passed, 208 s
   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 117
   equivalence_exit 0 PASS
   eco_scope PASS 25 of 26999 points differ, 25 expected, 0 unexpected, 0 missing, 0 undecided, 28 s
   eco_hold_margin every signal sink timed in some mode PASS
   boundary PASS 0 rows differ of 3466, build/eco2/6_final.def against signoff/boundary_release_1_2.txt
   spare_report PASS 50 used, 1969 free

The two sign-off lines come from ``signoff run ... --only
frozen,equiv,goals`` (its goals item lacks the figures of the checks left
out), the rest from the project's scripts. The hold margin holds at every
sink of the 117 touched nets in every mode: the worst is +10.5 ps at FF, on
a scan input, and +33.4 ps at SS. The release commit's clean build (run 27)
repeats every check on this layout.
