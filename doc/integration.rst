=============================
DPC Unit Integration Notes
=============================

1 Block
=======

``dpc_unit`` is the downstream-port containment and completion-synthesis block
of the switch. The chip places two instances of it, and each serves four of the
eight x4 downstream ports. The behaviour at the pins is specified in the DPC
Unit Interface Specification, and the structure, budgets and floorplan in the
DPC Unit Specification.

The instances map to the switch ports as shown below, so that port ``P`` of
instance ``I`` is switch port 4 x I + P.

==========  ===================  ===============
Instance    Block ports ``P``    Switch ports
==========  ===================  ===============
0           0 to 3               0 to 3
1           0 to 3               4 to 7
==========  ===================  ===============

No signal runs between the two instances. Each completes the configuration
requests of its four ports and drives their synthesized completion streams.
Placing instance 0 west of instance 1 keeps the eight ports in order along the
south edges.

Each instance is one flat hard block with twelve SRAM macros inside. The
outline is fixed at 224.208 x 140.940 um (31,600 um2, aspect 1.59), which is
the die area of the final DEF and the size in the abstract of run 28. The core
lies 1.08 um inside the outline on all sides and measures 222.048 x 138.780
um.

The abstract states no symmetry, and the block is placed in R0 only. The signal
pins sit on the M4 and M5 tracks of the kit (0.048 um pitch, 0.012 um offset)
counted from the block origin. The origin must therefore lie on a multiple of
0.048 um in x and in y for the pins to fall on the tracks of the chip.

Release 1.4 is laid out from synthesis to GDS with spare cells placed in the
layout, so that a later change can be made in the metal layers alone (section
10). Its outline, pins, pin order and RAM places are those of release 1.2, and
the final DEF of run 28 gives release 1.2's boundary table with none of its
3,466 rows different. The clock, IR, scan chain, spare and hand-off figures
below are those of the release 1.4 layout (run 28). A figure that cites an
earlier run was measured on an earlier release's layout with the same outline
and pins, and has not been measured again.

2 Pins
======

2.1 Pin map
-----------

The block has 1,638 signal pins and two supply pins. The counts below were
taken from the abstract of run 09 by a query over its pin shapes, and the DEF
of the same run gives the same count on each edge. The groups are listed in
order along each edge, with the span of their pin centres along that edge (x
for the north and south edges, y for the west edge, in um from the origin).

=====  ===============================================================  =====  ==================
Edge   Group, in order along the edge                                   Pins   Span (um)
=====  ===============================================================  =====  ==================
south  ``port0_eg_``, ``port0_in_``                                     117    8.940 to 39.180
south  ``port1_eg_``, ``port1_in_``                                     117    65.964 to 92.748
south  ``port2_eg_``, ``port2_in_``                                     117    133.452 to 158.796
south  ``port3_eg_``, ``port3_in_``                                     117    170.700 to 221.100
north  ``fabric0_eg_``, ``fabric0_in_``, ``fabric0_cpl_``               247    3.948 to 56.556
north  ``fabric1_eg_``, ``fabric1_in_``, ``fabric1_cpl_``               247    56.652 to 103.980
north  ``cfg_req_``, ``cfg_cpl_``, ``core_rst_n``, ``core_clk``         134    104.172 to 120.012
north  ``fabric2_eg_``, ``fabric2_in_``, ``fabric2_cpl_``               247    120.108 to 167.532
north  ``fabric3_eg_``, ``fabric3_in_``, ``fabric3_cpl_``               247    167.628 to 216.876
west   ``scan_in[0]``, ``scan_in[10]`` to ``scan_in[12]``               4      138.828 to 138.540
west   ``scan_en``                                                      1      100.236
west   ``test_mode``                                                    1      59.340
west   ``aux_rst_n``, ``aux_clk``, ``aux_err_trigger``,                 14     59.244 to 57.420
       ``aux_link_up``, ``aux_contained``
west   ``scan_out[0]`` to ``scan_out[15]``                              16     43.212 to 40.908
west   ``scan_in[1]`` to ``scan_in[9]``, ``scan_in[13]`` to              12     3.084 to 2.028
       ``scan_in[15]``
east   none                                                             0
=====  ===============================================================  =====  ==================

The south edge carries 468 pins, the north edge 1,122 and the west edge 48. A
port group holds 59 egress pins (``valid``, ``ready``, ``np_ready`` and 56
descriptor bits) and 58 ingress pins. A fabric group holds 59 egress pins, 58
ingress pins and 130 completion pins (128 header bits with ``valid`` and
``ready``). The two configuration streams have 66 pins each.

The port groups lie under their slices, which stand west to east in port order,
slice ``P`` spanning x = 1.08 + 55.512 P to 1.08 + 55.512 (P + 1) um. The
fabric groups lie over the same slices on the north edge, where the middle 16
um (x = 104.1 to 120.1 um) is kept for configuration, ``core_rst_n`` and
``core_clk``. Within a group the pins are interleaved in the order that the pin
placer chose for short wires to the link stages, not in bit order. The abstract
gives the position of each pin.

2.2 Pin shapes and layers
-------------------------

Signals use M1 to M7, and M8 and M9 carry power. The pin shapes are listed
below.

===========================  =====  ======================  ===========================
Pins                         Layer  Shape (um)              Closest pin pitch (um)
===========================  =====  ======================  ===========================
north and south edges        M5     0.024 wide, 0.084 deep  0.096 (two tracks)
west edge                    M4     0.024 wide, 0.084 deep  0.096 (two tracks)
``core_clk``                 M5     0.024 wide, 0.4 deep    0.048 (one track)
===========================  =====  ======================  ===========================

