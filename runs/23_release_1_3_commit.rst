=====================================================
Run 23: Release commit of 1.3, CI beside the flow
=====================================================

Run 22's CI took 2,405 s on an idle machine, over the 30-minute aim, with
the function checks and the flow one after the other. Commit ``9f446ff``
runs sign-off's function checks in the background beside the flow
(``scripts/ci.sh``, 7 and 8 threads); it changes nothing else, and it is the
release commit of 1.3. This run is on a new machine of the same kind as run
22's, which stopped after run 22.

1 CI
====

A fresh clone of ``9f446ff`` ran ``.ci/run`` with an empty ``HOME`` and the
machine otherwise idle. Every step passed, in 1,354 s (22.6 min) from the
package install to the last line:

.. code-block:: text

   PASS  bench  16 s
   PASS  tracker_unit  1 s
   PASS  flow  721 s
   PASS  flow_gate  24 s
   PASS  early  390 s
   PASS  floorplan  1 s
   PASS  equivalence  69 s
   PASS  function  1350 s from the start, beside the steps above

   8 passed, 0 failed

The flow's final DEF is byte for byte run 20's (sha256 ``3845828a...``).
The script's new branch for a failing function step was seen to fail once,
with a stand-in ``signoff`` command that exits 1: the step was reported as
FAIL with the last lines of its log, and the script exited 1.

2 Clean build
=============

``make signoff`` on another fresh clone of ``9f446ff`` with an empty build
folder took 7,670 s, with DRC draws beside it (section 3). The final
DEF and netlist are byte for byte those of runs 20 and 22 (DEF sha256
``3845828a...``, netlist ``52b812a3...``), and the sign-off run gave the
same verdict and figures as run 22:

.. code-block:: text

   figures: ... synth_cells=86510 die_area_um2=31600 core_area_um2=30816 cell_area_um2=18862
     wire_length_um=7.1943e+05 power_mw=117.04 period_ns=0.952 setup_slack_ns=0.042849
     hold_slack_ns=0.004538 timed_endpoints=1.5649e+05 exceptions=22 excepted_endpoints=322
   SIGNOFF PASS dpc_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The parts after the sign-off run reported these lines, as in run 22; as
there, the bench in the four-state simulator (20 runs, none failed) and the
equivalence proof (exit 0 and its PASS line) are told rather than quoted,
since their lines name tools:

.. code-block:: text

   bench verilator: 20 runs, 0 failed
   PASS ECC revert check, 4 variants
   clock_slew_ps 35.8 PASS
   clock_skew_ps 36.5 PASS
   slvt_share_pct 6.8 PASS
   idle_power_ratio_pct 5.5 PASS
   x_check_unknown_cycles 0 PASS
   scan_shift_errors 0 PASS
   spare_flops 194 left out, 0 faults, 1825 other spare cells PASS
   eco_scope PASS 26 of 26999 points differ, 26 expected, 0 unexpected, 0 missing, 0 undecided, 33 s
   boundary PASS 0 rows differ of 3466, build/flow/6_final.def against signoff/boundary_release_1_2.txt
   spare cells: 2019 in 96 groups and 3 aux cells
   greatest Manhattan distance to a group centre: 28.1 um at (223.07, 101.79)
   sites beyond 20 um: 13973 (0.78%)
   hand-off in build/handoff: PASS
   readback gds_ram_layout         FAIL  cell fakeregfile_128x64 holds 0 shapes on its LEF layers M1 M2 M3 M4, ...
   readback FAIL

Every other readback item passed, among them the three Liberty views. Each
view is written in a session that loads its own corner alone, and the fast
view carries the fast corner's delays: the clock-to-output arc of
``cfg_cpl_valid`` opens its rise table at 322.6 ps in the SS view, 240.7 ps in
the TT view and 195.7 ps in the FF view (first entry of each table, read from
the views of this build).

3 DRC windows
=============

Sign-off's DRC check reads 69 of the die's 345 windows of about 10 um in
each run, and each ``--seed`` draws others. Run 22 recorded seeds 0 to 11 on
the earlier machine. On this build's layout (the CI clone of ``9f446ff``,
byte for byte run 22's), seeds 12 to 29 ran as the eighteen further draws,
and seeds 0 to 11 ran again so that one list covers all thirty. Each ran
``signoff run signoff/dpc_unit.toml --only drc --seed N`` with its own
``--out``, beside the clean build: seeds 0 to 3, 12 to 20, 26 and 27 through
``make drc-seeds`` with 4 threads, 21 to 25, 28 and 29 with 3, and 4 to 11
with 5 from a queue that kept the draws within the machine's cores. A draw took
633 to 1,408 s. The whole sign-off run of section 2 draws the same windows as
seed 0. Every draw passed.

``make drc-windows`` first placed a window by its V1 shapes, and one window
of seed 13, mostly over a RAM, had V1 shapes only along its edge and was
counted in its neighbour. The script now places a window by the box around
its vias on V1 to V7, which the supply grid puts over the RAMs too, and fails
on a window whose vias span under half a window; a made-up window with one
0.4 um via failed it. Seeds 0 to 11 then read 299 windows, where run 22's
list, made the earlier way, gave 298.

=====  =====  ===========  ===================
Seed   drc    New windows  Windows read in all
=====  =====  ===========  ===================
0      pass   69           69
1      pass   54           123
2      pass   39           162
3      pass   38           200
4      pass   25           225
5      pass   15           240
6      pass   13           253
7      pass   12           265
8      pass   10           275
9      pass   7            282
10     pass   9            291
11     pass   8            299
12     pass   5            304
13     pass   6            310
14     pass   1            311
15     pass   5            316
16     pass   1            317
17     pass   2            319
18     pass   2            321
19     pass   2            323
20     pass   2            325
21     pass   2            327
22     pass   1            328
23     pass   2            330
24     pass   0            330
25     pass   0            330
26     pass   0            330
27     pass   0            330
28     pass   1            331
29     pass   1            332
=====  =====  ===========  ===================

After thirty draws, 332 of the 345 windows have been read, all clean, and 13
stay unread (column, row, from the south-west corner): (0,9) (6,11) (10,9)
(10,11) (12,11) (14,4) (14,5) (14,6) (16,9) (16,10) (16,11) (20,6) (22,10).
By the final DEF's RAM placements (read once for this record, not a committed
check), each of the 13 lies 47 to 86% over one of eight RAMs, which the GDS
holds as their LEF pins only. The router's own check reports no marker.

4 Records tools after the release commit
========================================

Two changes after ``9f446ff`` touch no built file. The DRC window list
places a window by its vias on V1 to V7 (section 3). The equivalence
wrapper's verdict line now reads ``equivalence_exit`` in place of a line that
named the tool, and the spare cases, which read it, follow: ``make
spare-cases`` on this build then passed all three cases (plain spares pass
both checks; a spare whose D comes from logic, and one whose output drives
logic, are refused by both on the spare named).

5 Open
======

* 13 DRC windows are unread after thirty draws, each mostly over a RAM
  (section 3).
* Every other open point of run 22 stands: six of the twelve new ECC cases
  pass on release 1.2's RTL, as the rules that they check are release 1.2's
  too, and each fails on a variant of the new rule; the hand-off GDS holds
  each RAM as an empty cell; hold at FF keeps +4.5 ps; the two power targets
  of release 1.1 stay open.
