========================================
Run 27: Clean build, release 1.3.1
========================================

Release 1.3.1 is commit ``7480f2c``. It was built from a fresh clone with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record`` (10,481 s):
release 1.3's synthesis and layout to GDS, held to its digests, the
metal-only ECO, the whole sign-off run of ``dpc_unit_eco2`` with
``--record``, the patched bench in both simulators, the revert check of the
new cases, release 1.3's bench unpatched on the patched RTL, the project's
checks on the ECO layout with the equivalence proof and the next-state
scope, the hold margin of the touched nets, the next-state comparison with
release 1.3's RTL, the mask comparison, the boundary check, the spare report
and the hand-off views with their readback. Every part passed but the GDS readback's RAM layout item, which fails as in
the earlier releases because the kit ships no layout for
``fakeregfile_128x64`` (``signoff/pending`` lists it), so ``make signoff``
ended with exit 2.

The rebuilt release 1.3 matched its digests (final DEF ``3845828a...``,
netlist ``52b812a3...``), and the ECO's final DEF and netlist are byte for
byte those of layout m in the working tree (run 26; DEF sha256
``988f304a...``, netlist ``19587aff...``), so the DRC draws made on that
layout hold for the release.

1 Sign-off
==========

The sign-off report ended as follows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 663 s
   PASS  electrical   19 of 19 items passed, 2598 s
   PASS  slack        63 of 63 items passed, 2614 s
   PASS  bench        16 of 16 items passed, 3203 s
   PASS  rtl          7 of 7 items passed, 3599 s
           note: not a full proof: 140 of 75481 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 3875 s
   PASS  coverage     3 of 3 items passed, 4229 s
           note: lines: 98.3% by the design's own bench alone, which is what binds at a release
           note: branches: 97.3% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 4925 s
   PASS  drc          3 of 3 items passed, 5283 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 5314 s
   PASS  routing      6 of 6 items passed, 5342 s
   PASS  sdc          33 of 33 items passed, 5386 s
   PASS  mutants      2 of 2 items passed, 5575 s
           note: survivor 10 (all), survivor 16 (all), survivor 102 (control), survivor 105 (control)
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpc_unit_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: cells added 0, removed 0, moved 0, resized 0,
nets rerouted 117, the same 117 nets that the stage routed again
(``build/eco2/reports/touched_nets.txt``), so no untouched net was
rerouted. ``runs/signoff.csv`` holds the figures that this run recorded.

The table below sets the main figures beside release 1.3's clean build.

=========================================  ===========================  ===========================
Figure                                     Release 1.3, run 22          Release 1.3.1, run 27
=========================================  ===========================  ===========================
setup, func, SS                            +42.8 ps                     +41.3 ps
hold, every mode, FF and SS                +4.5 ps, +13.1 ps            +4.5 ps, +13.1 ps
workload power, standard cells, clock      117.04, 36.04, 12.34 mW      117.04, 36.04, 12.34 mW
static IR drop, worst rail                 1.04%                        1.04%
coverage, lines and branches               98.58%, 97.50%               98.59%, 97.52%
coverage by the design's own bench alone   98.2%, 97.2%                 98.3%, 97.3%
mutants, all modules and control           28 of 30, 18 of 20           28 of 30, 18 of 20
wire length                                719,434 um                   720,598 um
=========================================  ===========================  ===========================

2 Project checks
================

The parts of ``make signoff`` after the sign-off run reported these lines.
Two more are told here rather than quoted, since they name tools: the
patched bench in the four-state simulator passed 23 runs with none failed,
and the equivalence proof of the ECO netlist against the patched RTL ended
with exit 0 and its PASS line.

