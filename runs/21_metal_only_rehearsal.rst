================================================
Run 21: Metal-only ECO rehearsal on release 1.3
================================================

The metal-only ECO stage (``make metal-eco``, ``flow/eco_metal.tcl``) was
rehearsed once on a copy of the release 1.3 layout of run 20 (final DEF
sha256 ``3845828a...``, the same layout that the release build gives). The
change is release 1.1's rule for the DPC Software Trigger, which acts at
every Trigger Enable value (``eco/rehearsal_software_trigger/rtl.patch``):
the ``sw_trigger`` register of each of the four slices loses its enable
term. The rehearsal is not released, and its database stays under
``build/eco_rehearsal_software_trigger``.

1 Stage
=======

The stage synthesizes the patched RTL with the release script, finds the
changed register inputs and their cones as the all-layer ECO does
(``scripts/eco_cones.py``), maps each cone onto the masters that have free
spares (``tools/spare_map.tcl``), and gives each mapped cell the nearest free
spare of its master within 20 um of its pins (``scripts/eco_spares.py``).
The layout session takes the spares' inputs off their tie nets, connects the
cones, buffers slew misses with spare buffers at the net's driver, and routes
only the touched nets: incremental global route, the wires of each touched
net destroyed, then the router held to metal bridges for antennas. It
refuses to write a database in which a cell was added, removed or moved;
``make metal-eco-case`` moves one cell in a copy and is refused.

The first mapping left five new nets at 84 to 213 ps of slew: an x1 spare
cannot drive from one group to the next (20 to 54 um) within the 75 ps
limit. Cone inputs now tap a buffered copy of their net where one lies
nearer, and slew buffers stand by the driver, after which four nets needed a
buffer, each the BUFx4 of its own group.

2 Result
========

Four register inputs changed (``u_cfg.sw_trigger[0..3]``). Their cones took
eight spares, and slew repair four more:

=============  =======  =======  =======  =======  =====
Spare master   Slice 0  Slice 1  Slice 2  Slice 3  Total
=============  =======  =======  =======  =======  =====
AND3x1         0        2        2        0        4
AND2x2         0        0        1        0        1
NOR2x1         0        0        2        0        2
INVx1          0        0        1        0        1
BUFx4          0        1        3        0        4
=============  =======  =======  =======  =======  =====

Slices are counted by place. The four ``sw_trigger`` registers belong to the
four ports but sit together in the configuration logic at x 106 to 115 um,
so the spares used lie in slices 1 and 2. No kind ran out within 20 um of its
cone. The longest new net is 54.3 um (a slew buffer's output to five loads);
34 nets were routed again, 12 of them new, and the nearest spare stood 9.1
to 28.9 um from the place that the mapping asked for.

Timing through the spares, extracted, in the layout tool's reading: setup at
SS +319.8 ps or more, hold at SS +181.2 ps or more and hold at FF +86.7 ps or
more. The whole layout reads +40.1 ps of setup and +5.2 ps of hold before
and after. The project's equivalence proof of the ECO netlist against the
patched RTL passed, and its next-state comparison found exactly the four
expected registers of 26,999 points.

3 Sign-off
==========

``signoff run signoff/dpc_unit_rehearsal.toml --only
frozen,equiv,rtl,routing,slack,electrical -j 4 --out build/signoff/rehearsal``,
with ``[frozen]`` start = the release 1.3 final DEF and keep =
``base_layers``, ``pins`` and ``outline``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PARTIAL dpc_unit_rehearsal (not signed off): 6 passed

=====================  =========
Figure                 Value
=====================  =========
cells_added            0
cells_removed          0
cells_moved            0
cells_resized          0
nets_rerouted          35
setup slack, func SS   +42.9 ps
hold slack, FF         +4.5 ps
=====================  =========

The frozen check counts 35 rerouted nets where the stage counts 34: the
router jogged one untouched neighbour (``net171657``, near 103.8, 76.0 um).
The rtl check rests 146 of 75,481 points on random runs, as on the release
layout. The bench was not run on the rehearsal patch, whose rule the release
1.3 bench rejects by design.

4 Open
======

* Spare flip-flops cannot yet be used: a change that needs a new register
  stops the mapping by name.
* An x1 spare cannot carry a net between groups within the slew limit
  alone, so a larger change leans on the group's BUFx4 and BUFx2 cells.
