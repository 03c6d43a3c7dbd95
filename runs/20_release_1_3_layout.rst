=================================================
Run 20: Release 1.3 layout with spare cells
=================================================

Release 1.3 is a base-layer revision. ``rtl/`` is release 1.1's RTL with the
release 1.2 patch applied (commit ``3c30c11``) and the ECC rule of a flush
without status and the Vendor Header revision 2 added (``c1c330b``). The
layout is rebuilt from synthesis with the flow of release 1.1, a new spare
cell stage, and the pins of release 1.2 held from its boundary table. This
record covers the layout runs that decided the flow's settings, the one-time
logic checks on the first placed database with spares, and the layout that
the release is built from. Every run used 8 threads.

1 Spare cells
=============

``flow/spares.tcl`` runs in the scan stage, after the swap to scan
flip-flops and before the first global placement. It places 96 groups on a
12 by 8 grid (18.50 by 17.35 um pitch) over the core, each at the nearest
place within 40 rows that holds the whole group on two rows clear of fixed
cells, macros with their 1.08 um halo and the RAM pin strips. A group that
would cross a CAM region's edge moves on, and one that lands inside a region
joins its fence. No grid point lies inside a CAM region (the regions lie
between the grid's sixth and seventh rows), so every group stands outside
the fences. Thirty-two groups moved off their grid point, by 1.8 to 13.1 um,
beside the way and queue RAMs. The two aux-clock spare flops and their tie
cell are placed after the first global placement, at the centre of the 23
aux flops (37.5, 56.7 um).

Each group holds 21 regular-threshold cells: two SDFHx1 flops, INVx1, INVx3,
two BUFx2, BUFx4, HB1xp67, two AND2x2, AND3x1, OR2x2, NAND2x1, NOR2x1,
AO21x1, OA21x2, AO22x1, AOI22x1, XOR2x1, TIELOx1 and TIEHIx1. Every logic
input and each flop's D is on the group's tie-low cell, and logic outputs
are open. The logic cells and tie cells are fixed and ``dont_touch``; the
flops are fixed but left free of ``dont_touch``, since the tree builder stops
on a ``dont_touch`` sink, and placement's sizing and threshold loops pass
them by. The flops clock from ``core_clk``'s ungated branch as ordinary sinks
(24,376 sinks for the tree against 24,184), and the chains take them by
location: chains 0 to 13 hold 1,624 flops, chain 14 holds 1,614 and the aux
chain 25.

``make spare-report`` (``scripts/spare_report.py``) on the final DEF:

.. code-block:: text

   spare cells: 2019 in 96 groups and 3 aux cells
   slice    and2   and3   ao21   ao22  aoi22    buf  bufx4   flop   hold    inv  invx3  nand2   nor2   oa21    or2  tiehi  tielo   xor2    all
   0          48     24     24     24     24     48     24     50     24     24     24     24     24     24     24     24     25     24    507
   1          48     24     24     24     24     48     24     48     24     24     24     24     24     24     24     24     24     24    504
   2          48     24     24     24     24     48     24     48     24     24     24     24     24     24     24     24     24     24    504
   3          48     24     24     24     24     48     24     48     24     24     24     24     24     24     24     24     24     24    504
   standard-cell sites: 1802348
   greatest Manhattan distance to a group centre: 28.1 um at (223.07, 101.79)
   sites beyond 20 um: 13973 (0.78%)

The spares are 1.8% of the layout's cells (2,019 of 114,791, fill aside) and
1.0% of its cell area (231.7 of 22,399.1 um2), since the mix is of small
cells. The sites beyond 20 um lie along the east and west core edges beside
the way RAMs, where the RAMs and their halos keep groups away. Every group
is marked in the README picture (``runs/layout.png``).

2 Runs that set the flow
========================

Five layouts were built before the release layout. The table gives for each
the repair cells (``make cell-kinds``), the worst clock slew at SS (the
project's check, func mode) and the boundary check against release 1.2.

==================================  =======  ==========  ===========  ==========================
Layout                              Repair   Clock slew  Boundary     Change for the next
==================================  =======  ==========  ===========  ==========================
first with spares (``e4d1146``)     21,738   40.3 ps     1,576 pins   tree stage's sizing pass
                                                         moved        keeps its buffers
tree sizing pass fixed              18,567   --          moved        pins from release 1.2's
                                                                      table
pins held                           23,439   39.8 ps     0 rows       placement's sizing pass
                                                                      keeps its buffers
placement sizing pass fixed         16,113   40.0 ps     0 rows       RTL clock gates sized
                                                                      with the tree
release layout (``0d0d00d``)        16,191   35.8 ps     0 rows       --
==================================  =======  ==========  ===========  ==========================

The repair passes that size first (``repair_timing -skip_buffering``) took a
rebuffering step on the new netlist that release 1.1's passes had taken
back: at the tree stage it removed 1,257 buffers and put in 6,042, and at
placement 1,587 and 5,802. ``-skip_buffer_removal`` keeps both passes to
sizing and logic, and the buffering passes after them are unchanged. The
pin placer put 1,576 of the 1,813 pin shapes elsewhere once the netlist
changed, so the floorplan now places every signal pin from the boundary
table written from release 1.2's final DEF (``signoff/boundary_release_1_2.txt``).

The worst clock slew sat at the inputs of two leaf nets. In the first
layout, timing repair had sized seven CAM clock gates up to ICGx8DC after
the tree was built, and one BUFx16f leaf drove all seven at 40.3 ps. The tree
stage now sizes its drivers again after repair and splits a leaf driver at
the largest size that still misses the aim in two. A first try split a
driver that fed further buffers and read 46.1 ps at the twin's input, so
only drivers of clock gates and flops are split. With the pins held, the
worst pin was a RAM read gate of the RTL, an ICGx1 in front of a BUFx12f, at
40.0 ps: the sizing loop now takes the RTL's clock gates with the tree's
buffers, and the release layout reads 35.8 ps. No leaf needed a split in it.

3 Logic checks on the first placed database
===========================================

Sign-off's logic checks were run once on the first placed database with
spares (``4_place.odb`` of ``e4d1146`` written as DEF, with its synthesis
netlist), in a folder of their own and outside CI:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    13 of 13 items passed, 171 s
   PASS  rtl          7 of 7 items passed, 848 s
           note: not a full proof: 145 of 75494 compare points rest on 20000 random cycles

They take the spares without an entry: the structure check lists the tie
outputs among its constant outputs, and the equivalence checks compare with
``scan_en`` at 0, where a spare flop feeds only scan inputs. The run took
14.3 minutes at 4 threads.

4 Release layout
================

The release layout is the flow of commit ``0d0d00d``. The project's checks
and the layout tool's reading after the ECO stage give the figures below,
beside release 1.1's build (run 17).

=============================================  ==================  ================  ================
Figure                                         Bar                 Release 1.3       Release 1.1
=============================================  ==================  ================  ================
insertion below the root gates, mean, SS       174.3 ps            169.7 ps          168.4 ps
insertion below the root gates, latest, SS     196.6 ps            192.0 ps          189.2 ps
whole insertion, mean and latest, SS           reported            273.3, 295.0 ps   273.6, 295.1 ps
whole insertion, mean and latest, FF           reported            172.2, 188.4 ps   --
clock slew, every tree pin, SS                 40 ps               35.8 ps           39.0 ps
skew over every core_clk sink, SS              41.7 ps             36.5 ps           37.3 ps
trunk below M6                                 0 um                0 um              0 um
SLVT share                                     25%                 6.8%              7.0%
repair cells (slew, setup, hold)               20,700              16,191            19,153
setup at SS, func, after the ECO stage         reported            +40.1 ps          +38.3 ps
hold, after the ECO stage                      5 ps margin         +5.2 ps           +5.2 ps
=============================================  ==================  ================  ================

Repair cells by kind: slew and load 11,921, setup buffers 485, setup logic
1,363, hold 2,422. The hold buffers rose from 2,278, mostly on the shift
paths into and out of the spare flops.

5 Sign-off
==========

A whole sign-off run on this layout with ``--record`` renewed the rows of
``dpc_unit`` in ``runs/signoff.csv`` (3,945 s at 8 threads, beside other
work). It ended with ``SIGNOFF PASS dpc_unit: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``: setup +42.8 ps at SS
(func), hold +4.5 ps at FF and +13.1 ps at SS in every mode, 117.04 mW at the
workload, 109,081 placed cells, coverage 98.58% of lines and 97.50% of
branches, mutants 28 of 30 and 18 of 20. The clean build of run 22 gives the
same layout byte for byte.

6 Open
======

* A few standard-cell sites (0.78%) lie over 20 um from a group, along the
  core's east and west edges beside the way RAMs.
* No group lies inside a CAM fence; the CAM's cells reach the groups of the
  grid's sixth and seventh rows, which lie beside the fences.
