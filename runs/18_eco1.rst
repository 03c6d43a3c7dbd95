=======================================================
Run 18: Functional ECO 1 on the release 1.1 layout
=======================================================

Release 1.2 changes the enable rules of the DPC Control register (DPC Unit
Interface Specification, sections 5.2, 6.1, 6.4 and 10) as a functional ECO
on the routed release 1.1 database, with its placement kept. The RTL and
bench changes are patches (``eco/01_dpc_control/``) that ``make`` applies to
copies under ``build/eco1``; ``rtl/``, ``tb/``, the flow scripts and
``signoff/dpc_unit.toml`` are those of release 1.1, and the rebuilt final DEF
and netlist equal the digests of release 1.1's clean build
(``eco/release_1_1.sha256``, ``make check-release-digests``). This record
covers the ECO's layout runs on the project's own build of release 1.1
and the sign-off run of the ECO configuration ``dpc_unit_eco1`` with
``--record``, which renewed its rows of ``runs/signoff.csv``.

1 Changed cones
===============

The patched RTL is synthesized with the release script (86,512 cells against
86,042 for release 1.1). A first attempt paired the nets of the two
synthesized netlists by structure, and found 15,034 register and clock-gate
inputs changed: synthesis restructures logic far from the change, so
structure says little. ``scripts/eco_cones.py`` now simulates the patched
netlist and the routed release netlist on the same 65,536 random values of
register outputs, input ports and RAM outputs, takes the inputs whose values
differ plus the 17 that the patch names (``eco/01_dpc_control/sinks.txt``),
and copies each cone gate by gate until a net is reached that the layout
holds with the same values and that z3 proves equal. Of 220 such proofs, 60
disproved a match that the values suggested, so no match rests on
simulation alone. ``state_q[0]`` changes only when a flush ends without
status, too rarely for the random values to see; it is changed because the
patch names it.

==================================  =========
Figure                              Run 18
==================================  =========
changed register inputs             17
cells copied from the new netlist   113
proofs, matches disproved           220, 60
dead cells removed                  30
repair buffers and sizes            48 buffers, 31 new cells sized
==================================  =========

A first version of the patch also set the status when an uncorrectable
error was found during a flush without status. Its load enable differed from
that of the reason registers, with which ``status_q`` shares a clock gate,
and the patched synthesis gave ``status_q`` a gate of its own. The cone copy
pairs the clock gates of the two netlists by the registers that each one
clocks, so it finds no gate of the layout for a new group and stops. That
was a limit of the cone copy, not of the layout: the shared gate cell could
have stayed where it was with only its enable cone changed, and no clock net
would have moved. The rule was left out of release 1.2: in FLUSH a trigger
changes nothing, as in release 1.1, and release 1.2's edition of the
interface specification says so (section 6.1). The bench case
``ecc_off/ecc_in_uncontained_flush`` checks this.

2 Layout
========

``flow/eco1.tcl`` reads the release database, extracts it, adds the new
cells and nets, moves the 17 inputs onto them, removes dead gates, places
the new cells at the mean of their connections and legalizes them with every
start cell locked, repairs only new cells and the nets that they touch, and
routes the touched nets. A first layout took the wires off every touched net
(383 nets differed from release 1.1 in the DEF);
the kept layout takes off only the 38 nets that lost a pin and lets the
router go on from the wires of nets that gained one.

.. code-block:: text

   eco1: 113 cells added, 17 register inputs moved
   eco1: 30 dead cells removed, 30 dead nets removed
   [INFO RSZ-0038] Inserted 25 buffers in 25 nets.
   [INFO RSZ-0040] Inserted 23 buffers.
   [INFO RSZ-0033] No hold violations found.
   eco1: 161 cells added in all, 348 nets routed again
   eco1: 38 nets that lost a pin are routed again whole
       Completing 100% with 0 violations.

The router's DRC report of the ECO route and the final check of the routing
are empty. The layout tool's own reading after extraction gives setup
+35.6 ps (release 1.1: +38.3 ps) and hold +5.2 ps, the repair's 5 ps
margin kept; through the new cells setup is +48.8 ps at SS and hold +12.1 ps
at FF and +42.8 ps at SS at the least (``scripts/eco_paths.tcl``). The ECO
layout stage runs in about 100 s at 8 threads, its views in about 2 minutes.

