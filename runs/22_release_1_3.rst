================================
Run 22: Clean build, release 1.3
================================

Release 1.3 is the base-layer revision of runs 20 and 21. The block was
built from a fresh clone of commit ``0afdd3a`` with an empty build folder by
``make signoff`` (5,766 s): synthesis and the layout to GDS, the whole
sign-off run, the bench in the four-state simulator and in Verilator, the
revert check of the new ECC cases, the project's checks, the equivalence
proof, the next-state comparison with release 1.2's RTL, the boundary check
against release 1.2, the spare report, and the hand-off views with their
readback. Every part passed but the GDS readback's RAM layout item, which fails as
in the earlier releases because the kit ships no layout for
``fakeregfile_128x64`` (``signoff/pending`` lists it), so ``make signoff``
ended with exit 2. The final DEF and netlist are byte for byte those of
run 20 (DEF sha256 ``3845828a...``, netlist ``52b812a3...``), so the DRC
draws and the rehearsal made on that layout hold for the release. The same
commit was cloned once more, and CI ran there as on a landing (``.ci/run``
with an empty ``HOME``) with the machine otherwise idle. The first such run
ended when the machine stopped; on a new machine of the same kind it passed
8 of 8 steps in 2,405 s (40.1 min), over the 30-minute aim: the function
checks took 1,210 s and the flow's steps 1,188 s, one after the other. Its
layout was again byte for byte run 20's. Run 23 runs the two side by side.

1 Sign-off
==========

The sign-off report ended as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1711 s
   PASS  coverage     3 of 3 items passed, 1935 s
           note: lines: 98.2% by the design's own bench alone, which is what binds at a release
           note: branches: 97.2% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 1968 s
           note: not a full proof: 144 of 75481 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2474 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 2510 s
   PASS  ir           2 of 2 items passed, 2517 s
   PASS  mutants      2 of 2 items passed, 2778 s
           note: survivor 10 (all), survivor 16 (all), survivor 102 (control), survivor 105 (control)
   PASS  sdc          33 of 33 items passed, 3655 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2 Project checks
================

The parts of ``make signoff`` after the sign-off run reported these lines.
Two more are told here rather than quoted, since they name tools: the bench
in the four-state simulator passed 20 runs with none failed, and the
equivalence proof ended with exit 0 and its PASS line.

.. code-block:: text

   bench verilator: 20 runs, 0 failed
   PASS ECC revert check, 4 variants
   clock_slew_ps 35.8 PASS
   clock_skew_ps 36.5 PASS
   clock_trunk_low_um 0.0 PASS
   slvt_share_pct 6.8 PASS
   idle_power_ratio_pct 5.5 PASS
   x_check_unknown_cycles 0 PASS
   scan_shift_errors 0 PASS
   spare_flops 194 left out, 0 faults, 1825 other spare cells PASS
   eco_scope PASS 26 of 26999 points differ, 26 expected, 0 unexpected, 0 missing, 0 undecided, 28 s
   boundary PASS 0 rows differ of 3466, build/flow/6_final.def against signoff/boundary_release_1_2.txt
   spare cells: 2019 in 96 groups and 3 aux cells
   greatest Manhattan distance to a group centre: 28.1 um at (223.07, 101.79)
   sites beyond 20 um: 13973 (0.78%)
   hand-off in build/handoff: PASS
   readback gds_ram_layout         FAIL  cell fakeregfile_128x64 holds 0 shapes on its LEF layers M1 M2 M3 M4
   readback FAIL

The revert check runs the 12 release runs and the 8 extra runs on release
1.3's RTL and on release 1.2's (release 1.1's ``rtl/`` from git with the
release 1.2 patch), and on three variants of the new rule. Six of the twelve
new cases fail on release 1.2's RTL: both ECC cases of ``ecc_flush`` and the
edges F-3 to F of ``ecc_edge``. The other six (``edge_none``,
``edge_calibration``, ``edge_p1``, ``edge_p2`` and both cases of
``ecc_reason``) check rules that release 1.2 already has, so they pass there
as they must, and each fails on a variant: an end state taken before the
finishing edge's error fails ``edge_0``, a late error that takes the reason
fails both ``ecc_reason`` cases, and a flush that always contains fails the
edges with no error in the flush and ``link_off``. The case that release
1.2 added for an ECC error in a flush without status
(``ecc_off/ecc_in_uncontained_flush``) now expects the release 1.3 rule and
fails on release 1.2. Run with a release 1.2 slot built from the release 1.3
RTL, the check fails with 9 findings.

