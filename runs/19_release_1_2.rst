================================
Run 19: Clean build, release 1.2
================================

Release 1.2 is functional ECO 1 (run 18) on the release 1.1 layout. The block
was built from a fresh clone of commit ``af7a3f8`` with an empty build folder
by ``make signoff`` (7,735 s): release 1.1's synthesis and layout to
GDS, the comparison of its final DEF and netlist with the recorded digests,
release 1.1's whole sign-off run, the ECO, the ECO's whole sign-off run, the
project's checks on the ECO layout (with the equivalence proof, the revert
check, the next-state scope check and the digests again), and release 1.2's
hand-off views and their readback. Every part passed but the GDS readback's RAM layout item, which fails as in releases 1.0.1 and 1.1 because the kit ships no layout for ``fakeregfile_128x64`` (``signoff/pending`` lists it), so ``make signoff`` ended with exit 2. The same commit was cloned once
more, and CI ran there as on a landing (``.ci/run`` with an empty ``HOME``):
11 of 11 steps passed in 2,255 s (37.6 minutes), over the 30-minute aim; the function checks on the ECO configuration took 887 s and the ECO's layout stage and its proof 205 s, while the release build and a DRC run shared the machine. Commit ``af7a3f8`` is release 1.2 of ``dpc_unit``.

1 Sign-off
==========

Release 1.1's rebuilt final DEF and netlist equal the recorded digests
(``release_1_1_digests PASS``), and the ECO's final DEF and netlist are byte
for byte those of run 18, so the figures and DRC windows of run 18 hold for
this build. The two sign-off runs ended as follows.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 448 s
   PASS  bench        16 of 16 items passed, 748 s
   PASS  slack        63 of 63 items passed, 1175 s
   PASS  rtl          7 of 7 items passed, 1584 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  mutants      2 of 2 items passed, 2105 s
   PASS  sdc          33 of 33 items passed, 2667 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 385 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  slack        63 of 63 items passed, 1061 s
   PASS  bench        16 of 16 items passed, 1437 s
   PASS  rtl          7 of 7 items passed, 1581 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  mutants      2 of 2 items passed, 2396 s
   PASS  sdc          33 of 33 items passed, 2894 s
   PASS  goals        16 of 16 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 reads setup +41.1 ps and hold +4.3 ps, 117.07 mW, as in run 17;
the ECO configuration reads setup +37.7 ps, hold +4.3 ps, 116.28 mW, 161
cells added, 30 removed, 0 moved and 387 nets rerouted, as in run 18, and its
record check now compares them with the rows that run 18 wrote.

2 Project checks on the ECO layout
==================================

The project's checks on the ECO layout in the same build passed, each as in
run 18. The equivalence proof of the ECO's final netlist against the patched
RTL ended with exit status 0, and the other checks printed the lines below.

.. code-block:: text

   release_1_1_digests PASS
   clock_slew_ps 39.3 PASS
   clock_skew_ps 37.3 PASS
   clock_trunk_low_um 0.0 PASS
   slvt_share_pct 7.1 PASS
   idle_power_ratio_pct 4.0 PASS
   x_check_unknown_cycles 0 PASS
   x_check_unknown_cycles 0 PASS
   scan_shift_errors 0 PASS
   PASS revert check, 9 variants
   eco_scope PASS 17 of 26999 points differ, 17 expected, 0 unexpected, 0 missing, 0 undecided, 27 s
   release_1_1_digests PASS

3 Hand-off
==========

``make handoff`` built release 1.2's views from the ECO's database
(``build/eco1``) and passed (``hand-off in build/handoff: PASS``): timing in
every mode and corner (setup +35.6 ps at SS and hold +5.2 ps at FF in the
layout tool's reading), idle ratio 4.0%, IR 0.76% and 0.96%, clock slew,
skew and layers, and the Liberty ports check. The readback passed every item
but the RAM layout:

.. code-block:: text

   readback gds_outline            PASS  bounding box (0 0 896832 563760), abstract SIZE 224.208 x 140.94 um
   readback gds_ram_placement      PASS  12 instances of fakeregfile_128x64 in the DEF, 12 in the GDS
   readback gds_ram_layout         FAIL  cell fakeregfile_128x64 holds 0 shapes on its LEF layers M1 M2 M3 M4
   readback gds_supply_m9          PASS  nets VDD VSS; wires DEF 41 GDS 41; via shapes DEF 533 GDS 533
   readback lef_master             PASS  dpc_unit 224.208 x 140.940 um, 1638 signal pins, supplies VDD VSS
   readback netlist_capture        PASS  no warnings or errors, 107063 instances
   readback pins_lib_ss_capture    PASS  1638 ports, 0 missing from the view, 0 not in the netlist

Against release 1.1's hand-off, the SS Liberty view's port slacks move by
0.1 ps or less once the 0.9 ps shift of the budgets' reference arrival is
taken out (for example ``fabric2_in_ready`` 51.7 to 52.6 ps, reference
arrival 274.6 to 273.7 ps), and the layout side of ``aux_contained[3]``
gains 6.6 ps.

4 Before and after
==================

==================================  ===================  ===================
Figure                              Run 17 (1.1)         Run 19 (1.2)
==================================  ===================  ===================
sign-off                            SIGNOFF PASS         SIGNOFF PASS, both
                                                         configurations
make signoff                        4,577 s, exit 2      7,735 s, exit 2
                                    (RAM layout item)    (RAM layout item)
setup, func SS                      +41.1 ps             +37.7 ps
hold, every mode FF                 +4.3 ps              +4.3 ps
power, workload                     117.07 mW            116.28 mW
mean core_clk arrival SS            244.72 ps            244.77 ps
skew (sign-off)                     35.17 ps             35.20 ps
placed cells                        106,920              107,051
CI                                  8 of 8, 1,517 s      11 of 11, 2,255 s
==================================  ===================  ===================

Not checked in this build: the 12 DRC windows that seeds 0 to 14 left unread
(run 18), and CI's time on an idle machine.
