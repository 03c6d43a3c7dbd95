=============================
DPC Unit Integration Notes
=============================

1 Block
=======

``dpc_unit`` is the downstream-port containment and completion-synthesis block
of the switch. Two instances serve the eight x4 downstream ports, four each.
Instance 0 is proposed for downstream ports 0 to 3 and instance 1 for ports 4
to 7, so that the block's port ``P`` is switch port ``4 x instance + P``. Each
instance is one flat hard block on ASAP7, about 210 x 130 um, with twelve SRAM
macros inside. Its behaviour at the pins is specified in the DPC Unit Interface
Specification, and its structure, budgets and floorplan in the DPC Unit
Specification.

The two instances share nothing but their clocks, resets and supplies. Each
one completes its own configuration requests and drives its own synthesized
completion streams.

2 Pins and edges
================

The pins are grouped on three edges, as listed below. The north and south pins
are on M5 and the west pins on M4. The hand-off LEF gives their exact
positions.

=======  ==================================================================  =====
Edge     Pins, in order                                                      Count
=======  ==================================================================  =====
south    west to east, for P = 0 to 3: ``portP_eg_`` (``valid``, ``ready``,  468
         ``np_ready``, ``desc``), then ``portP_in_`` (``valid``, ``ready``,
         ``desc``), each port under its own 52 um slice
north    west to east: the ``fabric0_`` and ``fabric1_`` groups, then        1122
         ``cfg_req_``, ``cfg_cpl_``, ``core_clk`` and ``core_rst_n`` at the
         centre, then the ``fabric2_`` and ``fabric3_`` groups. Each
         group holds ``fabricP_eg_``, ``fabricP_in_`` and
         ``fabricP_cpl_`` in that order
west     north to south: ``aux_clk``, ``aux_rst_n``, ``aux_link_up``,        48
         ``aux_err_trigger``, ``aux_contained``, ``test_mode``,
         ``scan_en``, ``scan_in``, ``scan_out``
east     none                                                                0
=======  ==================================================================  =====

The north edge is the densest, with a pin every 0.19 um on average. The port
links and fabric links are registered inside the block on data and ready, so
the chip sees a register at every pin. The functional budgets at the pins are
380 ps on port links, 475 ps on fabric links and completion streams, 520 ps on
configuration, and 4 ns on the aux pins against ``aux_clk``. Every input is
characterized with a ``BUFx2_ASAP7_75t_R`` driver and every output with a
10 fF load. The chip must meet these budgets from its side.

3 Clocks
========

The block takes the clocks below. Both clock pins run at 100 MHz from the
tester clock in the test modes.

=============  ============  ============================================  ===============
Clock          Frequency     Source at chip level                          Pin
=============  ============  ============================================  ===============
``core_clk``   1.05 GHz      switch core clock, the same clock as the       north centre
                             fabric's and the port link layers'
``aux_clk``    100 MHz       always-on aux clock that runs the ports'       west
                             link-state and error logic
=============  ============  ============================================  ===============

The two clocks are asynchronous and are never timed against each other. All
crossings are inside the block. ``core_clk`` drives a tree of its own inside
the block, so the chip's tree ends at the pin and balances against the
insertion delay that the hand-off Liberty gives. Both instances take
``core_clk`` from the same branch of the chip's tree, since they share the
fabric.

4 Resets
========

``core_rst_n`` and ``aux_rst_n`` are asynchronous, active-low inputs. Their
effects and minimum lengths (16 ``core_clk`` cycles and 4 ``aux_clk`` cycles,
with the clock running) are specified in the DPC Unit Interface Specification,
section 8. The resets have no required order. Each may be applied alone at any
time, and the block handles the other domain's state. At power-up both are
held low until both clocks are stable and then released in either order.

A transfer on the first two ``core_clk`` edges after ``core_rst_n`` falls is
lost with the block's state, and the ready outputs rise no earlier than the
fourth edge after it rises. The fabric and the port links must treat every
transfer in flight at a core reset as lost. Outstanding requests receive no
completion, and the requesters' completion timeouts end them.

5 Test mode and scan
====================

In the test modes ``test_mode`` is held high. It takes both reset pins straight
through the reset synchronizers, so the tester controls the resets directly.
``scan_en`` is high for shift and low for capture, and it also passes the clock
through every clock gate during shift. The block buffers ``scan_en``
internally.