3 Bench
=======

Every bench line that differs from release 1.2's patched bench is listed
below with its reason; line numbers are those of the release 1.3 files.

=====================================================  ================================================================
Change                                                 Reason
=====================================================  ================================================================
model and every expect of the Vendor Header take one   revision 2, 0x01020001
constant, ``VENDOR_HEADER``
monitor records each change of ``portP_in_ready``      the flush start S and end F are seen at the pins, without a
                                                       reference inside the design
``inject()`` waits while another injection is pending  the new runs inject on two ports at once, and the fault
                                                       package holds one request
``release``: label of the DPC Control read             it follows the enable write, it is not the reset value
``ecc_off/ecc_in_uncontained_flush`` expects status 1  release 1.3's rule (interface specification, sections 6.1 and
with reason 00, CONTAINED, then a release              6.5) in place of release 1.2's
new tasks ``flush_with_error``, ``edge_step``,         the new runs ``ecc_flush``, ``ecc_edge`` and ``ecc_reason``
``edge_expected``, ``edge_case`` and the three tests
three names in the test case statement                 the new runs
=====================================================  ================================================================

The edge sweep makes a real double-bit upset in an ingress queue word: with
``fabricP_in_ready`` low, ten posted descriptors fill the stages past the
queue and the eleventh waits unread in word 74, which is corrupted; the first
queue read after ``fabricP_in_ready`` rises takes it, so the edge of the rise
sets the edge at which the error is found. A calibration step measures the
lag at the pins (5 edges) and the flush (269 edges). Each step starts from a
fresh reset and reads state and status once at a chosen edge, so every edge
of the window is read, and no edge shows LINKDOWN with the status set.

4 Before and after
==================

==================================  ===================  ===================
Figure                              Run 19 (1.2)         Run 22 (1.3)
==================================  ===================  ===================
verdict                             SIGNOFF PASS         SIGNOFF PASS
setup, func SS                      +37.7 ps             +42.8 ps
hold, every mode FF                 +4.3 ps              +4.5 ps
hold, every mode SS                 +16.1 ps             +13.1 ps
power, workload                     116.28 mW            117.04 mW
standard cells                      35.27 mW             36.04 mW
clock network                       12.02 mW             12.34 mW
sequential                          12.76 mW             13.04 mW
combinational                       10.49 mW             10.65 mW
RAMs                                81.01 mW             81.00 mW
IR drop VDD, VSS                    1.04%, 1.02%         1.04%, 1.02%
mean core_clk arrival SS, FF        244.77, 156.12 ps    244.13, 155.71 ps
mean aux_clk arrival SS, FF         118.59, 77.57 ps     156.37, 98.93 ps
skew (sign-off)                     35.20 ps             35.18 ps
clock slew, skew (project)          39.3, 37.3 ps        35.8, 36.5 ps
SLVT share                          7.1%                 6.8%
idle to full power                  4.0%                 5.5%
placed cells                        107,051              109,081
cell area                           18,561.5 um2         18,862.2 um2
wire length                         703,372 um           719,434 um
synthesized cells                   86,500               86,510
coverage lines, branches            98.57%, 97.49%       98.58%, 97.50%
mutants                             28/30, 18/20         28/30, 18/20
bench figures                       500 / 264 / 10       500 / 264 / 10
==================================  ===================  ===================

The standard-cell power rose by 0.77 mW and the clock network's by 0.32 mW:
the 194 spare flip-flops are clocked in every cycle on the ungated branch,
and the hold buffers grew from 2,278 to 2,422. The idle power rose from 1.62
to 2.25 mW for the same reason, 5.5% of the full figure against the 14% bar.
The ``aux_clk`` tree now reaches the two aux spare flops and arrives 37.8 ps
later at SS, within the aux pins' 4 ns budgets.

The five worst setup paths at SS and hold paths at FF (func mode) in
sign-off's reading are below, against release 1.2's sign-off run (run 19).

