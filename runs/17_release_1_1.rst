================================
Run 17: Clean build, release 1.1
================================

Release 1.1 shortens the clock tree below the root-level gates, keeps the
largest scan flop out of the layout, orders the scan chains by clock leaf
and starts the detailed routes on M2, at the function, outline, pins, limits
and testbench of release 1.0.1 (run 15 gives the trials, run 16 the failed
build that led to the M2 start). Before this build the sign-off command
renewed ``runs/signoff.csv`` on the same layout (``signoff run --only
placement,power,drc,slack,ir,electrical --record``), whose DRC check passed.
The block was then built from a fresh clone of commit ``462d583`` with an
empty build folder by ``make signoff`` (4,577 s): synthesis, the layout to
GDS, the whole sign-off run, the project's checks, the equivalence proof, the
hand-off views and their readback. Every part passed but the GDS readback's RAM layout item, which fails as in release 1.0.1 because the kit ships no layout for ``fakeregfile_128x64`` (``signoff/pending`` lists it), so ``make signoff`` ended with exit 2. The same commit was cloned
once more, and CI ran there as on a landing (``.ci/run`` with an empty
``HOME``): 8 of 8 passed in 1,517 s (25.3 minutes). Commit ``462d583`` is release 1.1 of ``dpc_unit``;
the final DEF and netlist are byte for byte those of the project's own build
of that commit, on which the figures of sections 3 and 4 were taken.

1 Sign-off
==========

The sign-off report ended as follows.

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 303 s
   PASS  lvs          7 of 7 items passed, 632 s
   PASS  bench        16 of 16 items passed, 825 s
   PASS  equiv        6 of 6 items passed, 844 s
   PASS  slack        63 of 63 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1584 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  gatesim      24 of 24 items passed, 1922 s
   PASS  drc          3 of 3 items passed, 1982 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  sdc          33 of 33 items passed, 2595 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks in the same build: clock slew 39.0 ps at SS (limit 45),
skew 37.3 ps (60), trunk below M6 0 um, SLVT share 7.0% (25%), idle to full
standard-cell power 4.0% (1.62 / 40.3 mW in the project's check, 14%), X
checks 0 unknown cycles on the RTL and the netlist, scan shift 0 errors on 16
chains (24,181 flops), equivalence of the final netlist proved (48 s).

2 Before and after
==================

==================================  ===================  ===================
Figure                              Run 13 (1.0.1)       Run 17 (1.1)
==================================  ===================  ===================
verdict                             SIGNOFF PASS         SIGNOFF PASS
setup, func SS                      +26.9 ps             +41.1 ps
hold, every mode FF                 +3.9 ps              +4.3 ps
power, workload                     120.36 mW            117.07 mW
standard cells (less the RAMs)      38.96 mW             35.66 mW
clock network                       12.48 mW             12.14 mW
sequential                          15.62 mW             12.91 mW
combinational                       10.85 mW             10.62 mW
RAMs (typical views and fixed)      81.41 mW             81.41 mW
core_clk mean arrival, SS and FF    359.3, 209.7 ps      244.7, 156.1 ps
aux_clk mean arrival, SS and FF     141.1, 86.0 ps       118.6, 77.6 ps
cell area                           19,723 um2           18,550 um2
placed cells, without taps          114,379              106,920
IR drop, VDD and VSS                1.05%, 1.03%         1.05%, 1.03%
mutants, all and control            28/30, 17/20         28/30, 18/20
router markers, DRC                 0, 0                 0, 0
==================================  ===================  ===================

3 Targets of release 1.1
========================

Measured on this build's layout by the project's scripts (``make
clock-insertion``, ``make check-clock-slew``, ``make check-clock-skew``,
``make cell-kinds``, ``make setup-derate``) and by the sign-off report; release
1.0.1's figures by the same scripts on run 13's build.

================================================  =============  ============  ======
Target                                            Release 1.0.1  Release 1.1   Status
================================================  =============  ============  ======
below root gates, mean, SS, derated (<= 174.3)    232.4 ps       168.4 ps      met
below root gates, latest, SS, derated (<= 196.6)  262.1 ps       189.2 ps      met
below root gates, mean and latest, SS, plain      207.7, 234.0   150.8, 169.4  met
pin to root gates, mean, SS, derated              168.5 ps       105.3 ps      --
whole insertion, mean and latest, SS, derated     400.1, 423.6   273.6, 295.1  --
clock slew, every tree pin (<= 40 ps)             43.2 ps        39.0 ps       met
skew over every core_clk sink (<= 41.7 ps)        41.7 ps        37.3 ps       met
standard-cell power (<= 35.0 mW)                  38.96 mW       35.66 mW      open
clock network power (<= 10.0 mW)                  12.48 mW       12.14 mW      open
repair cells (<= 20,700)                          27,558         19,153        met
setup, SS, every mode (>= +26.9 ps)               +26.9 ps       +41.1 ps      met
hold, SS and FF, every mode (>= 0)                +3.9 ps        +4.3 ps       met
================================================  =============  ============  ======

The ECO repaired hold to its 5 ps margin in every mode (the layout reads
+5.2 ps at worst); sign-off reads +4.3 ps at FF.

Stage by stage at SS (ps; tree step and global route on the layout tool's
estimates, final extracted). The tree step and global route are those of run
15; only the detailed route changed.

===============================  ============  ============  ============
Figure                           Tree step     Global route  Final
===============================  ============  ============  ============
below gates, 1.0.1, derated      239.3, 269.2  240.9, 272.3  232.4, 262.1
below gates, 1.1, derated        175.0, 198.6  173.3, 195.8  168.4, 189.2
clock slew, 1.0.1                41.9          43.1          43.2
clock slew, 1.1                  39.6          45.8          39.0
clock skew, 1.0.1                35.3          43.1          41.7
clock skew, 1.1                  34.9          41.9          37.3
===============================  ============  ============  ============

Cells by kind against run 09, the layout of releases 1.0 and 1.0.1 (count,
cell area in um2):

=======================  ================  ================
Kind                     Run 09            Run 17
=======================  ================  ================
slew and load repair     10,231  1,102.0   11,405  1,336.2
setup repair buffers     6,506   463.2     1,251   100.8
setup repair logic       5,403   562.8     4,219   478.5
hold buffers             5,418   440.6     2,278   187.7
repair cells together    27,558  2,568.6   19,153  2,103.2
clock tree buffers       1,557   221.9     1,276   201.0
=======================  ================  ================

Five worst setup paths at SS and the clock cell derate's share (slack with
the derates, with the clock cell derates off, share; ps). Release 1.0.1: 19.0,
35.6, 16.6; 27.4, 49.4, 22.0; 27.4, 46.4, 19.0; 27.9, 52.8, 25.0; 30.1, 85.0,
54.9 (run 15). Release 1.1:

