==============================================
Run 16: Clean build of commit 1e11a6b (failed)
==============================================

Commit ``1e11a6b`` carries the layout of run 15. It was built from a fresh
clone with an empty build folder by ``make signoff``, and a second clone ran
CI as on a landing (``.ci/run`` with an empty ``HOME``). The sign-off run
failed on two checks, so this commit is not a release.

1 Sign-off
==========

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1604 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
           the direction perpendicular to the M1 length' at (39.28, 81.41) in dpc_unit;
           stock blocks have none
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 18549, recorded as 19723 (within 394)
           fail power_mw: 117.04, recorded as 120.36 (within 2.41)
   SIGNOFF FAIL dpc_unit (not signed off): 27 passed; failed: drc, record; not
   applicable: frozen, antenna, rebuilt, levels, faults

The other 27 checks passed, among them slack (63 of 63), electrical, clocks,
power, ir, lvs, crossings, gatesim, equiv, rtl and mutants. CI passed 8 of 8
in 1,529 s (25.5 minutes).

2 Causes
========

DRC
    The marker lies on the ``A1`` pin of ``_131163_`` (``AO21x1``), where net
    ``net161894`` enters the pin by one via, runs along it on M1 and leaves it
    by a second via. The M1 wire drawn along the pin is wider at the cell's
    V0 than the rule allows. The router's own check does not know the rule.
    Routing the net again, also with 230 neighbouring nets, gave the same
    wire at that pin (and, with the net alone, an open). The layout now starts
    its wires on M2 and reaches cell pins by vias alone (``flow/route.tcl``,
    ``flow/eco.tcl``), which leaves no routed M1 along a pin. The deck ran on
    69 of 345 windows, as in every run; the others were not checked.

Record
    Release 1.1 moved two of the main figures by more than 2% from
    ``runs/signoff.csv``, which holds run 09's: cell area 19,723 to
    18,549 um2 (-6.0%) and workload power 120.36 to 117.04 mW (-2.8%). The
    file is renewed with ``--record`` on the new layout before the release
    build.

3 Figures of this build
=======================

These figures are of the failed build; the release build (run 17) gives its
own.

==============================  ===============  ===============
Figure                          Run 13 (1.0.1)   Run 16
==============================  ===============  ===============
setup, func SS                  +26.9 ps         +39.8 ps
hold, every mode FF             +3.9 ps          +3.7 ps
power, workload                 120.36 mW        117.04 mW
standard cells (power less      38.96 mW         35.63 mW
the twelve RAMs' 81.41 mW)
clock network power             12.48 mW         12.14 mW
sequential power                15.62 mW         12.90 mW
combinational power             10.85 mW         10.59 mW
core_clk mean arrival, SS, FF   359.3, 209.7 ps  244.5, 156.0 ps
aux_clk mean arrival, SS, FF    141.1, 86.0 ps   119.0, 78.0 ps
cell area                       19,723 um2       18,549 um2
placed cells, without taps      114,379          106,916
IR drop, VDD                    1.05%            1.05%
mutants, all and control        28/30, 17/20     28/30, 18/20
==============================  ===============  ===============

Mutant 110 is now caught by the walk-order check of the drain run (run 14);
10, 16, 102 and 105 survive.