The busiest edge is the north edge, with a pin every 0.19 um on average.
``core_clk`` has ``cfg_req_data[37]`` and ``cfg_req_data[36]`` on the adjacent
M5 tracks. Both are reserved bits that the request format holds at 0 (DPC Unit
Interface Specification, section 5.1). Tying them low in the chip keeps
switching wires off the tracks beside the clock pin.

3 Abstract and power
====================

3.1 Obstructions
----------------

The abstract of run 28 obstructs M1 to M9 over the whole outline, from (0, 0)
to (224.208, 140.940), and the six threshold-voltage implant layers (LVTN,
LVTP, RVTN, RVTP, SLVTN, SLVTP) over the same box. No cut layer is obstructed,
and the Pad layer above M9 is free. No chip signal can cross the block, and
each pin is reached from outside the outline on the layer of the pin. The soft
placement blockages inside the layout (twelve strips beside the RAM pin edges)
are not part of the abstract.

The abstract carries no antenna figures (gate or diffusion area at the pins),
so an antenna check of the chip cannot judge the wires that end at the block.
Inside the block each input reaches the logic through a buffer (the port buffer
check of the sign-off run of run 09).

3.2 Supply pins and grid
------------------------

The block has one supply (VDD, 0.70 V at TT) and one ground (VSS). The supply
pins in the abstract of run 09 are listed below.

=====  =====  ===================================  ==========  ==========================================
Net    Layer  Shapes                               Size (um)   Position (um)
=====  =====  ===================================  ==========  ==========================================
VDD    M9     20 straps, full height               1.6 wide    x from 7.8 + 10.8 k, k = 0 to 19
VSS    M9     21 straps, full height               1.6 wide    x from 4.6 + 10.8 k, k = 0 to 20
VDD    M8     13 strap ends on each of the west    1.6 tall    y from 7.8 + 10.8 k, k = 0 to 12
              and east edges, 0.04 um deep
VSS    M8     13 strap ends on each of the west    1.6 tall    y from 4.6 + 10.8 k, k = 0 to 12
              and east edges, 0.04 um deep
=====  =====  ===================================  ==========  ==========================================

Because M9 is obstructed around the straps, the chip grid reaches them from the
Pad layer through V9, or at their ends on the north and south edges. M8 can be
joined only at the east and west edges.

The grid behind the pins has the straps below, as the power grid script sets
them. Each net has one strap per pitch, and the VDD and VSS straps of one pitch
are the given spacing apart.

===========================  ===========  ==========  ============  ==========
Layer                        Direction    Width (um)  Spacing (um)  Pitch (um)
===========================  ===========  ==========  ============  ==========
M1, M2 rails along the rows  east-west    0.018       none          0.54
M5                           north-south  0.12        0.072         4.32
M5 over each RAM             north-south  0.12        0.072         2.16
M6                           east-west    0.288       0.096         4.32
M7                           north-south  0.544       0.32          10.8
M8                           east-west    1.6         1.6           10.8
M9, supply pins              north-south  1.6         1.6           10.8
===========================  ===========  ==========  ============  ==========

The M5 straps over each RAM take its M4 supply bars up to the M6 straps. The M7
straps join M6 to M8, since both of those run east-west.

3.3 IR drop
-----------

Static IR drop is limited to 2% of 0.70 V per rail (14 mV) at TT, counted from
the M9 supply pins to the cells. That limit belongs to the block alone. The
drop of the chip grid from the bumps to these pins comes on top of it and is
budgeted by the chip.

The hand-off IR report of run 28 gives the drops below. That analysis placed
a source on every M9 strap and loaded the grid with the power of the workload
run at TT, 81.8 mW per instance, of which 41.8 mW is in the standard cells and
40 mW in the twelve RAMs.

=====  ==========  ===============  =====
Rail   Worst drop  Share of 0.70 V  Limit
=====  ==========  ===============  =====
VDD    4.51 mV     0.64%            2%
VSS    6.85 mV     0.98%            2%
=====  ==========  ===============  =====

Both figures are estimates, because the RAM load is the 40 mW that the DPC
Unit Specification (section 7.3) states for the twelve, where the
typical-only RAM model gives 37.6 mW under the same workload (hand-off power
report, run 28). A chip grid that reaches the M9 straps only at their ends
adds the drop along the straps themselves, which these figures do not
contain. No analysis of that case was run.

4 Clocks
========

The block takes the two clocks below. In the test modes the tester drives both
pins at 100 MHz, asynchronous to each other.

=============  ==================  ==============================================  ==========================
Clock          Frequency           Source at chip level                            Pin
=============  ==================  ==============================================  ==========================
``core_clk``   1.05 GHz (952 ps)   switch core clock, the clock of the fabric and  north, x = 112.092 um, M5
                                   the port link layers
``aux_clk``    100 MHz             always-on aux clock of the link-state and       west, y = 58.572 um, M4
                                   error logic of the ports
=============  ==================  ==============================================  ==========================

The two clocks are asynchronous and are not timed against each other. All
crossings between them lie inside the block. Each clock drives a tree inside
the block, and the chip tree ends at the pin.