The block has 16 scan chains between ``scan_in[n]`` and ``scan_out[n]``.
Chains 0 to 14 hold the core-domain flip-flops and are balanced. Chain 15
holds the aux-domain flip-flops alone and is much shorter. The chain lengths
and order come with the netlist. The test-mode budgets are 4 ns on every pin
against the 10 ns clocks.

6 Obligations of the fabric and the ports
=========================================

The block's function depends on the following rules at chip level. Where the
DPC Unit Interface Specification states a rule, its section is named.

* Every stream follows the valid/ready rules of section 2.2.
* The fabric starts no new NP descriptor on ``fabricP_eg_`` while
  ``fabricP_eg_np_ready`` is low (section 2.2).
* The port lowers ``portP_eg_np_ready`` while it still has room for two NP
  descriptors (section 2.2).
* The fabric keeps the acceptance order of ``fabricP_in_`` and
  ``fabricP_cpl_`` for completions of one request (section 7).
* ``fabricP_in_`` carries every class in arrival order under one ready
  (section 7). The fabric must not hold that ready low for an NP whose
  destination lacks NP credit, because posted requests behind it would then
  wait on it. It must take such an NP into its own buffering.
* At a trigger ``portP_eg_valid`` can fall without a transfer (section 6.2).
  The port's link layer must then drop the offered descriptor.
* A requester reuses a timed-out tag only after any completion for it that
  waits in ``fabricP_in_`` or ``fabricP_cpl_`` has been delivered. The block
  cannot tell a late answer from an answer to the reuse (DPC Unit Protocol
  Models, decisions taken in the models).
* The port holds ``aux_link_up`` low while its link is down or disabled, and
  raises ``aux_err_trigger`` on an uncorrectable error (section 6.1).
* The fabric routes each configuration request to the instance that owns
  its port, with the port number 0 to 3 within that instance (section 5.1).
* The 800-cycle drain of a full tracker holds while the fabric keeps
  ``fabricP_in_ready`` and ``fabricP_cpl_ready`` high (section 6.2). A fabric
  that stalls either stream lengthens the containment by the stall.
* Software programs the Port ID register of each port before the first
  containment, because it is the completer ID of synthesized completions
  (section 5.2).

7 Power and IR drop
===================

The block has one core supply and ground. Its supply pins are the M9 straps of
its M8/M9 mesh. The chip grid connects to every one of them.

Static IR drop is limited to 2% per rail at TT (0.70 V), 14 mV, counted from
the bumps to the cells. The block's drop from its M9 pins and the chip's drop
from the bumps to those pins add. The block takes half of the budget, 7 mV per
rail, and the chip grid must hold its part to the other 7 mV at the block's
pins. The block's sign-off checks its drop alone, from ideal sources at its
pins, against the 2% limit. The figure to compare with its share is in its IR
report.

The macro powers in the IR analysis are 4 mW for each tracker RAM and 2 mW for
each queue RAM, 40 mW per instance. Sign-off assigns power per macro master,
and both kinds share one master, so it counts 4 mW for all twelve (48 mW). The
reported drop is therefore slightly pessimistic.

8 Hand-off views
================

The views below are built by the block's Makefile from one clean build.

===============  ============================================================
View             Content
===============  ============================================================
GDS              full layout of the block, macros included
LEF              abstract with pins, M9 supply straps and obstructions
Liberty          timing model per corner, SS (0.63 V, 100 C), TT (0.70 V,
                 25 C) and FF (0.77 V, 0 C), functional mode
netlist          final routed netlist with the scan chains stitched
SPEF             extracted parasitics, one file per corner
SDC              constraints by mode: ``func``, ``shift`` and ``capture``,
                 each with the Grade 1 settings
reports          timing, power and IR, with the grade settings stated
===============  ============================================================

The Liberty views and timing reports include the Grade 1 derates: 1.1235 on
late cell delays and 5% on early cells and on nets. The SRAM macro has only a
typical timing view. Its instances are derated by 1.177 late and 0.90 early,
and every figure through a RAM pin is an estimate. No RAM path reaches a pin,
because the pins are registered, so the estimate affects only the block's
internal timing.