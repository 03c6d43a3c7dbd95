================================
Run 11: Clean build, release 1.0
================================

The block was built from a fresh clone of commit ``ab0ed0c`` with an empty
build folder, by ``make signoff`` (4,724 s, exit 0): synthesis, the layout
to GDS, the whole
sign-off run, the project's checks, the equivalence proof, the hand-off
views and their readback. The same commit was cloned once more, and CI ran
there as on a landing (``.ci/run`` with an empty ``HOME``). Commit
``ab0ed0c`` is release 1.0 of ``dpc_unit``.

1 Sign-off
==========

The sign-off command passed. Its report ended as follows.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 233 s
   PASS  crossings    10 of 10 items passed, 283 s
   PASS  slack        63 of 63 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1616 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 2019 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The checks that were not applicable have nothing to judge here: the
configuration freezes nothing and lists no rebuilt view or planted fault,
the kit has no antenna rules, and the block has no hardened partition. The
layout is the one of run 09, whose DEF it equals, and every recorded figure
came out as in run 09.

The main figures are listed below, against run 06, the last whole sign-off
run before this one.

==============================  ===============  ===============
Figure                          Run 06           Run 11
==============================  ===============  ===============
verdict                         not signed off   SIGNOFF PASS
setup, func SS                  +30.2 ps         +26.9 ps
hold, func FF                   +6.0 ps          +3.9 ps
hold, shift and capture FF      +2.5 ps          +3.9 ps
mutants, all modules            21 of 30         28 of 30
mutants, control logic          16 of 20         17 of 20
line and branch coverage        97.4%, 96.2%     98.6%, 97.5%
crossings                       2 unlisted       pass
placed cells, without taps      122,389          114,379
cell area                       19,724 um2       19,723 um2
die area                        31,600 um2       31,600 um2
wire length                     706,000 um       697,400 um
power, workload                 118.7 mW         120.4 mW
IR drop, VDD and VSS            1.05%, 1.03%     1.05%, 1.03%
router markers, DRC             0, 0             0, 0
==============================  ===============  ===============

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
equivalence, final netlist       proved (39 s)           proved
===============================  ======================  ===========

The bad-input cases of the checks (``make checks-cases``) ran on a copy of
this layout built from the same flow commit. Every case failed as it must:
the short core and the misplaced cells failed the floorplan check, a weak
clock leaf the slew check, a delayed leaf the skew check, a trunk on M3 the
layer check, an SLVT-heavy netlist the Vt share, the X check without reset,
a cut and an inverted chain the scan shift, and an inverter on an output the
equivalence proof. The idle power case failed because the bench dumps that
it reads had not been made in that copy, not on its ratio.

3 Hand-off
==========

``make handoff`` gathered the views and reports of this layout into
``build/handoff`` and passed, and ``make handoff-readback`` read them back and
passed. The views and their sizes are listed below.

=========================  ============  ===================================
File                       Size (bytes)  Content
=========================  ============  ===================================
``dpc_unit.gds``           161,491,440   layout, RAMs included
``dpc_unit.v``             15,885,237    final netlist, no fill or tap cell
``dpc_unit.lef``           280,451       abstract
``dpc_unit_ss.lib``        3,727,611     timing view, SS
``dpc_unit_tt.lib``        3,719,271     timing view, TT
``dpc_unit_ff.lib``        3,791,000     timing view, FF
``dpc_unit_ss.spef``       118,800,046   parasitics, SS
``dpc_unit_tt.spef``       118,800,046   parasitics, TT
``dpc_unit_ff.spef``       118,800,046   parasitics, FF
``dpc_unit_func.sdc``      810,924       functional constraints
``dpc_unit_shift.sdc``     813,928       shift constraints
``dpc_unit_capture.sdc``   813,928       capture constraints
=========================  ============  ===================================

The reports' verdicts are listed below. The timing reports come from the
router's own extraction, one corner to a session, so their figures differ
from sign-off's by a few picoseconds. The IR report loads the RAMs with the
power that the requirements state for IR analysis, 4 mW for each tracker RAM
and 2 mW for each queue RAM (40 mW), where sign-off takes 81.4 mW from the
RAMs' typical view, so it reads a lower drop.

==================================  ==============================  =======
Report                              Figure                          Verdict
==================================  ==============================  =======
timing, func SS                     setup +19.0 ps, hold +15.5 ps   pass
timing, func FF                     setup +223.6 ps, hold +5.1 ps   pass
timing, shift and capture FF        setup +845.0 ps, hold +5.1 ps   pass
power, TT                           idle to full 3.8%               pass
IR drop, TT                         0.98% VDD, 0.96% VSS            pass
clock slew, skew, trunk layers      43.2 ps, 41.7 ps, 0 um          pass
Liberty against the port budgets    0 inputs, 0 outputs off         pass
==================================  ==============================  =======

The GDS was not read back.

4 CI
====

CI ran on a fresh clone of ``ab0ed0c`` with an empty ``HOME``, at the same
time as the sign-off run above, so both shared the machine's cores. Its
steps are listed below.

==============  =========  ======
Step            Result     Time
==============  =========  ======
function        pass       412 s
tracker_unit    pass       0 s
flow            pass       597 s
flow_gate       pass       23 s
early           pass       359 s
floorplan       pass       0 s
equivalence     pass       48 s
==============  =========  ======

The whole run took 1,442 s (24.0 minutes), within the aim of 30 minutes. The
function step holds the mutation check, and the flow step the layout through
detailed routing and the ECO.

5 Open points
=============

Nothing is pending. Two mutants of the all-modules draw and three of the
control draw survive, within both bars, and run 07 gives the reason for
each. Hold at FF stands at
+3.9 ps and the worst clock slew at 43.2 ps of 45, so both margins are thin.
The RAM timing and the IR and power figures rest on the typical-only RAM
view and are estimates.