The insertion delays below belong to the release 1.4 layout (run 28). The
``core_clk`` figures come from the hand-off insertion report (``make
clock-insertion``): the late rising arrival at each of the 24,352 register
and 24 RAM clock pins, in a timing session of one corner with extracted
parasitics and the ``BUFx2_ASAP7_75t_R`` driver of the constraints at the
clock pin, without derates and with the Grade 1 derates. The last column
gives the minimum and maximum clock tree path of the hand-off Liberty view
for a 40 ps rising edge at the pin, without derates.

=============  ======  =========  =====================  ==============================  =====================
Clock          Corner  Mean (ps)  Earliest, latest (ps)  Earliest, latest, derated (ps)  Liberty min, max (ps)
=============  ======  =========  =====================  ==============================  =====================
``core_clk``   SS      267.3      245.8, 287.7           272.9, 320.5                    226.7, 281.4
``core_clk``   FF      169.0      155.0, 182.5           171.7, 201.9                    147.9, 181.7
``aux_clk``    SS      --         --                     --                              120.6, 125.8
``aux_clk``    FF      --         --                     --                              80.3, 84.3
=============  ======  =========  =====================  ==============================  =====================

The insertion report covers ``core_clk`` only. Sign-off's mean arrival at
the ``aux_clk`` registers is 128.1 ps at SS and 83.0 ps at FF (run 28). The skew over every ``core_clk`` sink is 42.0 ps at SS,
30.2 ps at TT and 27.5 ps at FF, from the earliest to the latest arrival
without derates (hand-off skew report). The insertion report splits
``core_clk`` at the five root-level clock gates. At SS with derates the part
from the pin to the gates is 127.5 ps on average, and the part below them
170.1 ps on average and 195.4 ps at the latest. The trunk carries 2,802 sinks
of the ungated branch.

The port budgets count from the clock pin of one register, which stands for
the mean (section 9). At SS its ``core_clk`` arrival with derates is 297.0
ps late and 237.2 ps early, whose midpoint of 267.1 ps lies within 0.2 ps of
the mean. The budgets of the aux pins count from a status synchronizer stage
at 144.0 ps late and 116.5 ps early (hand-off Liberty report).

The chip tree must allow for the following:

* The port budgets of section 6.1 count from the mean arrival. The chip tree
  therefore clocks the registers of the fabric and of the port link layers at
  the time of that mean, which makes the tree end at ``core_clk`` one mean
  insertion delay (267.3 ps at SS, 169.0 ps at FF) before its other sinks. Any
  difference between the two comes out of the budgets. Every sink lies within
  21.5 ps of the mean at SS, without derates.
* The spread between earliest and latest sink is inside the block and is
  covered by its sign-off. The Liberty view gives it without derates, and the
  chip timing applies the chip derates to the clock tree path of the view.