.. code-block:: text

   start_digests PASS
   bench verilator: 23 runs, 0 failed
   PASS trigger revert check, 7 variants
   unpatched bench: 20 runs, failing +test=release +seed=12, +test=enable_reset +seed=13, +test=enable_off +seed=15
   PASS unpatched bench, 3 runs fail as listed
   clock_slew_ps 35.8 PASS
   clock_skew_ps 36.6 PASS
   clock_trunk_low_um 0.0 PASS
   slvt_share_pct 6.8 PASS
   idle_power_ratio_pct 5.5 PASS
   x_check_unknown_cycles 0 PASS
   scan_chains 24375 flops on 16 chains
   scan_shift_errors 0 PASS
   spare_flops 194 left out, 0 faults, 1825 other spare cells PASS
   equivalence_exit 0 PASS
   eco_scope PASS 25 of 26999 points differ, 25 expected, 0 unexpected, 0 missing, 0 undecided, 32 s
   eco_hold_margin func ff: 117 nets, 294 sinks timed, 370 on tie nets, 13 untimed, worst 10.5 ps at
       g_port\[1\].u_port.u_tracker.way_valid_q\[0\]\[67\]$_DFFE_PP_/SI, 0 below 5 ps PASS
   eco_hold_margin every signal sink timed in some mode PASS
   eco_scope PASS 25 of 26999 points differ, 25 expected, 0 unexpected, 0 missing, 0 undecided, 31 s
   front-end layers that differ: none
   instances that differ:        0
   masks to cut again:           V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   boundary PASS 0 rows differ of 3466, build/eco2/6_final.def against signoff/boundary_release_1_2.txt
   spare_report PASS 50 used, 1969 free
   hand-off in build/handoff: PASS
   readback gds_ram_layout         FAIL  cell fakeregfile_128x64 holds 0 shapes on its LEF layers M1 M2 M3 M4
   readback FAIL

The first ``eco_scope`` line compares release 1.3's final netlist with the
ECO's, the second release 1.3's RTL with the patched RTL, each synthesized by
the release script; both find exactly the 25 registers of
``eco/02_trigger_in_flush/changed_registers.txt`` (per slice the status, the
two reason and two extension bits and ``state_q[0]``, and read data bit 16).
``make next-state-cases-1-3-1`` (run in the working tree, on the same RTL)
rejected the fix without the revision (``missing u_cfg.read_data[16]``) and
the fix with the Software Trigger acting at every Trigger Enable value
(``unexpected u_cfg.sw_trigger[0..3]``), each on its listed points. The hold
margin lines of the other modes and corners read the same or more (worst
+33.4 ps at SS). The project's own proof and next-state scripts leave out
only the 194 spare flip-flops, whose D is tied and whose output reaches only
a scan input; the 50 spare cells that the ECO used are logic to both.
``make mask-compare-cases``, run in the working tree on release 1.3's GDS,
passed that GDS against itself and rejected a copy with one cell moved by a
site, one with a V0 shape moved inside a master and one with a V0 square
added in the top cell, each for its planted reason.

The spare report of the ECO layout: 50 spares used (46 for the cones, of
them 4 BUFx4 for the far end of each slice's term, and 4 BUFx4 for slew),
no flip-flop and no tie cell; 1,969 left; 106 nets of used spares new or
rerouted, the longest ``eco_eco2_net_buffer_2`` at 76.3 um; the nearest
free AO21 lies up to 34.4 um from a site, the nearest AND3, BUFx4 and OR2 up
to 30.5 um, every other kind 28.1 um as before.

The hand-off reports of release 1.3.1 against release 1.3's: ``core_clk``
insertion at SS without derates, mean 245.9 against 245.8 ps, earliest and
latest 228.6 and 265.1 ps in both; the Liberty port slacks of the SS view
within 0.1 ps; static IR drop 1.04% on VDD and 1.02% on VSS in sign-off's
reading, as in release 1.3.

3 Paths
=======

The five worst setup paths at SS and hold paths at FF of release 1.3 and
release 1.3.1, in the layout tool's reading on the extracted final views
(``make eco-paths`` for 1.3.1, the same script on release 1.3's database).

.. code-block:: text

   release 1.3, setup at SS
   setup     40.1 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].u_queue.out_count_q[2]/D
   setup     40.8 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].fabric_eg_np_ready/D
   setup     45.8 ps  g_port[0].u_tracker.u_cam/select_q[2]/QN -> g_port[0].u_tracker.compare_entry[2][16]/D
   setup     47.0 ps  g_port[2].u_queue.in_corrected_q[56]/QN -> g_port[2].u_tracker.read_q[22]/D
   setup     47.2 ps  g_port[3].u_queue.np_head_q[4]/QN -> g_port[3].u_queue.in_count_q[6]/D
   release 1.3.1, setup at SS
   setup     34.6 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].u_flush.reason_q[0]/D
   setup     34.6 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].u_flush.reason_ext_q[0]/D
   setup     35.8 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].u_flush.status_q/D
   setup     40.1 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].u_queue.out_count_q[2]/D
   setup     41.1 ps  g_port[2].u_queue.u_ram.u_macro/rdata_out[18] -> g_port[2].fabric_eg_np_ready/D
   release 1.3, hold at FF
   hold      5.2 ps  g_port[3].u_flush.answer_q[1][10]/QN -> g_port[3].eg_skid_q[10]/SI
   hold      5.2 ps  g_port[2].u_queue.stamp_q[12][3]/QN -> g_port[2].u_queue.older_left_q[50]/SI
   hold      5.3 ps  g_port[0].u_queue.np_head_set_q[3]/QN -> g_port[0].in_head_q[50]/SI
   hold      5.4 ps  spare_02_02_flop_1/QN -> g_port[0].u_tracker.way_valid_q[1][77]/SI
   hold      5.4 ps  g_port[2].u_tracker.alloc_q[1][22]/QN -> g_port[2].u_tracker.writeback_q[45]/SI
   release 1.3.1, hold at FF
   hold      5.2 ps  g_port[3].u_flush.answer_q[1][10]/QN -> g_port[3].eg_skid_q[10]/SI
   hold      5.2 ps  g_port[2].u_queue.stamp_q[12][3]/QN -> g_port[2].u_queue.older_left_q[50]/SI
   hold      5.3 ps  g_port[0].u_queue.np_head_set_q[3]/QN -> g_port[0].in_head_q[50]/SI
   hold      5.4 ps  g_port[2].u_tracker.alloc_q[1][22]/QN -> g_port[2].u_tracker.writeback_q[45]/SI
   hold      5.4 ps  g_port[0].u_tracker.correct_code[0][47]/QN -> g_port[0].u_tracker.correct_code[0][41]/SI

