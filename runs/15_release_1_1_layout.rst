==================================================
Run 15: Clock tree, register sizes and scan order
==================================================

Release 1.1 takes back clock-tree delay, power and repair cells at the same
function, outline, pins, limits and testbench as release 1.0.1 (run 13). This
record gives how each cost was measured on the release 1.0.1 layout, the
trials that screened the changes at the tree step and on routed layouts, and
the layout of commit ``e06750b``, which was built in the project's build
folder from synthesis on (8 threads). Run 16 is the clean release build of
the same flow; its figures are given there.

Every figure of release 1.0.1 below was measured with the same scripts on the
release 1.0.1 build of run 13: ``make clock-insertion`` (insertion by part,
SS and FF), ``make check-clock-slew`` and ``make check-clock-skew``,
``make cell-kinds`` and ``make setup-derate``.

1 Where release 1.0.1 spent
===========================

Clock tree
    The registers' clock arrives 400.1 ps after the pin at SS on average
    (derated, 423.6 ps latest). Of that, 232.4 ps on average and 262.1 ps at
    the latest lie below the root-level gates (207.7 and 234.0 ps without
    derates). The tree builder's log shows path depths of 12 to 14 buffers:
    5 to 6 in the trunk and 5 to 6 and a clock gate below each root gate, with fanouts of 3 to 6
    per buffer above the leaves, because buffers stand at most 50 um apart on
    a 140 um slice. The root gates were ``ICGx4`` of the regular threshold
    (about 30 ps each), and the slowest edge of the tree was on the net that
    a root gate drives (41.9 ps at the tree step, 43.2 ps routed). Below the
    gates sit the 2,016 clock gates of synthesis, about 10 registers each,
    which the builder sized to super-low-threshold x4 to x8.

Registers
    10,589 of the 24,181 scan flops were ``SDFHx4``, sized for slew and setup.
    In the TT tables that size takes 0.79 at each clock edge against 0.49 for
    x1, x2 and x3, and 0.63 fF of clock pin against 0.47 fF.

Repair cells
    27,558 (2,568.6 um2): slew and load 10,231 (7,094 drivers, nets of all
    fanouts), setup buffers 6,506, setup logic 5,403, hold 5,418. Of the 3,215
    hold chains, 2,083 ended on scan inputs: the chains were stitched by place
    before the tree existed, so 16,168 of the 24,165 shift paths of the final layout run between
    different clock leaves, whose skew at FF the hold repair padded.

Power
    Run 13's sign-off power by instance: clock buffers 10.1 mW, clock gates
    2.3 mW, registers 15.6 mW, slew buffers 3.2 mW (0.31 uW each), other
    logic 4.9 mW, setup repair 1.8 mW, hold buffers 0.5 mW.

2 Trials at the tree step
=========================

Each trial ran the tree step alone on a placement and was judged against
release 1.0.1's own tree step (review finding P20): insertion below the gates
with derates at SS, mean and latest, the slowest tree pin, and the buffer
count, all on placement estimates.

=====  ===============================================  ===============  =========  =======
Trial  Change against release 1.0.1                     Below gates      Tree slew  Buffers
=====  ===============================================  ===============  =========  =======
--     release 1.0.1 tree step                          239.3, 269.2     41.9 ps    1,557
A      root gates ICGx8DC low threshold, BUFx16f added  207.0, 231.7     41.3 ps    1,615
B      A, clusters of 32 sinks, 30 um                   205.6, 247.9     42.3 ps    1,679
C      B, buffers up to 80 um apart                     204.3, 225.8     41.1 ps    1,633
D      super-low-threshold tree, clusters of 32         170.3, 186.4     41.5 ps    1,334
E      super-low tree, clusters of 20, 80 um            169.5, 185.7     41.7 ps    1,269
F      E with clusters of 32                            172.2, 191.2     42.0 ps    1,365
G      E without the DC clock gates                     173.5, 191.7     44.9 ps    1,380
H      E, slew limit of 36 ps on the clock paths        175.3, 200.9     35.5 ps    1,679
I      E, slew limit of 39 ps on the clock paths (*)    177.6, 194.4     35.6 ps    1,556
J      E, slew limit of 38 ps on the clock paths (*)    171.6, 199.0     35.0 ps    1,461
K      I, low-threshold leaf drivers (*)                178.3, 196.3     36.7 ps    1,660
K2     I, regular-threshold leaf drivers (*)            180.9, 200.5     39.3 ps    1,436
=====  ===============================================  ===============  =========  =======