* The clock slew check of run 28 (worst 37.2 ps at SS over 31,524 clock tree
  pins, against the 45 ps limit) was made with the ``BUFx2_ASAP7_75t_R``
  driver at each clock pin, which gives an edge of about 24 ps at
  ``core_clk`` at SS (run 09's figure). The chip tree must deliver an edge no
  slower than that. A 40 ps edge delays the tree by about 11 ps at SS over an
  ideal one (Liberty view).
* The clock pins load the chip tree with 2.74 fF (``core_clk``) and 2.39 fF
  (``aux_clk``) at SS, as the Liberty view gives them.
* Both instances take ``core_clk`` from one branch of the chip tree, since they
  share the fabric. No path runs between them, and the skew between their pins
  matters only through the registers that each one talks to.
* ``aux_clk`` has budgets of 4 ns at the pins, which leaves its balance against
  the aux registers of the ports loose.

5 Resets
========

``core_rst_n`` and ``aux_rst_n`` are active low. Each asserts asynchronously
and is released through a two-flip-flop synchronizer on the clock of its
domain. Their effects are specified in the DPC Unit Interface Specification,
section 8, and their minimum lengths, which hold with the clock running, are
listed below.

==============  ============  ===========  ======================
Reset           Clock         Minimum low  At the functional rate
==============  ============  ===========  ======================
``core_rst_n``  ``core_clk``  16 cycles    15.2 ns
``aux_rst_n``   ``aux_clk``   4 cycles     40 ns
==============  ============  ===========  ======================

The chip drives the resets without a timing relation to the clocks, since the
block synchronizes the release. Any low level at a reset pin starts a reset.
The reset nets must therefore be free of glitches, and a low pulse shorter
than the minimum can leave a domain partly reset. The resets have no required
order. Each may be applied alone at any time, to one instance or to both. At
power-up both are held low until both clocks are stable and are then released
in either order. The functional constraints bound all paths from a reset pin
inside the block to 952 ps.

All ready and valid outputs fall as soon as ``core_rst_n`` is asserted, and the
ready outputs rise no earlier than the fourth ``core_clk`` edge after the
release (DPC Unit Specification, section 6.2). The fabric and the port link
layers treat all transfers in flight at a core reset as lost. Outstanding
requests receive no completion, and the completion timeouts of the requesters
end them.

A core reset also returns the DPC Trigger Enable field of every port to 00,
which disables DPC until the firmware enables it again (section 6.4 below).

An aux reset steps through the edges of ``aux_clk`` listed below (DPC Unit
Interface Specification, section 8). Edges after the release are counted from
the rise of ``aux_rst_n``. When the aux side leaves reset, a link found down
that the core last saw up counts as a fall.

======================================================  ==================================
Event                                                   ``aux_clk`` edge
======================================================  ==================================
``aux_contained`` cleared                               E, the first edge after the
                                                        assertion
aux side in reset for the core, which holds the link    E+1
and error levels it last saw
captures of ``aux_link_up`` and ``aux_err_trigger``     E+2
cleared
``aux_contained`` follows DPC Trigger Status again      3 after the release
``aux_link_up`` and ``aux_err_trigger`` first sampled,  5 after the release
as starting levels
a rise of ``aux_err_trigger`` may or may not trigger    6 after the release
a rise of ``aux_err_trigger`` triggers as usual         7 after the release and later
======================================================  ==================================

6 Obligations of the fabric and the ports
=========================================

6.1 Timing at the pins
----------------------

The block was closed with the budgets below for the logic outside it, which are
the input and output delays of the functional constraints. The outside share of
a cycle counts from the mean arrival of section 4. The rest of the period, less
the 30 ps setup uncertainty, is used inside the block. The minimum delay
outside is 0 ps in both directions. A neighbouring register must therefore not
be clocked earlier than the mean by more than its clock-to-output and wire
delay.

=============================================  ============  ===================
Pins                                           Clock         Outside share
=============================================  ============  ===================
``portP_eg_``, ``portP_in_``                   ``core_clk``  380 ps
``fabricP_eg_``, ``fabricP_in_``,              ``core_clk``  475 ps
``fabricP_cpl_``
``cfg_req_``, ``cfg_cpl_``                     ``core_clk``  520 ps
``aux_link_up``, ``aux_err_trigger``,          ``aux_clk``   4 ns
``aux_contained``
``scan_in``, ``scan_out``, chains 0 to 14      ``core_clk``  476 ps
``scan_in[15]``, ``scan_out[15]``              ``aux_clk``   4 ns
=============================================  ============  ===================

Each input was timed with a ``BUFx2_ASAP7_75t_R`` driving it and each output
with a load of 10 fF. The chip drives each input at least that strongly and
loads no output with more, or buffers at the pin. All streams are registered at
the pins. Apart from the reset assertion, no path runs from an input pin to an
output pin in the functional mode.

6.2 Streams
-----------

The function of the block depends on the rules below at chip level. The
sections named are those of the DPC Unit Interface Specification.

* Every stream follows the valid/ready rules of section 2.2. A sender holds
  ``valid`` and its data stable until the transfer, and a receiver may move
  ``ready`` at any time.
* At a trigger ``portP_eg_valid`` can fall without a transfer (section 6.2).
  The link layer of the port then drops the offered descriptor as if it had
  never been offered.
* The fabric starts no new non-posted descriptor on ``fabricP_eg_`` while
  ``fabricP_eg_np_ready`` is low. One already offered is still accepted
  (section 2.2).
* In CONTAINED and LINKDOWN ``fabricP_eg_np_ready`` follows the room of the
  eight-entry answer buffer, so it falls when a stall of ``fabricP_cpl_ready``
  leaves that buffer less room than a margin of four. Posted requests and completions still enter and are discarded, so the
  fabric must not make them wait on ``fabricP_eg_np_ready`` (section 2.2).
* The port lowers ``portP_eg_np_ready`` while it still has room for two
  non-posted descriptors (section 2.2).
* ``fabricP_in_`` carries all classes in arrival order under one ready (section
  7). The fabric must not hold that ready low for a non-posted request whose
  destination lacks credit, because the posted requests behind it would then
  wait. Such a request is taken into the buffers of the fabric.
* The fabric keeps the acceptance order of ``fabricP_in_`` and ``fabricP_cpl_``
  for completions of one request (section 7).
* The drain of a full tracker within 800 cycles holds while the fabric keeps
  ``fabricP_in_ready`` and ``fabricP_cpl_ready`` high (section 6.2). A stall of
  either stream lengthens the containment by the stall.
* A requester reuses a timed-out tag only after any completion for it that
  waits in ``fabricP_in_`` or ``fabricP_cpl_`` has been delivered (section 7).
  The block cannot tell a late answer from an answer to the reuse.

6.3 Link and trigger pins
-------------------------

The aux pins of each port carry levels on ``aux_clk``, and the block samples
them on each rising edge. A level must therefore hold for at least one
``aux_clk`` cycle (10 ns) to be seen.

* ``aux_link_up[P]`` is high while the data link layer of port ``P`` is up, and
  the port holds it low while the link is down or disabled. A fall in RUN
  flushes the slice and contains the port while DPC is enabled, and a slice in
  LINKDOWN goes to RUN when the level is seen high (section 6.1). While the
  aux side is in reset for the core the core keeps the level it last saw, and
  a link found down afterwards that was last seen up counts as a fall
  (section 8).
* ``aux_err_trigger[P]`` rises on an uncorrectable error seen by port ``P``. A
  rise triggers containment while the DPC Trigger Enable field of the port is
  not 00 (section 6.1).
* ``aux_contained[P]`` is the DPC Trigger Status of port ``P``. While it is
  high the port holds its link in Disabled, as PCIe requires of a contained
  port (DPC Unit Protocol Models, decisions taken in the models). After a
  release the link trains again and ``aux_link_up[P]`` rises. A flush that a
  link fall starts with DPC disabled leaves it low, and the link is not held
  in Disabled, unless the flush ends with DPC Trigger Status set (section
  6.4 below).

6.4 Configuration and the two instances
---------------------------------------

* The fabric routes each configuration request to the instance that owns its
  port, with the port field (bits 62 to 61) set to the port within that
  instance (section 5.1). Each instance completes its requests one at a time
  and in order.
* Software tells the releases apart by the Vendor Header at offset 0x144,
  which reads 0x01040001 (revision 4) in release 1.4 (section 5.2). Releases
  1.3.1, 1.3, 1.2 and 1.1 read 0x01030001, 0x01020001, 0x01010001 and
  0x01000001 (revisions 3 to 0).
* DPC Trigger Enable resets to 00 (01 in release 1.1). The firmware enables
  DPC on each port by writing 01, 10 or 11 to the field after every
  ``core_rst_n``. Until then neither ``aux_err_trigger`` nor a DPC Software
  Trigger acts (section 5.2).
* With DPC disabled a fall of ``aux_link_up`` flushes the port without
  containing it, and every outstanding request still receives its terminating
  completion (section 6.1). This keeps a port whose software leaves DPC
  disabled from staying contained after its first link fall until the next
  reset.
* Such a flush still ends in CONTAINED, with DPC Trigger Status set,
  ``aux_contained`` high and the link held Disabled, when an uncorrectable
  ECC error is found during it (reason 00). It does the same when the
  firmware enables DPC during the flush and a rise of ``aux_err_trigger``
  (reason 10) or a write of DPC Software Trigger (reason 11, extension 01)
  follows (sections 6.1 and 6.5). After a link fall at Trigger Enable 00 the
  firmware must therefore read DPC Trigger Status, and when it is set, clear
  it by writing 1, or the port stays contained.
* A write of 1 to DPC Trigger Status is ignored while the flush runs, and
  while the port's ingress link stage, ingress queue, tracker pipeline or the
  tracker's eight-entry result buffer still holds a descriptor from before
  the trigger (section 6.3). With ``fabricP_in_ready`` held low the clear is
  ignored until those descriptors have reached the ``fabricP_in_`` output
  stage. An ignored clear leaves the status at 1, and the firmware repeats
  the write until the status reads 0.
* An uncorrectable ECC error contains the port at every Trigger Enable value,
  because its queue or tracker can no longer be trusted (section 6.1).
  Software must therefore service DPC Trigger Status even with DPC disabled.
* Software programs the Port ID register of each port before the first
  containment, because it is the completer ID of the synthesized completions
  (section 5.2).
* The port field of a synthesized header (bits 1 to 0) is the port within the
  instance (section 4). The fabric knows the instance from the stream that the
  header arrives on.

7 Test mode and scan
====================

7.1 Test protocol
-----------------

In the test modes (DPC Unit Specification, section 6.3) ``test_mode`` is held
high, both clock pins run at 100 MHz from the tester, and ``scan_en`` is high
for shift and low for capture. ``scan_en`` also opens all clock gates through
their test enables during shift. Each pin has a budget of 4 ns against the 10
ns clocks in these modes.

``scan_en`` and ``test_mode`` are held by case analysis in all three modes, and
no timing report of sign-off covers their trees. Their delays, and those of the
reset pins in the test modes, were measured on the final layout of run 09,
and not again on later layouts, whose test trees come from the same scripts.
They were taken at SS, in a timing session of the shift mode with the case
analysis lifted and with the derates and the pin driver of the constraints.
The settling time is
the latest arrival at a load plus the setup time of that load, counted from the
change at the pin. It leaves out the insertion delay of the capturing clock,
which only adds margin.

==============  ================================  =========  =========  ========
Signal          Tree and loads                    Latest     Setup      Settling
==============  ================================  =========  =========  ========
``scan_en``     2,838 buffers to 24,181 scan      887.9 ps   50.1 ps    938.0 ps
                flip-flops and 2,016 clock gates
``test_mode``   8 buffers to the two bypass       892.9 ps   35.1 ps    928.0 ps
                gates of the reset synchronizers
                (198.4 ps), then the reset trees
``core_rst_n``  reset tree through the bypass     671.7 ps   35.1 ps    706.8 ps
``aux_rst_n``   reset tree through the bypass     220.3 ps   27.5 ps    247.8 ps
==============  ================================  =========  =========  ========

From these figures each of the four signals changes only between 0.5 ns and 4
ns after a rising edge of its clock at the pin (``aux_clk`` for ``aux_rst_n``,
``core_clk`` for the others). The upper bound is the test budget of the pins,
after which the slowest signal still settles 5.1 ns before the next edge. The
lower bound covers the latest register clock arrival (320.5 ps at SS with
derates, section 4) less the earliest arrival of any of the four at a load
(3.2 ps for ``test_mode`` at SS), so that no change reaches a register
before the clock edge that it follows. ``test_mode`` is set before the first
shift edge and held for the whole test.

7.2 Resets around capture
-------------------------

In the test modes ``test_mode`` passes both reset pins through the bypass of
their synchronizers, and the tester controls the resets directly. The release
at the synchronizer flip-flops is then timed against the following edge
(recovery) but not against the edge before it (removal), as the exception in
the shift and capture constraints states. The reset pins are therefore held
static around each capture, unchanged from the last shift edge before the
capture pulse to the first shift edge after it. A pattern that changes a reset
does so during shift, inside the window of section 7.1.

7.3 Scan chains
---------------

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``, with the
lengths below, counted along the scan connections of the final netlist of
run 28. The lengths include the spare flip-flops of section 10.

==========  ============  ===========================
Chains      Clock         Flip-flops per chain
==========  ============  ===========================
0 to 13     ``core_clk``  1,624
14          ``core_clk``  1,614
15          ``aux_clk``   26
==========  ============  ===========================

The 24,376 scan flip-flops take 1,624 shift cycles to load, 16.2 us at 100 MHz.
No chain crosses between the clocks. The chain order comes with the final
netlist, and the positions of the scan pins are given in section 2.1.

8 Hand-off views
================

The views below are built by the block's Makefile from one clean build.

===============  ============================================================
View             Content
===============  ============================================================
GDS              layout of the block, with each RAM an empty cell of its
                 master's name (``fakeregfile_128x64``), because the kit
                 ships no RAM layout
LEF              abstract with pins, M9 supply straps and obstructions
Liberty          timing model per corner, SS (0.63 V, 100 C), TT (0.70 V,
                 25 C) and FF (0.77 V, 0 C), functional mode
netlist          final routed netlist with the scan chains stitched
SPEF             extracted parasitics, one file per corner
SDC              constraints by mode: ``func``, ``shift`` and ``capture``,
                 each with the Grade 1 settings
reports          timing, power and IR, with the grade settings stated
===============  ============================================================

The timing reports include the Grade 1 derates: 1.1235 on late cell delays
and 5% on early cells and on nets. The Liberty views hold them in their setup
and hold arcs. Their clock-to-output arcs are delay arcs, which the chip's own
Grade 1 cell derates scale as they scale every other cell, so these arcs are
written without a derate. The SRAM macro has only a
typical timing view. Its instances are derated by 1.177 late and 0.90 early,
and every figure through a RAM pin is an estimate. No RAM path reaches a pin,
because the pins are registered, so the estimate affects only the block's
internal timing.

9 Making and reading back the hand-off views
============================================

``make handoff`` copies the views of section 8 from the flow's own build
(``build/flow``) into ``build/handoff``, writes the timing, power, IR and
clock reports with the grade settings in their headers, and adds a README
that names the build and the grade settings. ``make handoff-readback`` then
reads the views back as the chip reads them. The facts below bear on their
use.

* Each Liberty view is written by ``flow/views.tcl`` in a session that loads
  its own corner alone, with that corner's parasitics. With several corners
  loaded, a view would take the slow clock-to-output and hide hold at the chip.
* The Liberty views are written from the functional constraints without their
  ``set_driving_cell`` lines, so that no arc counts the delay of a boundary
  driver. The chip's own drivers and loads set the slews at the pins.
* The SDC files are written per mode from the final database. Their port
  budgets hang on one register clock pin (``-reference_pin``) that stands for
  the mean arrival of section 4.
* The RAM macro has a typical timing view only, derated by 1.177 late and 0.90
  early at every corner. Every timing figure through a RAM is therefore an
  estimate, in the views and in the reports alike.
* The 228 fixed bits of the completion headers have no timing arc, and the
  model leaves out the bounds on the crossings into the synchronizers, which
  lie inside the block.

The SS Liberty view of run 28 was timed at the budgets of section 6.1,
counted from the same register clock arrival as in the layout (section 4),
and compared with the layout at every timed pin of the functional mode
(hand-off Liberty report). The table gives the budget and the worst setup
slack of each group, all in ps.

==============  ======  ================  ================  ================
Pins            Budget  Inputs, layout    Outputs, layout   Outputs, Liberty
                        and Liberty
==============  ======  ================  ================  ================
port side       380     137.4 / 137.9     130.3             100.0
fabric links    475     48.9 / 49.3       113.0             84.1
completions     475     45.1 / 45.6       114.7             85.8
configuration   520     121.0 / 121.5     96.9              68.2
triggers        4000    5818.6 / 5819.0   5774.5            5759.0
==============  ======  ================  ================  ================

The comparison sets the chip's Grade 1 cell derates, as the chip does. The
setup arcs of the inputs agree with the layout within 0.8 ps. The derated
clock-to-output arcs agree with the layout's arrivals within 3.7 ps at the
worst output of each group, and within 10 ps at every output. At the outputs
the view reads up to 30.3 ps less slack than the layout, because the chip's
timer cannot take back the pessimism of the clock tree that an output arc
shares with the budget's reference register. The view is therefore
conservative at every output.

The readback loads the abstract and each Liberty view alone, and the netlist
with the parasitics of all three corners and one mode's constraints in each
session. Every constraint of the three modes matches an object of the netlist,
and ``check_setup`` reports only the 20 configuration inputs that nothing
reads. The netlist holds no fill, decap or tap cell.

The GDS is read alone, and its checks are listed below with the figures of
the release 1.0 GDS once rebuilt without placement guides.

=================  ===========================================================
Check              Release figure
=================  ===========================================================
top cell           one, ``dpc_unit``, 311 cells
outline            equal to the abstract's SIZE, 224.208 x 140.94 um, exactly
RAM placement      12 instances at the DEF's placements
RAM layout         fails, the RAM cell is empty (no kit layout)
layers             44 in use, every one defined by the kit
M8 supply grid     26 wires, 1,079 via shapes and 52 pin shapes as in the DEF
M9 supply grid     41 wires, 533 via shapes and 123 pin shapes as in the DEF
=================  ===========================================================

The chip's GDS merge must therefore place the memory's own layout into the
cell ``fakeregfile_128x64``. Cuts, labels and the layers below M8 are not
compared, because sign-off's DRC and LVS read them.

10 Spare cells
==============

The layout holds groups of spare cells for a change in the metal layers
alone. A metal-only change may rewire the spares and the existing cells, but
adds, removes and moves no cell, fill included. Sign-off's frozen check holds
the base layers, the pins and the outline of such a change to the released
layout. The spares are not in the RTL and are not counted among the
synthesized cells. The flow places them as fixed instances after the macros
and the power grid and before the standard cells, so the placer works round
them and the scan chains take their flip-flops like any other.

10.1 Groups and their cells
---------------------------

The groups stand on a grid of 12 columns by 8 rows over the core, one grid
point every 18.5 um east-west and 17.3 um north-south. Each group takes the
free place nearest its grid point in two adjacent rows, off the macros, their
halos and the RAM pin strips. A group that falls in a CAM region is placed
inside it and joins the region's fence, because the CAM control is a likely
target of a change. A group is named ``spare_<column>_<row>`` by its grid
point, with two digits each, and each of its cells adds its kind and, where a
group has two of a kind, an index (``spare_03_05_buf_1``).

Each group holds the 21 regular-threshold cells below.

=======  =======================  =====  ==================================================
Kind     Cell                     Count  Connections as placed
=======  =======================  =====  ==================================================
flop     ``SDFHx1_ASAP7_75t_R``   2      D on the tie-low cell, clock on ``core_clk``,
                                         scan enable on ``scan_en``, scan input and
                                         output in a chain
inv      ``INVx1_ASAP7_75t_R``    1      inputs on the tie-low cell, output open
invx3    ``INVx3_ASAP7_75t_R``    1      inputs on the tie-low cell, output open
buf      ``BUFx2_ASAP7_75t_R``    2      inputs on the tie-low cell, output open
bufx4    ``BUFx4_ASAP7_75t_R``    1      inputs on the tie-low cell, output open
hold     ``HB1xp67_ASAP7_75t_R``  1      inputs on the tie-low cell, output open
and2     ``AND2x2_ASAP7_75t_R``   2      inputs on the tie-low cell, output open
and3     ``AND3x1_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
or2      ``OR2x2_ASAP7_75t_R``    1      inputs on the tie-low cell, output open
nand2    ``NAND2x1_ASAP7_75t_R``  1      inputs on the tie-low cell, output open
nor2     ``NOR2x1_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
ao21     ``AO21x1_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
oa21     ``OA21x2_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
ao22     ``AO22x1_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
aoi22    ``AOI22x1_ASAP7_75t_R``  1      inputs on the tie-low cell, output open
xor2     ``XOR2x1_ASAP7_75t_R``   1      inputs on the tie-low cell, output open
tielo    ``TIELOx1_ASAP7_75t_R``  1      drives the logic inputs and flop D inputs of its
                                         group
tiehi    ``TIEHIx1_ASAP7_75t_R``  1      output open, for a change that needs a constant 1
=======  =======================  =====  ==================================================

Every logic input of a group and the D input of each of its flip-flops hang
on the group's own tie-low net (``spare_<column>_<row>_tielo_net``), so a
change cuts one short wire to free an input. A logic output is open until a
change uses it.

Two more scan flip-flops and a tie-low cell (``spare_aux_flop_0``,
``spare_aux_flop_1`` and ``spare_aux_tielo``) sit by the aux flip-flops,
with their clock on ``aux_clk``, D on their tie-low cell and their scan pins
in chain 15.

10.2 Spare flip-flops
---------------------

Each core spare flip-flop is an ordinary sink of the ``core_clk`` tree, on
the ungated branch of its slice, so a change that uses one leaves the clock
tree as it is. The flop is clocked in every cycle, and a change that needs a
register with a load enable builds the enable from spare logic at its D
input. The spare flip-flops stay in the scan chains when they are used, so
ATPG covers them and the chains keep their order. The chain lengths of
section 7.3 include them.

The project's equivalence proof and next-state comparison leave out a
``spare_*`` flip-flop only while its D input is tied and its output reaches
nothing but a scan input. Once a change uses a spare flop, both checks take
it in like any other register.

10.3 Placement figures
----------------------

The spare report (``make spare-report``) counts the spare cells by kind and
slice and measures the Manhattan distance from every standard-cell site to
the centre of its nearest group. Its figures for release 1.4 are listed
below. No spare is used in this layout, so all 2,019 are free.

=============================================  ==========================
Figure                                         Release 1.4
=============================================  ==========================
groups placed, of the 96 grid points           96 (run 28)
spare cells, aux cells included                2,019 (run 28)
greatest distance from a site to a group       28.1 um (run 28)
sites farther than 20 um from a group          13,973 of 1,802,348 (0.78%, run 28)
=============================================  ==========================

10.4 Rehearsal of a metal-only change
-------------------------------------

The metal-only ECO stage maps a patched netlist's changed cones onto spare
cells alone, and fixes hold and slew with spare buffers. It is rehearsed
once on a copy of the release 1.3 layout with a change that touches all four
slices (the DPC Software Trigger acting at every Trigger Enable value). The
rehearsal is not released. Its results are listed below.

=============================================  ============================================
Figure                                         Rehearsal (run 21)
=============================================  ============================================
spare cells used, by kind                      AND3x1 4, AND2x2 1, NOR2x1 2, INVx1 1, BUFx4 4
cells added, removed, moved                    0, 0, 0
nets routed again                              35
longest new net                                54.3 um
worst setup through the spares, SS             +319.8 ps
worst hold through the spares, FF              +86.7 ps
sign-off frozen check                          pass: base layers, pins and outline unchanged
sign-off equivalence checks                    equiv and rtl pass
=============================================  ============================================

No kind ran out within 20 um of its cone. An x1 spare cannot drive a net from
one group to the next within the 75 ps slew limit, so the stage buffers such
nets with the group's BUFx4 or BUFx2 at the driver. Spare flip-flops are not
yet used by the stage: a change that needs a new register stops it by name.

11 Release 1.4
==============

Release 1.4 is a new layout of release 1.3.1's RTL with four repairs (DPC
Unit Interface Specification, section 13). It is synthesized and laid out
again with a new clock tree, so every mask is cut anew. The outline, pins,
pin order and RAM places hold the boundary table of release 1.2 (section 1).