Every path through a used spare, with its setup slack at SS and its hold
slack at FF (``make eco-paths``):

.. table::

   ====================  =========  ======================  =========  ======================
   Spare                 Setup SS   To                      Hold FF    To
   ====================  =========  ======================  =========  ======================
   spare_02_02_and2_0    +123.5 ps  p0.state_q[0]/D          +56.8 ps  p0.state_q[0]/D
   spare_02_02_bufx4     +247.1 ps  clockgate$_307/SE        +92.5 ps  p0.state_q[0]/D
   spare_02_02_nand2     +123.5 ps  p0.state_q[0]/D          +76.2 ps  p0.state_q[0]/D
   spare_02_03_and2_1    +247.1 ps  clockgate$_307/SE        +92.5 ps  p0.state_q[0]/D
   spare_02_03_and3      +247.1 ps  clockgate$_307/SE        +92.5 ps  p0.state_q[0]/D
   spare_02_03_bufx4     +254.3 ps  clockgate$_307/SE        +57.9 ps  p0.reason_q[0]/D
   spare_02_03_nor2      +254.3 ps  clockgate$_307/SE       +102.2 ps  p0.status_q/D
   spare_02_03_or2       +114.8 ps  p0.status_q/D            +79.3 ps  p0.status_q/D
   spare_03_03_and3      +254.3 ps  clockgate$_307/SE       +111.8 ps  p0.state_q[0]/D
   spare_04_03_ao21      +247.1 ps  clockgate$_307/SE       +188.7 ps  clockgate$_307/SE
   spare_05_02_and2_0    +221.3 ps  clockgate$_696/SE        +73.1 ps  p1.state_q[0]/D
   spare_05_02_and3      +221.3 ps  clockgate$_696/SE        +74.0 ps  p1.state_q[0]/D
   spare_05_02_ao21      +221.3 ps  clockgate$_696/SE       +128.2 ps  clockgate$_696/SE
   spare_05_02_bufx4     +221.3 ps  clockgate$_696/SE       +107.6 ps  p1.reason_ext_q[0]/D
   spare_05_02_nor2      +412.6 ps  clockgate$_696/SE        +73.1 ps  p1.state_q[0]/D
   spare_05_02_or2        +77.6 ps  p1.status_q/D            +83.9 ps  p1.status_q/D
   spare_05_03_and2_1    +116.9 ps  p1.state_q[0]/D          +73.1 ps  p1.state_q[0]/D
   spare_05_03_and3      +412.6 ps  clockgate$_696/SE        +73.1 ps  p1.state_q[0]/D
   spare_05_03_ao21       +77.2 ps  p0.reason_ext_q[0]/D     +51.0 ps  p0.reason_q[0]/D
   spare_05_03_ao22      +113.9 ps  p1.reason_q[0]/D         +46.7 ps  p1.reason_ext_q[0]/D
   spare_05_03_bufx4     +247.1 ps  clockgate$_307/SE       +120.6 ps  p0.reason_q[1]/D
   spare_05_03_nand2     +116.9 ps  p1.state_q[0]/D          +73.1 ps  p1.state_q[0]/D
   spare_05_03_or2       +117.5 ps  p0.reason_q[1]/D         +80.5 ps  p0.reason_q[1]/D
   spare_06_02_ao21      +320.9 ps  clockgate$_1085/SE      +128.9 ps  clockgate$_1085/SE
   spare_06_03_and3      +407.6 ps  clockgate$_1085/SE       +73.0 ps  p2.state_q[0]/D
   spare_06_03_ao21       +34.6 ps  p2.reason_q[0]/D         +35.8 ps  p2.reason_ext_q[0]/D
   spare_06_03_ao22       +42.2 ps  p3.reason_q[0]/D         +64.3 ps  p3.reason_ext_q[0]/D
   spare_06_03_bufx4     +251.9 ps  clockgate$_1474/SE      +109.1 ps  p3.reason_q[1]/D
   spare_06_03_or2        +89.9 ps  p1.reason_q[1]/D         +75.8 ps  p1.reason_q[1]/D
   spare_06_07_inv       +682.2 ps  cfg.read_data[16]/D      +47.2 ps  cfg.read_data[16]/D
   spare_06_07_or2       +451.1 ps  cfg.read_data[16]/D      +47.2 ps  cfg.read_data[16]/D
   spare_07_03_and2_1    +320.9 ps  clockgate$_1085/SE       +73.0 ps  p2.state_q[0]/D
   spare_07_03_and3      +320.9 ps  clockgate$_1085/SE       +73.8 ps  p2.status_q/D
   spare_07_03_ao21       +99.4 ps  p3.reason_q[1]/D         +85.0 ps  p3.reason_q[1]/D
   spare_07_03_ao22       +35.8 ps  p2.status_q/D            +73.8 ps  p2.status_q/D
   spare_07_03_bufx4     +320.9 ps  clockgate$_1085/SE      +100.6 ps  p2.reason_q[1]/D
   spare_07_03_nand2     +101.8 ps  p2.state_q[0]/D          +73.0 ps  p2.state_q[0]/D
   spare_07_03_nor2      +407.6 ps  clockgate$_1085/SE       +73.0 ps  p2.state_q[0]/D
   spare_07_03_oa21       +41.1 ps  p2.state_q[0]/D          +73.0 ps  p2.state_q[0]/D
   spare_07_03_or2        +88.4 ps  p2.reason_q[1]/D         +61.7 ps  p2.reason_q[1]/D
   spare_07_04_or2       +251.9 ps  clockgate$_1474/SE      +183.5 ps  clockgate$_1474/SE
   spare_09_03_and3      +251.9 ps  clockgate$_1474/SE      +100.6 ps  p3.status_q/D
   spare_09_03_bufx4     +251.9 ps  clockgate$_1474/SE       +79.5 ps  p3.status_q/D
   spare_10_03_and2_1    +251.9 ps  clockgate$_1474/SE       +79.5 ps  p3.status_q/D
   spare_10_03_and3      +266.2 ps  clockgate$_1474/SE       +79.5 ps  p3.status_q/D
   spare_10_03_bufx4     +251.9 ps  clockgate$_1474/SE       +64.3 ps  p3.reason_ext_q[0]/D
   spare_10_03_nand2      +95.2 ps  p3.state_q[0]/D         +102.8 ps  p3.state_q[0]/D
   spare_10_03_nor2      +251.9 ps  clockgate$_1474/SE       +93.0 ps  p3.status_q/D
   spare_10_03_oa21       +95.2 ps  p3.state_q[0]/D          +88.2 ps  p3.state_q[0]/D
   spare_10_03_or2       +135.5 ps  p3.status_q/D            +79.5 ps  p3.status_q/D
   ====================  =========  ======================  =========  ======================