Sign-off's frozen check compares the final DEF with release 1.1's:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
           note: placement: frozen.except allows 30 changes
   cells_added=161 cells_removed=30 cells_resized=0 cells_moved=0 nets_rerouted=387

The 30 removed cells are listed by name under ``except`` in
``signoff/dpc_unit_eco1.toml``. Of the 387 nets whose wires differ, 38 lost a
pin and were routed again whole, 161 are new or gained a pin, and the rest
are neighbours that the router moved while it wired those; 207 of the 387
only gained segments. No clock net is among them (0 of 3,294 nets marked
``USE CLOCK``), and no start cell changed master. Fill changed around the new
cells (412 fill cells added, 806 removed, 171 moved).

3 Cells by kind and cone
========================

``scripts/eco_report.py`` pairs the cells of the two final netlists by name
and names each by the changed inputs that it reaches (full list in
``build/eco1_cells.txt`` of the build).

===========================  =====  =====================================================
Cells                        Count  Kinds
===========================  =====  =====================================================
added                        161    BUF 50, INV 22, AND2-AND5 39, OR2-OR4 14, AO/OA 29,
                                    NAND2 3, NOR2 2, AOI21 1, OAI21 1
removed                      30     INV 9, BUF 4, OR2-OR4 5, NOR2 3, AND2-AND3 4, AO/OA 4,
                                    NAND2 1
===========================  =====  =====================================================

By the cone that each serves, the added cells go to the four slices'
``status_q`` and ``state_q[0]`` inputs (139, 26 to 41 a slice, most serving
both, 6 of them also a Software Trigger pulse), the Software Trigger pulses
alone (14), read data bit 16 (5) and Trigger Enable bit 0 (2). Eleven added
cells also reach inputs that the patch does not change, through start nets
that the repair buffered, and one reaches only such inputs (520 of them).
The removed cells served the same inputs' old cones: ``status_q`` and
``state_q[0]`` 16, Software Trigger 5, read data bit 16 6 and Trigger Enable
3.

4 Timing
========

Sign-off reads setup +37.7 ps at SS (func) against +41.1 ps in run 17, on the
same path (``g_port[3]`` queue RAM read data to ``u_flush.answer_count_q[3]``).
That path runs through two nets of the queue's error decode that gained a
load of the new status cone (``_038619_`` and ``_038639_``), which costs it
3.4 ps. Hold is +4.3 ps at FF and +16.1 ps at SS in every mode, as in run 17.
The five worst paths of each build in the layout tool's reading (func mode,
extracted) are below.

==========================================================================  ============  ============
Path (setup at SS, then hold at FF)                                          Release 1.1   Release 1.2
==========================================================================  ============  ============
g_port[3] queue RAM rdata_out[24] to u_flush.answer_count_q[3]              +39.1 ps      +35.6 ps
g_port[0] u_queue.np_head_q[4] to u_queue.in_count_q[6]                     +38.3 ps      +38.1 ps
g_port[3] queue RAM rdata_out[24] to u_flush.answer_count_q[2]              --            +41.8 ps
g_port[2] queue RAM rdata_out[54] to u_flush.answer_count_q[3]              +42.4 ps      +42.2 ps
g_port[1] u_cam/select_q[2] to compare_entry[2][8]                          +43.4 ps      +43.4 ps
g_port[0] queue RAM rdata_out[7] to port_eg_np_q                            +43.9 ps      --
hold: g_port[1] u_flush.answer_q[3][7] to answer_q[4][7]/SI                 +5.2 ps       +5.2 ps
hold: g_port[2] fifo_desc_q[0][33] to u_cam/entry_code[4][19]/SI            +5.2 ps       +5.2 ps
hold: g_port[3] correct_q[81] to recheck_desc_q[15]/SI                      +5.3 ps       +5.3 ps
hold: g_port[3] u_queue.link_q[4][0] to link_q[0][0]/SI                     +5.4 ps       +5.4 ps
hold: g_port[1] correct_cam_selected to g_port[2] unexpected_count[1]/SI    --            +5.3 ps
hold: g_port[0] landed_q[2][0][60] to landed_q[2][1][60]/SI                 +5.4 ps       --
==========================================================================  ============  ============