11.1 Firmware and fabric
------------------------

Software tells release 1.4 apart by the Vendor Header at 0x144, which reads
0x01040001 (revision 4). The behaviour that software and the fabric see
differently from release 1.3.1 is listed below.

=======================================  ==================================  ==================================
Behaviour                                Release 1.3.1                       Release 1.4
=======================================  ==================================  ==================================
Vendor Capability Header (0x140)         0x0010000B, the version in the      0x0001000B (ID 0x000B, version 1,
                                         wrong field                         next 0)
clear of DPC Trigger Status with         taken once the ingress link stage,  also ignored until those
``fabricP_in_ready`` held low            ingress queue and tracker pipeline  descriptors have left the
                                         hold no descriptor from before the  tracker's result buffer for the
                                         trigger                             ``fabricP_in_`` output stage
``fabricP_eg_np_ready`` in CONTAINED     stays high                          falls, since it is high only while
and LINKDOWN with ``fabricP_cpl_ready``                                      the answer buffer's room keeps a
held low                                                                     margin of four
aux reset asserted, first ``aux_clk``    aux side in reset for the core at   aux side in reset for the core at
edge E                                   E, captures cleared at E+1          E+1, captures cleared at E+2
aux reset released                       pins first sampled at edge 4, a     pins first sampled at edge 5, a
                                         rise triggers from edge 6           rise triggers from edge 7