==========================================================  =====  =====  =====
Path                                                        Slack  Off    Share
==========================================================  =====  =====  =====
port 0 queue ``np_head_q`` to ``in_count_q``                38.3   52.9   14.6
port 3 queue RAM read data to flush ``answer_count_q``      39.1   58.9   19.9
port 2 queue RAM read data to flush ``answer_count_q``      42.4   54.6   12.2
port 1 CAM ``select_q`` to ``compare_entry``                43.4   52.2   8.7
port 0 queue RAM read data to ``port_eg_np_q``              43.9   66.9   23.0
==========================================================  =====  =====  =====

4 Open targets
==============

Standard-cell power
    35.66 mW against 35.0 mW (38.96 in release 1.0.1). Four well-founded trials
    moved it (run 15): the shorter tree (0.5 mW in the project's power check),
    no ``SDFHx4`` (2.3 mW), the low-threshold swap before slew repair with a
    power recovery pass (0.0 to 0.8 mW, with the count), and leaf drivers of
    the low flavour (0.3 mW, not kept). A placement that lines registers up
    by clock leaf gained 0.8 mW more in the project's check but raised the
    skew to 41.8 ps and the repair cells to 22,482, and was not taken. What is
    left is mostly the registers' own clock-edge power (12.91 mW), the clock
    network, and the slew buffers behind weak drivers at the 75 ps limit at SS
    (about 4 mW for 11,405 buffers in the project's check).

Clock network power
    12.14 mW against 10.0 mW (12.48). The network's power is mostly the leaf nets
    that reach 24,181 register clock pins and 2,016 clock gates, which a
    shorter tree does not change; the trials moved it by 0.1 to 0.6 mW.

5 Chip interface
================

The mean insertion of ``core_clk`` fell by 114.6 ps at SS and 53.6 ps at FF.
The hand-off Liberty view, timed at the budgets counted from this layout's
reference arrival (as built) and from release 1.0.1's (a drop-in into a chip
balanced for release 1.0.1), gives these worst slacks at SS (ps; input,
output):

==============  ==============  ==============  ==============  ==============
Pins            Setup, built    Hold, built     Setup, drop-in  Hold, drop-in
==============  ==============  ==============  ==============  ==============
port side       145.6, 44.2     35.1, 74.3      20.0, 148.2     139.1, -51.2
fabric links    51.7, 73.1      27.6, 54.8      -73.8, 177.0    131.6, -70.7
completions     57.1, 85.0      40.4, 47.9      -68.5, 188.9    144.3, -77.6
configuration   132.1, 68.9     52.1, 36.5      6.6, 172.9      156.1, -89.1
triggers        5814.6, 5692.3  37.1, 145.6     5790.8, 5712.2  56.9, 121.8
==============  ==============  ==============  ==============  ==============

The DPC Unit Integration Notes (section 4) give the re-balance.

6 Hand-off
==========

``make handoff`` passed and gathered into ``build/handoff`` the GDS
(162,666,362 bytes), the netlist, the LEF abstract, Liberty at SS, TT and FF,
SPEF per corner, SDC for the three modes, timing per mode and corner, power,
IR, the clock slew, skew and layer reports, the new insertion report
(``reports/clock/clock_insertion.rpt``) and the Liberty report with its
drop-in table. ``make handoff-readback`` failed on the one listed item,
``gds_ram_layout`` (the RAM cell holds 0 shapes).