Every path through a new cell, in the same reading, is listed by cell in
``build/eco1/paths/eco_func_ss.log`` and ``eco_func_ff.log``
(``scripts/eco_paths.tcl``, 161 cells, none unconstrained). The least slack
through a new cell is +48.8 ps for setup at SS (``eco1_cell_44`` and
``eco1_cell_45`` into ``g_port[1]`` ``status_q``), +12.1 ps for hold at FF
(``eco1_cell_1``, into ``g_port[0]`` ``state_q[0]``) and +42.8 ps for hold at SS,
so the ECO's 5 ps hold margin holds on every path through a new cell.

Clock figures are those of release 1.1 within 1 ps: mean ``core_clk``
arrival 244.77 ps at SS (run 17: 244.72) and 156.12 ps at FF (156.09), skew
35.20 ps (35.17) in sign-off's reading; the project's checks read clock slew
39.3 ps (39.0) and skew 37.3 ps (37.3). Workload power is 116.28 mW against
117.07 mW; the patched bench's bring-up writes Trigger Enable, which moves
the workload's window by 60 ns.

5 Function
==========

The bench patch (``eco/01_dpc_control/tb.patch``) changes the locked bench
only where the new rules require. Its changed lines, with their reasons:

===========================================================================  ==============================================================================================
Line                                                                         Reason
===========================================================================  ==============================================================================================
model, Trigger Enable reset ``01 -> 00``                                     new reset value
model, Software Trigger acts only if ``data[17:16] != 00``                   judged on the enable after the same write
model, Vendor Header ``01010001``                                            revision 1
``bring_up``: read every port's reset value (``00000080``), then write 01    the firmware's enable after every core reset, with a read of the reset value ahead of it
core-reset test: first read after reset expects ``00000080``                 reset value 00, read queued ahead of the enable writes
reset sweep: outcome also judged on the acceptance edge of the enable write  a link fall before the enable write flushes without status (specification, sections 6.4 and 8)
Vendor Header checks ``0101_0001`` (two lines)                               revision 1
UR-status write ``0044_0000 -> 0045_0000``                                   carries Trigger Enable 01, so it still contains
control read-back ``0004_0080 -> 0005_0080``                                 follows the write above
===========================================================================  ==============================================================================================

The core-reset path queues a Trigger Enable write of 01 to every port at the
release, so the first is accepted at the fifth edge after ``core_rst_n``
rises. Counted with a probe in the flush engine (outside the committed
bench), every release run keeps its flushes and triggers: race, conflict,
drain, core_reset, aux_reset, ecc and release start the same flushes by the
same triggers, each with status, as on release 1.1; the reset sweep's 47
flushes (26 link, 21 software) became 53 (32 link, 21 software), its
software triggers after each core reset all still act, and the 3 flushes
without status are link falls at 00 right after a reset. The test
``release`` still labels its control read as the "reset value"; it now reads
the value after the enable write.

Five new runs (``eco/01_dpc_control/runs.txt``) cover the new rules:
``enable_reset`` (00 on every port, a read accepted at the fifth edge after
reset, Vendor Header), ``enable_off`` (error rise and Software Trigger at 00,
byte enable 2 clear, enable and trigger in one write either way, Software
Trigger at 10 and 11, Software Trigger in FLUSH, in CONTAINED and in a flush
without status), ``link_off`` (link falls at 00 and at 01 with requests
outstanding and live completions racing the walk; at 00 625 real completions
and 14 walk headers, every request answered once, no status, no
``aux_contained``, RUN after link up), ``ecc_off`` (an uncorrectable error at
00 contains with reason 00; one found by a flush without status changes
nothing) and ``enable_race`` (a Trigger Enable write against an error rise
and against a link fall, 00 to 01 and 01 to 00, swept across the window of
section 6.4 with the acceptance edge checked at every offset). Sign-off
allows twelve bench runs, so these five form an extra bench of
``dpc_unit_eco1`` that coverage and the mutants count; ``make eco1-bench``
runs all 17.