=======================================  ==================================  ==================================

A clear can therefore be ignored for longer while the fabric stalls
``fabricP_in_``, and firmware repeats it until the status reads 0 (section
6.4). Posted requests and completions keep entering and being discarded in
CONTAINED and LINKDOWN whatever ``fabricP_cpl_ready`` does, so a fabric that
held posted progress back on ``fabricP_eg_np_ready`` must stop doing so
(section 6.2). ``aux_contained`` keeps its timing through an aux reset, and
the aux edges of release 1.4 are given in section 5.

11.2 Views against release 1.3.1
--------------------------------

The new placement and clock tree change the clock figures and port slacks of
the views. The table below compares the hand-off reports of release 1.3.1's
clean build (run 27) with those of release 1.4 (run 28).

============================================  ======================  ======================
Figure                                        Release 1.3.1 (run 27)  Release 1.4 (run 28)
============================================  ======================  ======================
``core_clk`` insertion, SS, mean              245.9 ps                267.3 ps
``core_clk`` insertion, SS, earliest, latest  228.6, 265.1 ps         245.8, 287.7 ps
skew over every ``core_clk`` sink, SS         36.6 ps                 42.0 ps
clock slew, every tree pin, SS                35.8 ps                 37.2 ps
Liberty output slack, worst per group, SS     63.1 to 121.3 ps        68.2 to 100.0 ps
Liberty input slack, worst per group, SS      50.2 to 133.5 ps        45.6 to 137.9 ps
scan chains, flops, shift errors              16, 24,375, 0           16, 24,376, 0
============================================  ======================  ======================

