==================================
Run 28: Clean build, release 1.4
==================================

Release 1.4 is a new layout of the RTL with four repairs of release 1.3.1:
the Vendor Capability Header value, a clear of DPC Trigger Status taken while
the tracker's result buffer still held descriptors from before the trigger,
``fabricP_eg_np_ready`` left high in CONTAINED and LINKDOWN while the answer
buffer was full, and two aux flip-flops sampling the aux reset (DPC Unit
Design Review, section 7). The repairs would need new cells in the port
slices, a new flip-flop in ``dpc_aux`` and a changed reset value of a
register, and the metal-only stage cannot use a spare flip-flop, so the block
was laid out again from the RTL. The working tree's first layout of the
repaired RTL gave +43.3 ps setup and +2.7 ps hold after detailed routing
and +5.1 ps hold after the final ECO stage, in the layout tool's reading; sign-off's crossings
check on it asked for ``aux_contained`` to be listed once ``aux_rst_n`` was
named as an asynchronous crossing, which the configuration then did
(crossings 15 of 15).

A fresh clone of commit ``6c8b9a0`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record`` (10,267 s): synthesis and the layout to GDS,
the whole sign-off run, the bench in both simulators, the revert check of
the new cases, the aux reset unit bench, the project's checks, the
equivalence proof, the boundary check, the spare report and the hand-off
with its readback. Every part passed but the GDS readback's RAM layout item, which fails
as in the earlier releases because the kit ships no layout for
``fakeregfile_128x64`` (``signoff/pending`` lists it), so ``make signoff``
ended with exit 2. The final DEF (sha256 ``63ef7da9...``) and
netlist (``47014b9a...``) are byte for byte those of the working tree's
layout, on which the DRC draws of section 4 ran.

1 Sign-off
==========

The sign-off report ended as follows.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 3188 s
   PASS  rtl          7 of 7 items passed, 3502 s
           note: not a full proof: 140 of 75487 compare points rest on 20000 random cycles
   PASS  clocks       24 of 24 items passed, 5722 s
   PASS  sdc          33 of 33 items passed, 5724 s
   PASS  coverage     3 of 3 items passed, 5873 s
           note: lines: 98.3% by the design's own bench alone, which is what binds at a release
           note: branches: 97.3% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed, 5909 s
   PASS  routing      6 of 6 items passed, 5961 s
   PASS  drc          3 of 3 items passed, 6071 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 6132 s
   PASS  gatesim      24 of 24 items passed, 6141 s
   PASS  mutants      2 of 2 items passed, 6329 s
           note: survivor 10 (all), survivor 16 (all), survivor 102 (control), survivor 105 (control)
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpc_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks by mode and corner, from sign-off's timing reports:

=========  ==========  ==========  ==========
Mode       Setup SS    Hold SS     Hold FF
=========  ==========  ==========  ==========
func       +49.4 ps    +16.5 ps    +4.1 ps
shift      +659.5 ps   +16.5 ps    +4.1 ps
capture    +659.5 ps   +16.5 ps    +4.1 ps
=========  ==========  ==========  ==========

The worst setup path runs from ``fabric2_cpl_ready`` to
``g_port[2].u_port.cpl_entry_q[29]``, the worst hold path at FF from
``g_port[3].u_port.in_head_q[12]`` to the queue RAM's write data. The table
below sets the main figures beside release 1.3.1's clean build.

=========================================  ===========================  ===========================
Figure                                     Release 1.3.1, run 27        Release 1.4, run 28
=========================================  ===========================  ===========================
setup, func, SS                            +41.3 ps                     +49.4 ps
hold, every mode, FF and SS                +4.5 ps, +13.1 ps            +4.1 ps, +16.5 ps
workload power, standard cells, clock      117.04, 36.04, 12.34 mW      117.64, 36.63, 12.71 mW
static IR drop, VDD and VSS                1.04%, 1.02%                 1.04%, 1.02%
coverage, lines and branches               98.59%, 97.52%               98.60%, 97.56%
coverage by the design's own bench alone   98.3%, 97.3%                 98.3%, 97.3%
mutants, all modules and control           28 of 30, 18 of 20           28 of 30, 18 of 20
synthesized cells                          85,654                       86,464
cell area                                  --                           19,288 um2
wire length                                720,598 um                   739,013 um
=========================================  ===========================  ===========================

2 Project checks
================

The parts of ``make signoff`` after the sign-off run reported these lines.
Two more are told here rather than quoted, since they name tools: the bench
in the four-state simulator passed 25 runs with none failed, and the
equivalence proof ended with exit 0 and its PASS line.

.. code-block:: text

   bench verilator: 25 runs, 0 failed
   release_1.4                    25 runs, all pass
   release_1.3.1                  release(clear_hold_3,np_stall_contained_1) enable_reset(vendor_header)
                                  clear_hold(clear_hold_2,...,clear_hold_9) np_stall(np_stall_contained_2,np_stall_linkdown_0)
   vendor_cap_version_high        enable_reset(vendor_header) release(-)
   release_counts_pending_only    clear_hold(clear_hold_2,...,clear_hold_9) release(clear_hold_3)
   np_ready_high_when_answering   np_stall(np_stall_contained_2,np_stall_linkdown_0) release(np_stall_contained_1)
   PASS release 1.4 revert check, 4 variants
   samples aux_rst: aux_contained (4 bits)
   samples aux_rst: reset_delayed (1 bit)
   AUX RESET PASS: 3 run(s) on /work/rel18/rtl
   samples aux_rst: aux_contained (4 bits)
   samples aux_rst: ready_level (1 bit)
   samples aux_rst: ready_stage (1 bit)
   samples aux_rst: reset_delayed (1 bit)
   AUX RESET FAIL flop ready_level skew ready_late: 48 link falls, 0 error rises from the aux reset alone
   expected failure seen in 3 of 3 run(s) on /work/rel18/build/aux_reset_unit/release_1_3_1/rtl
   clock_slew_ps 37.2 PASS
   clock_skew_ps 42.0 PASS
   clock_trunk_low_um 0.0 PASS
   slvt_share_pct 6.6 PASS
   idle_power_ratio_pct 5.9 PASS
   x_check_unknown_cycles 0 PASS
   scan_chains 24376 flops on 16 chains
   scan_shift_errors 0 PASS
   spare_flops 194 left out, 0 faults, 1825 other spare cells PASS
   equivalence_exit 0 PASS
   boundary PASS 0 rows differ of 3466, build/flow/6_final.def against signoff/boundary_release_1_2.txt
   greatest Manhattan distance to a group centre: 28.1 um at (223.07, 101.79)
   sites beyond 20 um: 13973 (0.78%)
   hand-off in build/handoff: PASS
   readback gds_ram_layout         FAIL  cell fakeregfile_128x64 holds 0 shapes on its LEF layers M1 M2 M3 M4
   readback FAIL

The hand-off reports of release 1.4 against release 1.3.1's (DPC Unit
Integration Notes, section 11.2): ``core_clk`` insertion at SS without
derates, mean 267.3 against 245.9 ps, earliest and latest 245.8 and 287.7
against 228.6 and 265.1 ps; skew over every ``core_clk`` sink 42.0 against
36.6 ps; static IR drop in sign-off's reading 1.04% on VDD and 1.02% on VSS
in both. The new tree is about 21 ps longer, so the budget reference moves
and a chip balanced to release 1.3.1 balances again.

The revert check runs every new and changed case on release 1.3.1's RTL
(from commit ``77f8a9f``) and on the tree's RTL with one repair taken back
at a time. Each repair's variant fails exactly its own cases, and
``clear_hold_10``, with ten posted requests ahead of the read's completion,
passes on every RTL as a control, because that completion is still queued at
the trigger. The check failed as it must with release 1.4's RTL in the place
of release 1.3.1's (``--old current``, 15 problems, working tree). The aux
reset unit bench finds the flip-flops whose inputs see the aux reset from
the RTL, delays each in turn by one aux edge with each synchronizer skew,
and passes on release 1.4. On release 1.3.1's ``dpc_aux`` it fails with
``ready_level`` late and the ready synchronizer one core edge behind the
link synchronizer, at every clock offset, as the fault describes.

3 Testbench changes
===================

The testbench is not locked for this release. Every line changed against
release 1.3.1's bench (commit ``77f8a9f``) is listed below with its reason.

==================================  ==============================================  ==========================================
Place (release 1.4's lines)         Change                                          Reason
==================================  ==============================================  ==========================================
``dpc_ref_pkg.sv`` 19-20            Vendor Header revision 3 to 4, 0x01030001 to    the release's revision
                                    0x01040001
``dpc_ref_pkg.sv`` 742              model's 0x140 value 0x0010000B to 0x0001000B    F1, the model carried the RTL's slip
``dpc_tb.sv`` 22-23                 ``NP_STALL_CYCLES`` (3000), ``EG_LOW_BOUND``    F3 case: stall length and the bound of
                                    (8) added                                       a low ``fabricP_eg_ready``
``dpc_tb.sv`` 31                    ``AUX_TRIGGER_EDGE`` 6 to 7                     F4 repair: every aux-side reset step
                                                                                    comes one aux edge later (Interface 8)
``dpc_tb.sv`` 309-313               monitor state ``stall_watch``, ``eg_low_run``,  F3 case
                                    ``eg_low_worst``, ``np_low_cycles``
``dpc_tb.sv`` 339-351               monitor of ``fabricP_eg_ready`` and             F3 case: at most 8 low cycles in a
                                    ``fabricP_eg_np_ready`` during a stall          stall, np_ready seen low
``dpc_tb.sv`` 2239                  one wait of ``AUX_TRIGGER_EDGE`` aux edges      F4 repair: the aux side leaves reset one
                                    after a core reset inside an aux reset          aux edge later
``dpc_tb.sv`` 2670, 3015            Vendor Capability Header expects 0x0010000B to  F1
                                    0x0001000B
``dpc_tb.sv`` 2904-2907             ``clear_hold_case(2, 3)`` and                   short forms of F2 and F3 in the release
                                    ``np_stall_case(1, 0, 400)`` in the release     run, so that the design's own bench
                                    run                                             reaches the new logic
``dpc_tb.sv`` 4613-4756             tasks ``clear_hold_case``,                      F2 and F3 cases, new runs
                                    ``test_clear_hold``, ``np_stall_case`` and      ``clear_hold`` and ``np_stall``
                                    ``test_np_stall``
``dpc_tb.sv`` 4816-4819             reset of the four monitor arrays per run        F3 case
``dpc_tb.sv`` 4878-4879             dispatch of ``clear_hold`` and ``np_stall``     new runs
==================================  ==============================================  ==========================================

No check of the bench was removed or loosened. The ``aux_reset`` run keeps
its checks and passes on both release 1.3.1 and release 1.4, since the
edge it waits for moves with the documented edges. The new runs take about
a second each; all design.json runs together take about 10 s.

4 DRC windows
=============

The whole sign-off run, seeds 1 to 4 (``make drc-seeds`` on the working
tree's layout, whose DEF and netlist are byte for byte this build's) and
seeds 5 to 8 (sign-off commands with ``--only drc`` in the clean build's
clone) were clean and read these windows (``scripts/drc_windows.py`` on the
clean build's DEF):

.. code-block:: text

   run /work/rel18/build/signoff/dpc_unit: drc pass, 69 windows, 69 not read before, 69 read in all
   run build/signoff/drc_seed1: drc pass, 69 windows, 52 not read before, 121 read in all
   run build/signoff/drc_seed2: drc pass, 69 windows, 39 not read before, 160 read in all
   run build/signoff/drc_seed3: drc pass, 69 windows, 34 not read before, 194 read in all
   run build/signoff/drc_seed4: drc pass, 69 windows, 27 not read before, 221 read in all
   run /work/rel18/build/signoff/drc_seed5: drc pass, 69 windows, 16 not read before, 237 read in all
   run /work/rel18/build/signoff/drc_seed6: drc pass, 69 windows, 16 not read before, 253 read in all
   run /work/rel18/build/signoff/drc_seed7: drc pass, 69 windows, 12 not read before, 265 read in all
   run /work/rel18/build/signoff/drc_seed8: drc pass, 69 windows, 12 not read before, 277 read in all
   drc_windows_unread 68 of 345 FAIL

Nine draws read 277 of the 345 windows, all clean; 68 stay unread, and the
30-draw bound was not reached. Seeds 5 to 8 first ran as two ``make
drc-seeds`` side by side in the working tree. The two commands raced on the
stage keys (each ``mv`` of a new key found the other's already moved) and
both laid the block out again in the same folder, so they were stopped and
their draws were run again as plain sign-off commands in the clean build's
clone.

5 CI
====

A fresh clone of commit ``442387f`` ran CI as on a landing (``.ci/run`` with
an empty ``HOME``). Its build files differ from ``6c8b9a0``'s only in moving
release 1.3's ECC revert check out of the build. The machine was not idle:
the last parts of the clean build's ``make signoff`` (the Verilator bench,
the project's checks and the hand-off, up to 8 threads) ran beside it for
its first 46 minutes. The flow's final DEF and netlist were byte for byte
those of the clean build.

.. code-block:: text

   PASS  bench  21 s
   PASS  aux_reset_unit  1 s
   PASS  tracker_unit  0 s
   PASS  flow  674 s
   PASS  flow_gate  23 s
   PASS  early  329 s
   PASS  floorplan  0 s
   PASS  equivalence  67 s
   PASS  function  3475 s from the start, beside the steps above
   9 passed, 0 failed

The function checks' report read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 2413 s
   PASS  mutants      2 of 2 items passed, 2870 s
   PASS  coverage     3 of 3 items passed, 3473 s

CI passed 9 of 9 steps in 3,478 s (58.0 min) and misses the 30-minute aim.
The steps beside the function checks ended by 1,115 s. The function lane is
the cause: sign-off's Verilator builds of the bench spend most of their time
compiling one large generated C++ file. In the working tree's ``make
bench-verilator`` one compiler process ran for over 24 minutes, and the
target took 30.5 minutes for its build and 25 runs of about a second each. The bench has grown with each
release's cases; release 1.3's lane took 1,210 s alone (run 22). Splitting
the bench's largest procedures so that the generated code compiles in
parallel is the next change to try; it has not been run.
