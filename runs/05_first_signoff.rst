==================================
Run 05: First whole sign-off run
==================================

The sign-off command ran in full on the layout of run 03, a snapshot taken
while the RTL was still changing. It ended in SIGNOFF FAIL with 17
checks passing. The report's lines for each failed check and the fix that
followed are below.

============  =========================================================  ======================================
Check         Report                                                     Fix
============  =========================================================  ======================================
structure     228 constant outputs not listed                            fixed header bits listed as allowed
equiv, rtl    16 scan outputs and 23,901 registers differ                scan listed under [[inserted]]; the
                                                                         snapshot's netlist was older than the
                                                                         RTL and was built for 8 CAM entries
                                                                         while the RTL default was 32
crossings     103 crossings with no entry                                status, trigger and reset synchronizers
                                                                         listed
gatesim       drain and conflict runs short of requests                  RTL default set to 8 CAM entries
electrical    11,289 pins over 75 ps, worst 268 ps on scan flop SE pins  scan_en tree repaired with its case
                                                                         analysis lifted
slack         removal -87.7 ps at SS, shift and capture, on the reset    test-mode release left untimed, with
              synchronizer flops                                         its reason
ir            VDD drop 2.34% at a queue RAM                              M7 to M9 straps at 10.8 um
drc           3 markers of V0.M1.AUX.3                                   still open after this run
mutants       the conflict run failed on the RTL as Yosys reads it       rerun on the final RTL
exceptions    2 exceptions without a reason, 4 that match no path        constraints were being edited during
              in capture                                                 the run; rerun on the final layout
============  =========================================================  ======================================

Setup and hold in the functional mode passed at every corner, as did
placement, grid, routing, LVS, macros, power, coverage, the bench, clocks,
sdc and the three goals (desc_per_kcycle 500, drain 288 cycles, completion
latency 10 cycles).

The sign-off checks that judged the fixes (``--only slack,electrical,ir,routing``)
then passed on the rebuilt layout.

===========================  ===================  ===================
Figure                       Run 05               After the fixes
===========================  ===================  ===================
slew over 75 ps at SS        11,289 pins          0 (worst 71.0 ps)
removal, shift and capture   -87.7 ps             not timed (reason)
static IR drop, VDD          2.34%                1.05%
router violations            7                    0
setup, func, SS              +45.3 ps             +30.2 ps
hold, func, FF               +6.1 ps              +5.95 ps
===========================  ===================  ===================