==========================================  ========================  =======================
Check                                       Result                    Time
==========================================  ========================  =======================
17 runs, four-state simulator               17 passed                 13 s
17 runs, Verilator                          17 passed                 4 min, mostly the build
sign-off bench (12 runs)                    16 of 16 items            1,426 s
figures (Verilator)                         500 / 264 / 10            --
revert check                                PASS, 9 variants          36 s
final netlist against the patched RTL       proved                    46 s
same netlist, release 1.1 RTL as reference  not equal, 17,240 points  389 s
next-state scope, release 1.1 to 1.2        17 of 26,999 points       29 s
next-state scope, release 1.1 to itself     0 of 26,999 points        25 s
==========================================  ========================  =======================

The revert check (``make eco1-revert-check``) runs the new runs on release
1.1's RTL and on the patched RTL with one rule reverted by each patch in
``eco/01_dpc_control/revert/`` (reset value 01, Software Trigger not judged on
the enable, link fall at 00 containing, flush at 00 ending in CONTAINED, ECC
at 00 not containing, Vendor Header revision 0, the write in force one edge
late and one edge early), and passes only if each variant fails the cases
that ``tests/eco1/revert_matrix.txt`` gives it; release 1.1 fails all five
runs. With an empty patch listed as a variant it fails ("noop: run
enable_reset PASS, expected FAIL"), and with an empty patch left out of the
matrix it fails too. The early variant shows only in a run that demands the
first capture at the uncertain edge (``+exact_capture``), which the check
adds and ``runs.txt`` leaves out. Eight cases keep release 1.1's behaviour by
the rules (enable and trigger in one write, Software Trigger and error rise
at 10 and 11, Software Trigger in CONTAINED and in FLUSH, link fall at 01,
both error-rise sweeps) and pass on release 1.1 by design.

The project's own new checks were each seen to fail on a bad input: the
digest comparison on a changed digest (``release_1_1_digests FAIL``), the
extra bench's consistency check on a runs file that lists only the first
runs (``the extra bench of signoff/dpc_unit_eco1.toml does not list the runs
of ...``), the window list while a changed window is unread
(``eco_windows_unread ... FAIL``), and the revert and scope checks as below.

The scope check (``make eco1-scope``) names its 17 registers in
``eco/01_dpc_control/changed_registers.txt``: Trigger Enable bit 0 of each
port, the four Software Trigger pulses, read data bit 16, and each slice's
``status_q`` and ``state_q[0]``; ``state_q[1]`` and the reason registers come
out equal. Its cases (``make eco1-scope-cases``) fail as they must: a patch
that leaves out the Software Trigger gate gives 4 missing points, one that
also changes Completion Control 4 unexpected ones. The equivalence proof's
scope is the final netlist against the patched RTL from a reset, with
``scan_en`` held at 0, scan outputs left out and the RAMs as black boxes.

6 DRC windows
=============

Sign-off's DRC cuts the die into 23 x 15 windows of 9.748 x 9.396 um and
reads 69 of them in each run, drawn by the seed. ``scripts/eco_windows.py``
compares the drawn shapes of the ECO's GDS with release 1.1's layer by layer
and finds changed shapes in 101 windows (in the DEF, a wire cut in two at a
new branch counts as rerouted, so the GDS is compared). It places each window
layout that a DRC run read by its via shapes, and lists the runs that read
each changed window (``make eco1-windows``). The drc check ran on the ECO
layout with seed 0 (the whole run) and seeds 1 to 14 (``make
eco1-drc-seeds``, each with its own ``--out``, the later ones beside the
release build of run 19); every run passed, with no marker beyond the stock
rules. The window list gives, for each draw, the changed windows that it
read, those that no earlier draw had read, and the total read by that draw
and all before it:

====  ======  ============  ========  ================
Seed  Result  Changed read  New       Read by seeds 0
                                      to this one
====  ======  ============  ========  ================
0     PASS    15            15        15
1     PASS    18            13        28
2     PASS    22            16        44
3     PASS    23            9         53
4     PASS    21            8         61
5     PASS    18            4         65
6     PASS    23            7         72
7     PASS    22            3         75
8     PASS    22            3         78
9     PASS    24            3         81
10    PASS    18            1         82
11    PASS    18            3         85
12    PASS    20            2         87
13    PASS    19            1         88
14    PASS    20            1         89
====  ======  ============  ========  ================

The 12 windows still unread after seeds 0 to 14, by column and row from the
lower left: (3, 6) (6, 3) (8, 4) (8, 6) (8, 7) (12, 11) (14, 5) (14, 6)
(16, 9) (17, 9) (19, 5) (20, 5). Sign-off's draw favours windows
that hold more wire, so windows with little wire wait longest. The router's
own check of the ECO route found no marker in any window.

7 Sign-off
==========

``signoff run signoff/dpc_unit_eco1.toml -j 8 --record`` on the ECO layout
(3,211 s, with the DRC seeds below running beside it) ended as follows.

.. code-block:: text

   PASS  design       14 of 14 items passed, 159 s
   PASS  frozen       7 of 7 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  coverage     3 of 3 items passed, 1060 s
   PASS  slack        63 of 63 items passed, 1230 s
   PASS  bench        16 of 16 items passed, 1426 s
   PASS  rtl          7 of 7 items passed, 2004 s
   PASS  power        4 of 4 items passed, 2408 s
   PASS  gatesim      24 of 24 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 2599 s
   PASS  mutants      2 of 2 items passed, 2805 s
   PASS  sdc          33 of 33 items passed, 3211 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpc_unit_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals of the configuration hold the ECO's own targets: no start cell
moved, 161 cells added and 30 removed (1,000 each at most), setup +37.7 ps
in func and +690.4 ps in shift and capture at SS (+26.9 ps at least), mean
``core_clk`` arrival and skew within 1 ps of run 17, and coverage no lower
than run 17's (lines 98.57%, branches 97.49%). The mutants check caught 28
of 30 and 18 of 20 on the patched RTL; 10 and 16 survive in the first draw
as in release 1.1, and the control draw, which changes with the RTL, leaves
103 and 106. The rtl check rests 143 of 75,389 points on its random runs
(0 differences in 64 runs of 20,000 cycles), as sign-off notes.

``make eco1-checks`` then passed on the ECO layout: clock slew 39.3 ps at SS
(45), skew 37.3 ps (60), trunk below M6 0 um, SLVT share 7.1% (25%), idle to
full standard-cell power 4.0% (1.62 / 40.3 mW, 14%), X checks with 0 unknown
cycles on the patched RTL and the ECO netlist, scan shift with 0 errors on
the 16 chains, the equivalence proof, the revert check, the scope check and
the release 1.1 digests.

8 Before and after
==================

==================================  ===================  ===================
Figure                              Run 17 (1.1)         Run 18 (1.2 ECO)
==================================  ===================  ===================
verdict                             SIGNOFF PASS         SIGNOFF PASS
setup, func SS                      +41.1 ps             +37.7 ps
hold, every mode FF                 +4.3 ps              +4.3 ps
hold, every mode SS                 +16.1 ps             +16.1 ps
power, workload                     117.07 mW            116.28 mW
clock network                       12.14 mW             12.02 mW
sequential                          12.91 mW             12.76 mW
combinational                       10.62 mW             10.49 mW
RAMs                                81.41 mW             81.01 mW
IR drop VDD, VSS                    1.05%, 1.03%         1.04%, 1.02%
mean core_clk arrival SS, FF        244.72, 156.09 ps    244.77, 156.12 ps
skew (sign-off)                     35.17 ps             35.20 ps
clock slew, skew (project)          39.0, 37.3 ps        39.3, 37.3 ps
SLVT share                          7.0%                 7.1%
placed cells                        106,920              107,051
cell area                           18,549.7 um2         18,561.5 um2
wire length                         700,848 um           703,372 um
synthesized cells                   86,030               86,500
coverage lines, branches            98.57%, 97.48%       98.57%, 97.49%
mutants                             28/30, 18/20         28/30, 18/20
bench figures                       500 / 264 / 10       500 / 264 / 10
==================================  ===================  ===================

The power figures of the two runs come from different workloads, since the
patched bench's bring-up writes Trigger Enable; they are not a saving of the
ECO.

9 Open
======

* 12 of the 101 windows with changed shapes have not been read by
  sign-off's DRC after fifteen draws (seeds 0 to 14).
* An uncorrectable ECC error found during a flush without status changes
  nothing (section 1).
* The worst setup path lost 3.4 ps to the added loads on the queue's error
  decode; it stays at +37.7 ps against the +26.9 ps bar.
* The layout has no spare cells, so a later change after masks needs a
  base-layer revision.
