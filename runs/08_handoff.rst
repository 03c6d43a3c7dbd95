======================
Run 08: Hand-off views
======================

``make handoff THREADS=4`` gathered the views and reports of the final layout
into ``build/handoff``, and ``make handoff-readback`` read the views back. Both
ran on the layout of run 06 (layout key ``1cb4a4c1990f0b9c``, database
``7_eco.odb``) and rebuilt no stage. The hand-off took 16 minutes, most of it
in the two bench runs and the two reads of the workload dump, and the readback
27 seconds.

In the working checkout make would have rebuilt the layout from the floorplan
on, because commit ``594b0bd`` changed ``flow/floorplan.tcl`` and the later
commits ``c5c7ead`` and ``2176c33`` changed the placement, clock tree, routing
and ECO scripts. The run therefore used an export of commit ``08c2c31``, the
last whose stage inputs match the layout, with the hand-off commits applied.
All stage keys of that export equal those of the layout, and no stage file
changed during the run.

1 Views
=======

The views below were copied from the build. The three parasitics files hold
one extraction, since the kit has one set of extraction rules.

=========================  ============  ===================================
File                       Size (bytes)  Content
=========================  ============  ===================================
``dpc_unit.gds``           166,275,424   layout, RAMs included
``dpc_unit.v``             18,159,499    final netlist
``dpc_unit.lef``           280,451       abstract
``dpc_unit_ss.lib``        3,699,468     timing view, SS
``dpc_unit_tt.lib``        3,765,435     timing view, TT
``dpc_unit_ff.lib``        3,763,815     timing view, FF
``dpc_unit_ss.spef``       121,959,134   parasitics, SS
``dpc_unit_tt.spef``       121,959,134   parasitics, TT
``dpc_unit_ff.spef``       121,959,134   parasitics, FF
``dpc_unit_func.sdc``      791,508       functional constraints
``dpc_unit_shift.sdc``     794,476       shift constraints
``dpc_unit_capture.sdc``   794,476       capture constraints
=========================  ============  ===================================

2 Reports
=========

Each report begins with the mode, the corner and the grade settings read back
from its own session: late cell derate 1.1235 (OCV 1.05 times aging 1.07),
early cell 0.95, nets 1.05 and 0.95, RAM 1.177 and 0.90, and maximum
transition 75 ps on data and 45 ps on clocks. The verdicts are listed below.

==============================  ===========================  =======
Report                          Figure                       Verdict
==============================  ===========================  =======
timing, func SS, TT, FF         setup +24.4, +156.2,         pass
                                +225.4 ps; hold +20.8,
                                +12.4, +6.2 ps
timing, shift and capture SS    hold +2.4 ps                 pass
timing, shift and capture TT    hold +0.7 ps                 pass
timing, shift and capture FF    hold -4.0 ps                 fail
power at TT                     42.12 mW workload, 1.71 mW   pass
                                idle, ratio 4.1%
IR drop at TT                   1.00% VDD, 0.84% VSS         pass
clock slew, every tree pin      40.0 ps                      pass
core clock skew                 33.9 ps                      pass
trunk wire below M6             0 um                         pass
SS Liberty view against layout  750 of 826 outputs differ    fail
                                by more than 10 ps
==============================  ===========================  =======

``make handoff`` therefore ended in FAIL, with these lines:

.. code-block:: text

   FAIL timing shift    FF  setup   845.8 ps  tns     0.0 ps  hold    -4.0 ps  tns    -4.0 ps  limit violators 0  FAIL
   FAIL timing capture  FF  setup   845.8 ps  tns     0.0 ps  hold    -4.0 ps  tns    -4.0 ps  limit violators 0  FAIL
   FAIL liberty_ports inputs 0 outputs 750 FAIL

The hold miss is the path from ``core_rst_n`` to ``u_cfg.reset$_DFF_P_/D``.
Its minimum input delay counts from the register that stands for the mean
clock arrival, 181.5 ps at FF, and the capturing register is clocked at
221.6 ps. Sign-off read +2.5 ps of hold at FF in the shift mode from its own
extraction in run 06, while these reports time the router's extraction. The
difference is not explained yet.

The Liberty comparison times the SS view at the port budgets from the same
register clock arrival as the layout. The input setup arcs agree with the
layout within 0.7 ps. The clock-to-output arcs carry no derate: they equal the
layout's arrivals with the derates removed within 0.6 ps, for example 731.2 ps
against 730.6 ps at ``port3_eg_valid``, where the derated layout gives
816.3 ps. The view so reads up to 66.3 ps more slack at an output budget than
the layout. Writing the views with the derates in those arcs changes the final
stage, which this run was not to rebuild. The DPC Unit Integration Notes
(section 9) ask the chip timing to apply the late derate to them meanwhile.

3 Readback
==========

The abstract and each Liberty view were loaded alone, and the netlist with the
parasitics of all three corners and one mode's constraints in each of three
sessions. All 38 items passed:

* The abstract is 224.208 x 140.940 um with 1,638 signal pins, VDD and VSS,
  and every pin has a shape.
* Each Liberty view loads without error and holds 1,638 pins. Each warns once
  that the 228 fixed completion header bits have no arc.
* The netlist links without a warning of its own. The ports equal the pins of
  the abstract and of each Liberty view.
* Each parasitics file loads without a warning. 911 drivers, the unused carry
  outputs of full adders, have no parasitics and drive no load.
* Every constraint of the three modes matches an object of the netlist.
  ``check_setup`` lists only the 20 unconstrained configuration inputs that
  nothing reads, in the functional mode.

The netlist holds 39,611 fill cells of the LVT and SLVT flavours, which have no
timing view: the final script removes only the RVT fill cells by name. The kit
also warns that its FF library lacks an arc group of four XOR and XNOR cells.
Both are listed as notes.

The readback was seen to fail once. ``make handoff-cases`` added
``tests/cases/handoff_missing_pin.sdc``, which bounds a crossing to a
synchronizer pin under its RTL name, to the functional constraints. The
readback failed on ``sdc_func`` because the pin
``u_aux.u_link_sync.first_stage[0]/D`` was not found, and the target passed.

Not read back: the GDS, which sign-off's DRC and LVS read, and the reports.