The insertion figures are the arrivals without derates of the hand-off
insertion report, and the skew spans the same arrivals. The Liberty slacks
are those of the hand-off Liberty report at the port budgets, timed as
built, over the port, fabric, completion and configuration groups. The one
flop more of release 1.4 is in the aux chain 15 (section 7.3).

The ``core_clk`` arrival from which the port budgets count moves from 273.5
and 217.1 ps (late and early at SS, run 22, from release 1.3's tree, which
release 1.3.1 keeps) to 297.0 and 237.2 ps, 23.5 and 20.1 ps later. A chip
balanced to release 1.3.1 must therefore be balanced again to the figures of
section 4. Its branch to the fabric and port link registers must end about
22 ps later at SS against ``core_clk`` than before, or the ``core_clk``
pin's branch that much earlier. Left as it was, the block captures late
against the chip. The SS Liberty view of release 1.4, timed at budgets
counted from release 1.2's reference arrivals (273.7 and 217.4 ps, within
0.3 ps of release 1.3.1's), gives the worst slacks below, against the same
view timed as built (hand-off Liberty report, run 28). All figures are in
ps.

==============  ======  ==============  ==============  ====================  ====================
Pins            Budget  Setup, built    Hold, built     Setup, 1.3.1 balance  Hold, 1.3.1 balance
                        (in, out)       (in, out)       (in, out)             (in, out)
==============  ======  ==============  ==============  ====================  ====================
port side       380     137.9, 100.0    43.7, 65.7      161.2, 80.2           23.8, 89.0
fabric links    475     49.3, 84.1      37.1, 64.3      72.6, 64.3            17.3, 87.6
completions     475     45.6, 85.8      42.9, 55.6      68.8, 66.0            23.0, 78.8
configuration   520     121.5, 68.2     41.8, 36.4      144.8, 48.4           22.0, 59.7
==============  ======  ==============  ==============  ====================  ====================

Unbalanced, the inputs lose about 20 ps of hold and the outputs about 20 ps
of setup. The slacks stay positive at SS, but the drop-in was timed at SS
only, and the block's sign-off holds for the balanced chip alone. The aux
reference arrival moves from 174.1 and 142.9 ps to 144.0 and 116.5 ps, well
inside the 4 ns budgets of the aux pins.