The worst setup through a spare is +34.6 ps at SS, into slice 2's
``reason_q[0]`` (release 1.3: +69.3 ps on that path), and the worst hold
through a spare +35.8 ps at FF. The stage's 5 ps hold margin holds at every
sink of every touched net in every mode (+10.5 ps at FF, on a scan input).

4 Bench changes
===============

The bench of release 1.3.1 is release 1.3's ``tb/`` with
``eco/02_trigger_in_flush/tb.patch`` applied. The patch changes the reference
model for the Vendor Header, changes one case of ``enable_off`` whose expects
the new trigger rule reverses, adds one case to the ``release`` run, and
adds three runs (``trigger_flush``, ``trigger_edge`` and ``trigger_reason``)
to the extra bench of
``signoff/dpc_unit_eco2.toml`` and to ``runs.txt``. The twelve runs of
``design.json`` keep their names and plusargs. Line numbers below are those of
the patched files.

The table below lists every changed or added line with its reason.

=================  ===========  ==============================================================
File               Lines        Reason
=================  ===========  ==============================================================
dpc_ref_pkg.sv     19-20        Vendor Header revision 3, 0x01030001 (register 0x144); the
                                model's read value and the checks in ``enable_reset`` and
                                ``release`` take it from this constant
dpc_tb.sv          2874-2880    ``release`` run, case ``trigger_in_flush``: a Software
                                Trigger in the drain (port 0, Trigger Enable 01) and an
                                ``aux_err_trigger`` rise in the walk (port 1, Trigger Enable
                                10) of a flush at 00 contain the port, and a release follows,
                                so that the design's own bench, which binds coverage at a
                                release, reaches the new late-status branch