==========================================================================  ============
Path (setup at SS, then hold at FF)                                          Slack
==========================================================================  ============
1.2: g_port[3] queue RAM to u_flush.answer_count_q[3]                       +37.7 ps
1.2: g_port[3] queue RAM to u_flush.answer_count_q[2]                       +44.6 ps
1.2: g_port[2] queue RAM to u_flush.answer_count_q[3]                       +46.0 ps
1.2: g_port[0] queue RAM to u_flush.phase_q[0]                              +47.3 ps
1.2: g_port[0] u_queue.np_head_q[4] to u_queue.in_count_q[6]                +48.9 ps
1.3: g_port[2] queue RAM to u_queue.out_count_q[2]                          +42.8 ps
1.3: g_port[1] queue RAM to u_queue.out_count_q[2]                          +51.6 ps
1.3: g_port[2] queue RAM to fabric_eg_np_ready                              +51.8 ps
1.3: g_port[2] queue RAM to fabric_eg_ready                                 +52.8 ps
1.3: g_port[1] queue RAM to u_flush.phase_q[1]                              +53.0 ps
1.2 hold: g_port[0] u_tracker.writeback_q[68] to way 1 RAM                  +4.3 ps
1.2 hold: g_port[1] correct_cam_selected to g_port[2] unexpected_count[1]   +4.4 ps
1.2 hold: g_port[3] in_head_q[26] to queue RAM                              +4.8 ps
1.2 hold: g_port[3] correct_q[81] to recheck_desc_q[15]                     +4.8 ps
1.2 hold: g_port[2] fifo_desc_q[0][33] to u_cam/entry_code[4][19]           +4.9 ps
1.3 hold: spare_02_02_flop_1 to g_port[0] way_valid_q[1][77]/SI             +4.5 ps
1.3 hold: spare_04_04_flop_1 to g_port[1] alloc_q[0][46]/SI                 +4.6 ps
1.3 hold: g_port[2] in_head_q[5] to queue RAM                               +4.8 ps
1.3 hold: g_port[2] stamp_q[12][3] to older_left_q[50]                      +4.9 ps
1.3 hold: spare_00_04_flop_1 to g_port[0] landed_q[0][0][21]/SI             +4.9 ps
==========================================================================  ============

The worst setup paths still run from the queue RAMs' read data, whose timing
rests on the typical-only view. Three of the five worst hold paths are now
shift paths out of spare flip-flops, held at the ECO's 5 ps margin in the
layout's reading.

5 DRC windows
=============

Sign-off's DRC check reads 69 of the die's 345 windows of about 10 um in
each run. Besides the whole runs (seed 0), seeds 1 to 11 ran on the layout
of run 20, which is byte for byte this build's, each with its own ``--out``
and beside other work (``make drc-seeds``), and every one passed. ``make
drc-windows`` lists the windows that the twelve draws read, in the order in
which it takes the folders:

===========  =====  ===========  ======================
Seed         drc    New windows  Windows read in all
===========  =====  ===========  ======================
0            pass   69           69
1            pass   54           123
10           pass   41           164
11           pass   36           200
2            pass   21           221
3            pass   24           245
4            pass   17           262
5            pass   8            270
6            pass   9            279
7            pass   8            287
8            pass   7            294
9            pass   4            298
===========  =====  ===========  ======================

298 of the 345 windows have been read, all clean. The draws stopped at
twelve of the thirty allowed, so that CI could be timed on an idle machine
before the release landed; 47 windows stay unread (column, row, from the
south-west corner): (0,1) (0,3) (0,5) (0,9) (0,11) (1,11) (1,12) (3,5) (3,6)
(4,11) (5,11) (5,13) (6,3) (6,9) (6,10) (6,11) (8,6) (8,7) (9,4) (10,9)
(10,10) (10,11) (10,12) (12,11) (13,9) (14,4) (14,5) (14,6) (16,9) (16,10)
(16,11) (17,1) (17,9) (17,10) (17,11) (17,12) (18,9) (19,5) (20,5) (20,6)
(20,14) (21,13) (22,2) (22,3) (22,7) (22,10) (22,14). The router's own check
reports no marker after the route and after each ECO round. ``make
drc-windows`` was seen to fail on a run folder without a report. This list is
the script's as it then placed a window, by its V1 shapes; run 23 found one
window, mostly over a RAM, counted in its neighbour that way, and gives the
list of thirty draws with the corrected script.

6 Open
======

* 47 DRC windows are unread after twelve draws (section 5); run 23 draws
  eighteen more.
* Six of the twelve new ECC cases pass on release 1.2's RTL, since they check
  rules that release 1.2 already has; each fails on a variant of the rule.
* Coverage by the design's own bench alone is 98.2% of lines and 97.2% of
  branches; with the extra bench it is 98.58% and 97.50%.
* The hand-off GDS holds the RAM as an empty cell (``signoff/pending``).
* Hold at FF keeps +4.5 ps, and three of the five worst hold paths are shift
  paths out of spare flip-flops.
* The two power targets of release 1.1 stay open (36.04 and 12.34 mW against
  35.0 and 10.0 mW).