(*) on the placement without ``SDFHx4`` (section 3). Below-gate figures are
mean and latest in ps. The super-low flavour carried the cut: a fifth less
delay a stage, and with buffers 80 um apart one or two stages fewer. Larger
clusters (B, F) lengthened the latest path. The trials with a slew limit on
the clock paths (H to K2) met the slew target at the tree step, but the
builder met it by choosing clock gates of the DC family (x2.67 to x8,
up to three times the clock pin load); on a routed layout that cost 5.2 mW of
clock power in the project's power check (19.1 against 13.8 mW). The layout
therefore keeps the 36 ps aim at the registers and sizes up only the tree
drivers whose loads see more than 36 ps (``flow/cts.tcl``).

3 Routed trials
===============

Routed trials ran the whole layout; the standard-cell power is the
workload's from the project's power check (``make check-power-ratio``), which
reads 44.0 mW on the release 1.0.1 layout against 38.96 mW in sign-off, so
it ranks layouts rather than predicting sign-off. Setup is the layout's own
worst slack at SS.

=======  ==========================================  ============  =====  =====  ======  =====  =======
Layout   Change                                      Below gates   Slew   Skew   Repair  Setup  Power
=======  ==========================================  ============  =====  =====  ======  =====  =======
1.0.1    run 13                                      232.4, 262.1  43.2   41.7   27,558  19.0   44.0
E        tree E on release 1.0.1's placement         165.2, 182.0  40.9   36.8   24,640  23.0   43.5
E2       E, chains grouped by clock leaf             166.0, 182.8  44.7   37.0   23,285  21.2   --
R1       E2 without ``SDFHx4``                       168.5, 201.9  41.0   34.9   25,107  25.3   41.2
R2       R1's placement, tree I, window order        173.4, 189.9  37.6   31.2   21,114  17.2   46.3
R2b      tree I on release 1.0.1's placement         169.2, 188.7  37.9   33.6   24,232  22.7   --
R3       R2 with drivers swapped for slew            168.4, 180.9  40.2   27.2   20,947  13.6   --
R5       commit ``e06750b`` (this run's layout)      168.2, 189.6  38.5   37.0   19,149  36.6   40.4
R5n      R5 without the swap for slew                165.9, 187.5  39.9   37.4   25,178  39.1   40.4
R6       R5, super-low buffers without buffer loads  170.6, 193.7  39.0   41.0   21,073  41.7   40.1
=======  ==========================================  ============  =====  =====  ======  =====  =======

Below gates in ps (mean, latest, derated, SS), slew and skew in ps, power in
mW. Findings:

* Grouping each chain's flops by clock leaf (E2) cut the hold buffers of the
  tree step from 3,041 to 1,740 but lengthened the chains (48.4 to 134.6 mm
  of span) and cost 2,181 slew buffers and a routed slew of 44.7 ps. The
  chains now pick each next flop from the next 48 of the old order, nearest
  first with an 8 um bonus for the same leaf: 15,961 leaf changes fell to
  7,479 at 4% more span, and the tree step's hold buffers to 1,978. In the
  final layout 525 hold chains end on a scan input (2,083 in release 1.0.1)
  of 1,361 in all (3,215).
* Without ``SDFHx4`` the power check fell by 2.3 mW (R1 against E); the
  registers' share fell from 17.2 to 14.2 mW (R5). The slew buffers rose,
  since x3 is the largest size; swapping the failing drivers to the
  low-threshold flavour before repair (R3, R5) brought the repair count to
  19,149 with the same power as R5n.
* A setup margin of 25 ps in the repairs after the tree and on global routes
  (R5) raised the layout's worst setup slack from 13.6 to 36.6 ps; sign-off
  reads 39.8 ps (section 4). A power recovery pass on global routes follows
  it.
* R6 swapped every super-low buffer that drives no buffer to the low
  flavour after the tree (3,284 cells: clock leaf drivers and data buffers
  alike). It gained 0.3 mW in all and 0.1 mW of clock power, for 2 to 4 ps
  more insertion, 4 ps more skew and 1,924 more repair cells; it was not
  kept. A trial that swapped only the 340 clock leaf drivers was stopped
  before its power was measured, once R6 had shown how little the clock
  group moved.

4 The layout of commit ``e06750b``
==================================

Stage by stage, at SS with the layout tool's estimates at the tree step and
global route and the extracted parasitics at the end (review finding P20):

=================================  ============  ============  ============
Figure (ps, SS)                    Tree step     Global route  Final
=================================  ============  ============  ============
below gates, 1.0.1, derated        239.3, 269.2  240.9, 272.3  232.4, 262.1
below gates, 1.1, derated          175.0, 198.6  173.3, 195.8  168.2, 189.6
below gates, 1.0.1, plain          214.0, 241.3  215.4, 243.8  207.7, 234.0
below gates, 1.1, plain            156.9, 178.3  155.3, 175.6  150.6, 169.9
whole insertion, 1.0.1, derated    421.0, 438.7  414.6, 437.9  400.1, 423.6
whole insertion, 1.1, derated      282.1, 305.2  290.4, 312.0  273.2, 294.4
clock slew, 1.0.1                  41.9          43.1          43.2
clock slew, 1.1                    39.6          45.8          38.5
clock skew, 1.0.1                  35.3          43.1          41.7
clock skew, 1.1                    34.9          41.9          37.0
=================================  ============  ============  ============

The global-route estimate put the slowest edge at 45.8 ps on the first
buffer of the ``aux_clk`` trunk; the extracted layout reads 38.5 ps at worst,
on a register clock pin.

By root gate, final, SS, derated (ps):

==================  ==============  ==============  ==============  ==============
Root gate           Pin to gate     Pin to gate     Gate to sinks   Gate to sinks
                    1.0.1           1.1             1.0.1 (mean,    1.1 (mean,
                                                    latest)         latest)
==================  ==============  ==============  ==============  ==============
slice 0             157.5           105.8           247.6, 262.1    168.1, 188.5
slice 1             185.4           104.7           221.4, 238.2    168.8, 187.2
slice 2             174.6           103.3           220.9, 238.2    169.1, 187.5
slice 3             154.1           104.1           242.5, 260.3    169.0, 189.6
shared              237.7           166.9           151.6, 164.4    103.1, 112.8
==================  ==============  ==============  ==============  ==============

The trunk also became faster, since it takes its buffers from the same list;
that part is common to nearly every path and is reported apart (review
finding P17). At FF, derated, the mean insertion is 172.4 ps (231.2 in
release 1.0.1) and the mean below the gates 105.3 ps (133.6).

Cells by kind (``make cell-kinds``), against run 09 (the layout of releases
1.0 and 1.0.1):

=======================  ======  =========  ======  =========
Kind                     Run 09  um2        Run 15  um2
=======================  ======  =========  ======  =========
slew and load repair     10,231  1,102.0    11,405  1,336.2
setup repair buffers     6,506   463.2      1,251   100.8
setup repair logic       5,403   562.8      4,219   478.5
hold buffers             5,418   440.6      2,274   187.4
repair cells together    27,558  2,568.6    19,149  2,102.9
clock tree buffers       1,557   221.9      1,276   201.0
=======================  ======  =========  ======  =========

The five worst setup paths at SS and the clock cell derate's share of each
(``make setup-derate``; slack with the derates, slack with the clock cell
derates off, ps):

=========================================================  ======  ======  =====
Path (1.0.1, then 1.1)                                     Slack   Off     Share
=========================================================  ======  ======  =====
port 2 ``in_head_discard_q`` to queue ``next_free_q``      19.0    35.6    16.6
port 1 queue ``in_corrected_q`` to tracker ``read_q``      27.4    49.4    22.0
port 0 CAM ``select_q`` to ``compare_entry``               27.4    46.4    19.0
port 0 queue RAM read data to ``out_count_q``              27.9    52.8    25.0
input ``fabric1_in_ready`` to ``fabric_in_desc``           30.1    85.0    54.9
port 3 queue RAM read data to flush ``answer_count_q``     36.6    56.6    19.9
port 0 queue ``np_head_q`` to ``in_count_q``               38.6    53.1    14.5
port 2 queue ``posted_out_q`` to ``in_count_q``            41.9    55.0    13.1
port 0 queue RAM read data to ``port_eg_np_q``             42.0    65.0    23.0
port 1 CAM ``select_q`` to ``compare_entry``               42.1    50.8    8.7
=========================================================  ======  ======  =====

The clock derate took 16.6 to 54.9 ps of release 1.0.1's five worst paths
and takes 8.7 to 23.0 ps of release 1.1's.

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical``) on this layout passed: setup +39.8 ps at SS in every mode
(func), hold +3.7 ps at FF and +15.7 ps at SS in every mode. The ECO kept its
5 ps hold margin (its hold figure reads 5.0 ps in the layout). The
equivalence proof of the final netlist passed (48 s).