dpc_tb.sv          3213-3215    comment of ``software_in_uncontained_flush``: Trigger Enable
                                01 and a Software Trigger in one write during a flush at 00
                                now contain the port
dpc_tb.sv          3227         same case: Trigger Status reads reason 11, extension 01
                                (0x27) while the flush still runs
dpc_tb.sv          3230-3232    same case: the flush ends in CONTAINED with status 0x27 and
                                the link down, replacing the check of a flush that ends in
                                LINKDOWN without status
dpc_tb.sv          3234         same case: a status clear releases the slice to LINKDOWN
                                before link up, since the slice is now contained
dpc_tb.sv          3965-3974    new section, triggers during a flush without status: counts
                                of queued and late reads and the Trigger Status value of each
                                reason
dpc_tb.sv          3976-4124    ``flush_with_trigger``: link fall at Trigger Enable 00 with 32
                                reads whose completions race the walk, a Trigger Enable write
                                during the flush, then a Software Trigger or an
                                ``aux_err_trigger`` rise in the drain (held by 24 queued reads
                                and a stalled header stream) or in the walk; checks status and
                                reason during the flush, one completion per request, CONTAINED
                                with the link held, ``aux_contained``, release on status clear,
                                or with Trigger Enable 00 a flush that ends in LINKDOWN and
                                then RUN
dpc_tb.sv          4126-4172    run ``trigger_flush``: cases ``drain_software``,
                                ``walk_software``, ``drain_error``, ``walk_error``,
                                ``software_at_00`` and ``error_at_00``
dpc_tb.sv          4174-4195    new section, triggers around the end of a flush: the flush of
                                ``ecc_edge`` with sixteen more reads and a stalled header
                                stream, so that F follows the stall's release R and can be put
                                on any edge; Software Trigger decision at A+4 (interface
                                specification, section 6.4); calibrated lags
dpc_tb.sv          4197-4201    case names ``software_m3`` to ``software_p2`` and
                                ``error_m3`` to ``error_p2``
dpc_tb.sv          4203-4380    ``trigger_step``: one flush after a fresh reset with a
                                Software Trigger, an ``aux_err_trigger`` rise and an upset
                                word at chosen edges from F, a probe read at one edge, and
                                the flush end, second flush, ``aux_contained`` and end state
                                measured
dpc_tb.sv          4382-4391    ``trigger_expected``: state and Trigger Status at F + offset by
                                the edge table of interface section 6.5
dpc_tb.sv          4393-4437    ``trigger_calibration``: F against R, the Software Trigger's
                                decision edge (held to A+4) and the upset word's lag, each from
                                a second flush in LINKDOWN, as ``ecc_edge`` calibrates
dpc_tb.sv          4439-4456    ``software_edge_case``: Software Trigger at F-3 to F+2; end
                                state and second flush checked (no read can be accepted within
                                seven edges of the write)
