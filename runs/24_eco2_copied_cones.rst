=======================================================
Run 24: Release 1.3.1 ECO with the copied cones, failed
=======================================================

The first two runs of release 1.3.1's metal-only ECO took the change as the
metal-only stage of release 1.3 takes any change: the patched RTL
(``eco/02_trigger_in_flush/rtl.patch``) is synthesized by the release
script, the cone finder (``scripts/eco_cones.py``) copies the fan-in cone of
every changed register input from the new netlist until it meets a net that
the layout has too, the cones are mapped onto the free spare kinds, and each
mapped cell takes the nearest free spare. The start is release 1.3's final
layout, rebuilt from its commit and held to its digests (final DEF
``3845828a...``, netlist ``52b812a3...``, the figures of run 22).

1 Constant register input
=========================

The first run stopped in the mapping. Its sink list named
``reason_ext_q[1]`` of each slice, whose D input is the constant 0 in both
netlists (the extension never takes bit 1), and the mapping cannot map a cone
that is a constant. The bit changes only through the enable of its clock
gate, which the finder sees by itself, so it left the sink list.

The same run copied the D inputs of ``recheck_index_q[0..4]`` of slice 0's
tracker, which the patch does not touch. Those registers load only while
their clock gate is open, and the two syntheses filled the D input's
don't-care values under a closed gate in different ways. The finder now
compares a register input behind a clock gate only where the new gate's
enable is high (65,536 patterns), and lists such inputs as masked.

2 Cones as synthesis gives them
===============================

The second run took 25 register inputs (the status, reason and extension
bits and ``state_q[0]`` of each slice, the four clock-gate enables of those
registers and ``u_cfg.read_data[16]``) and 159 copied cells. Synthesis of the
patched RTL restructures the whole slice control, so the copied cones ran
back to the RAM's error check, and the mapped cones took 182 spares:

.. code-block:: text

   cells          376325 at the start, 376325 at the end, none added, removed or moved
   register inputs moved  25
   nets rerouted  544 (278 new)
   hold buffers and slew buffers  96
   hold misses left  0, slew misses left  27
   worst hold     5.2 ps before, 5.2 ps after (func mode, every corner)
   worst setup    40.1 ps before, -351.7 ps after (func mode, every corner)

The stage's own reading, func mode, every corner, before and after:

=====================================  ===========  ==========
Figure                                 Release 1.3  Run 24
=====================================  ===========  ==========
spares used by the cones               0            182
spare repair buffers                   0            96
nets routed again                      0            544
slew misses over 75 ps                 0            27
worst setup                            +40.1 ps     -351.7 ps
worst hold                             +5.2 ps      +5.2 ps
=====================================  ===========  ==========

Each x1 spare on these chains adds 40 to 60 ps with its wire, and several of
them lie on the paths from the RAMs' read data through the error check,
which had 70 to 150 ps of slack in release 1.3. The fix (run 25) writes the
changed inputs by hand as the old net corrected by one term, so that every
old path passes one spare gate.

Neither run was signed off, and neither layout is kept.