dpc_tb.sv          4458-4506    ``error_edge_case``: ``aux_err_trigger`` with c3 at F-3 to F+2,
                                state and status read at every edge of the window; the outcome
                                of c3 or c4 is accepted, which differs in class only at c3 = F
dpc_tb.sv          4508-4524    ``error_calibration``: a rise after F starts the second flush at
                                c3 or c4
dpc_tb.sv          4526-4541    run ``trigger_edge``
dpc_tb.sv          4543-4565    new section and ``reason_case``: triggers at chosen edges of a
                                flush without status, or of one with status, and the reason at
                                its end
dpc_tb.sv          4567-4584    run ``trigger_reason``: ``error_and_software``,
                                ``software_and_ecc`` and ``error_and_ecc`` at one edge (order
                                ``aux_err_trigger``, Software Trigger, ECC error);
                                ``ecc_then_software``, ``error_then_software``,
                                ``software_then_error`` and ``link_then_triggers`` keep the
                                first reason
dpc_tb.sv          4585-4586    blank line and section rule before the run control
dpc_tb.sv          4699-4701    the three new tests in the run control
=================  ===========  ==============================================================

The three runs added to the extra bench, in this order after release 1.3's
eight, are listed below.

==================================  ==================================================
Run                                 Cases
==================================  ==================================================
``+test=trigger_flush +seed=29``    6: drain and walk for each trigger, both at 00
``+test=trigger_edge +seed=31``     15: three calibrations, each trigger at F-3 to F+2
``+test=trigger_reason +seed=33``   10: three calibrations, three pairs at one edge,
                                    four later triggers that keep the first reason
==================================  ==================================================

5 DRC windows
=============

The ECO changed shapes in 46 of the die's 345 windows (``make
eco-windows``; a window is changed where the drawn shapes of any layer
differ between release 1.3's and 1.3.1's GDS). Sign-off's drc check ran on
the layout with seeds 1 to 13, 15 and 17, each with its own ``--out``
(``make eco-drc-seeds``, three threads, beside other work), besides the
whole run of the clean build. All 16 draws passed, and they read 43 of the
46 windows. Seed 19 was stopped unfinished to leave the machine idle for CI,
and no draw ran after it, so the 30-draw bound was not reached. The three
windows left unread lie mostly over a slice's queue RAM:

=============  ==================  ===============================
Window         Lower left (um)     Over a RAM
=============  ==================  ===============================
(8, 6)         77.99, 56.38        78%, slice 1's queue RAM
(14, 6)        136.47, 56.38       80%, slice 2's queue RAM
(19, 5)        185.22, 46.98       39%, slice 3's queue RAM
=============  ==================  ===============================

Window (14, 6) was among the 13 windows of release 1.3 that 30 draws never
read (run 23). The router's DRC report of the ECO route is empty.

6 CI
====

The release commit was cloned once more, and CI ran there as on a landing
(``.ci/run`` with an empty ``HOME``) with the machine otherwise idle.
The lines of ``scripts/ci.sh`` as written, in seconds from the step's start:

.. code-block:: text

   PASS  eco_sources  1 s
   PASS  bench  20 s
   PASS  tracker_unit  1 s
   PASS  flow  640 s
   PASS  flow_gate  23 s
   PASS  early  608 s
   PASS  floorplan  1 s
   PASS  equivalence  69 s
   PASS  metal_eco  678 s, with its equivalence proof

The function checks on ``dpc_unit_eco2`` run beside these steps from the
start. Their report read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 2130 s
   PASS  coverage     3 of 3 items passed, 2134 s
   PASS  mutants      2 of 2 items passed, 3308 s
   PASS  function  3310 s from the start, beside the steps above
   10 passed, 0 failed

CI passed 10 of 10 steps in 3,315 s (55.3 min) and so misses the 30-minute
aim. The bench and coverage builds of the
patched design took until 1,260 s (their first runs started 21 minutes in),
with the flow's 8 threads and then the early check's and the stage's 4 each
beside them; release 1.3's CI, with the same function lane and no ECO
beside it, took 1,350 s in all (run 23). The lane is the cause: the steps
beside it ended by 1,400 s. Giving the function checks the machine once the
flow is done, or running the metal-only stage after them, are the next
changes to try; neither has been run.
