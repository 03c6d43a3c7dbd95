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
the die area of the final DEF and the size in the abstract of run 09 of the run
records. The core lies 1.08 um inside the outline on all sides and measures
222.048 x 138.780 um.

The abstract states no symmetry, and the block is placed in R0 only. The signal
pins sit on the M4 and M5 tracks of the kit (0.048 um pitch, 0.012 um offset)
counted from the block origin. The origin must therefore lie on a multiple of
0.048 um in x and in y for the pins to fall on the tracks of the chip.

Release 1.2 changes the enable rules of the DPC Control register on the routed
layout of release 1.1 (DPC Unit Interface Specification, section 10). The
layout holds no spare cells, so release 1.2 is an all-layer ECO that keeps the
release 1.1 placement, made before the masks are released. A later change,
after the mask release, would need a base-layer revision with new masks for
the transistor and lower layers too, because no spare gates sit in the layout
for a metal-only change.

The pins, clock insertion delays, Liberty views and scan chains of release 1.2
are those of release 1.1 given in sections 2, 4, 8 and 7.3. The pins and their
order are unchanged, and no clock tree cell or clock net changed. The mean
``core_clk`` insertion at SS reads 244.8 ps against 244.7 ps, and the skew
35.2 ps in both. The port slacks of the SS Liberty view move by 0.1 ps or
less once the 0.9 ps shift of the budgets' reference arrival is taken out,
and the ECO connects no scan pin, so the 16 chains keep their flops and
order (run 18).

Release 1.3 is a base-layer revision. It has the function of release 1.2
with the rule for an uncorrectable ECC error during a flush without status
closed (DPC Unit Interface Specification, section 11), and keeps the
outline, pins, pin order, macro places, clocks and grade settings of release
1.2. Its layout is built anew with spare cells placed in it, so that a later
change can be made in the metal layers alone (section 10). The placement and
clock tree are new, so the clock insertion and the port slacks of a drop-in
differ from release 1.2's (section 4). Figures below that cite run 19 or an
earlier run were measured on the layouts of earlier releases. The pins,
outline and supply pins hold for release 1.3 as given, while the clock, scan
chain, IR and hand-off figures of those runs have not been measured again on
its layout unless a section says so.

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

The abstract of run 09 obstructs M1 to M9 over the whole outline, from (0, 0)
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

The sign-off IR report of run 17 (release 1.1) gives the drops below. That
analysis held the whole length of every M9 strap at the supply, and loaded the
grid with the power of the workload run at TT, 117.1 mW per instance (120.4 mW
in release 1.0.1).

=====  ==========  ===============  =====
Rail   Worst drop  Share of 0.70 V  Limit
=====  ==========  ===============  =====
VDD    7.35 mV     1.05%            2%
VSS    7.22 mV     1.03%            2%
=====  ==========  ===============  =====

Both figures are estimates, because the RAM power in that run rests on the
typical-only RAM model. Each RAM was loaded with its power from that model
under the workload (5.2 mW for a queue RAM, 1.2 to 2.0 mW for a way RAM, 33.4
mW for the twelve in the sign-off power runs of releases 1.0 and 1.1) plus a
fixed 4 mW for each instance, 81.4 mW in all, where the DPC Unit Specification
(section 7.3) states 40 mW. The figures are therefore on the high side. A chip grid that reaches the M9 straps only at their ends adds the
drop along the straps themselves, which these figures do not contain. No
analysis of that case was run.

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

The insertion delays below belong to the final layout of release 1.1 (runs
15 and 17), which release 1.2 keeps within 0.1 ps (run 18). The mean is the clock arrival of the sign-off report of run 17,
the midpoint of early and late arrival over the registers of the clock, and
the port budgets count from it. The earliest and latest arrivals of
``core_clk`` come from the project's insertion report (``make
clock-insertion``): the late rising arrival at every register and RAM clock
pin, in a timing session of one corner with extracted parasitics, the Grade 1
derates and the ``BUFx2_ASAP7_75t_R`` driver of the constraints at the clock
pin. The last column gives the minimum and maximum clock tree path of the
hand-off Liberty view for a 40 ps edge at the pin.

=============  ======  =========  =============  ===========  ======================
Clock          Corner  Mean (ps)  Earliest (ps)  Latest (ps)  Liberty min, max (ps)
=============  ======  =========  =============  ===========  ======================
``core_clk``   SS      244.7      253.7          295.1        209.4, 259.2
``core_clk``   FF      156.1      158.2          186.5        134.8, 167.2
``aux_clk``    SS      118.6      --             --           110.9, 115.8
``aux_clk``    FF      77.6       --             --           74.4, 78.6
=============  ======  =========  =============  ===========  ======================

The mean takes the early arrival, with the early derate of 0.95, as well as the
late one, so it reads below the earliest late arrival of the insertion report.
The insertion report covers ``core_clk`` only, so ``aux_clk`` has no earliest
and latest figure in this release. The Liberty values carry no derate and
take the rising edge. The insertion report splits ``core_clk`` at the five
root-level clock gates: at SS with derates the part from the pin to the gates
is 105.3 ps on average and the part below them 168.4 ps on average and 189.2 ps
at the latest; 2,610 registers of the ungated branch hang on the trunk.

Release 1.1 shortened the tree, and the mean insertion is an interface figure:
it moved from 359.3 ps to 244.7 ps at SS and from 209.7 ps to 156.1 ps at FF
(``aux_clk``: 141.1 to 118.6 ps at SS, 86.0 to 77.6 ps at FF). A chip whose
tree was balanced for release 1.0.1 must be balanced again: its branch to the
fabric and port link registers must end 114.6 ps earlier at SS (53.6 ps at
FF) against ``core_clk`` than before, or the ``core_clk`` pin's branch that
much later. Left as it was, the block captures early against the chip: the
hand-off Liberty view, timed at the budgets counted from release 1.0.1's
reference arrivals, gives the worst slacks below at SS (run 17), against the
same view timed as built.

==============  ======  ==============  ==============  ==============  ==============
Pins            Budget  Setup, built    Hold, built     Setup, 1.0.1    Hold, 1.0.1
                        (in, out)       (in, out)       (in, out)       (in, out)
==============  ======  ==============  ==============  ==============  ==============
port side       380     145.6, 44.2     35.1, 74.3      20.0, 148.2     139.1, -51.2
fabric links    475     51.7, 73.1      27.6, 54.8      -73.8, 177.0    131.6, -70.7
completions     475     57.1, 85.0      40.4, 47.9      -68.5, 188.9    144.3, -77.6
configuration   520     132.1, 68.9     52.1, 36.5      6.6, 172.9      156.1, -89.1
triggers        4000    5814.6, 5692.3  37.1, 145.6     5790.8, 5712.2  56.9, 121.8
==============  ======  ==============  ==============  ==============  ==============

Unbalanced, the fabric and completion inputs miss setup by about 70 ps and
the outputs miss hold by 50 to 90 ps. The block's sign-off holds for the
balanced chip only.
The drop-in figures were timed at SS only; at FF the mean moved by 53.6 ps,
which outputs lose from their hold slack in the same way.

The chip tree must allow for the following:

* The port budgets of section 6.1 count from the mean arrival. The chip tree
  therefore clocks the registers of the fabric and of the port link layers at
  the time of that mean, which makes the tree end at ``core_clk`` one mean
  insertion delay (244.7 ps at SS, 156.1 ps at FF) before its other sinks. Any
  difference between the two comes out of the budgets. The registers behind the
  pins lie within 16.4 ps of the mean at SS (port skew check of the sign-off
  run of run 17).
* The spread between earliest and latest sink is inside the block and is
  covered by its sign-off. The Liberty view gives it without derates, and the
  chip timing applies the chip derates to the clock tree path of the view.
* The clock slew check of run 17 (worst 39.0 ps at SS against the 45 ps
  limit) was made with the ``BUFx2_ASAP7_75t_R`` driver at each clock pin,
  which gives an edge of about 24 ps at ``core_clk`` at SS (run 09's figure).
  The chip tree must deliver an edge no slower than that. A 40 ps edge delays
  the tree by about 10 ps at SS over an ideal one (Liberty view).
* The clock pins load the chip tree with 2.57 fF (``core_clk``) and 2.53 fF
  (``aux_clk``) at SS, as the Liberty view gives them.
* Both instances take ``core_clk`` from one branch of the chip tree, since they
  share the fabric. No path runs between them, and the skew between their pins
  matters only through the registers that each one talks to.
* ``aux_clk`` has budgets of 4 ns at the pins, which leaves its balance against
  the aux registers of the ports loose.

Release 1.3 builds its placement and clock tree anew, with the spare flip-flops
as ordinary sinks (section 10), so its mean insertion is an interface figure
again. The table gives it against release 1.2's recorded figures (the mean of
run 18, and the earliest and latest of run 17, which release 1.2 keeps within
0.1 ps). The means are sign-off's clock arrivals and the earliest and latest
arrivals are the derated figures of ``make clock-insertion``, both of the
release 1.3 layout (runs 20 and 22). The ``core_clk`` tree keeps its
insertion within 1 ps. The ``aux_clk`` tree, which now reaches the two aux
spare flops too, arrives 37.8 ps later at SS, well inside the 4 ns budgets of
the aux pins.

=============  ======  ====================  ====================  ====================
Clock          Corner  Release 1.2 (ps)      Release 1.3 (ps)      Change (ps)
=============  ======  ====================  ====================  ====================
``core_clk``   SS      mean 244.8            mean 244.1            -0.7
``core_clk``   SS      earliest 253.7        earliest 253.7        0.0
``core_clk``   SS      latest 295.1          latest 295.0          -0.1
``core_clk``   FF      mean 156.1            mean 155.7            -0.4
``aux_clk``    SS      mean 118.6            mean 156.4            +37.8
``aux_clk``    FF      mean 77.6             mean 98.9             +21.3
=============  ======  ====================  ====================  ====================

A chip balanced for release 1.2 that takes release 1.3 as a drop-in sees the
change of the mean as an early or late capture at every pin. The SS Liberty
view of release 1.3, timed at the budgets counted from release 1.2's reference
arrivals (``core_clk`` 273.7 and 217.4 ps, ``aux_clk`` 133.3 and 107.3 ps, as
release 1.2's hand-off report gives them in run 19), gives the worst slacks
below, against release 1.2's hand-off view timed as built (run 19). All
figures are in ps.

==============  ======  ==============  ==============  ====================  ====================
Pins            Budget  Setup, 1.2      Hold, 1.2       Setup, 1.3 drop-in    Hold, 1.3 drop-in
                        (in, out)       (in, out)       (in, out)             (in, out)
==============  ======  ==============  ==============  ====================  ====================
port side       380     146.5, 44.8     36.1, 75.3      133.3, 77.3           41.7, 67.1
fabric links    475     52.6, 73.3      28.6, 55.7      50.0, 63.4            24.1, 60.8
completions     475     58.0, 85.9      41.4, 48.8      54.3, 65.9            37.2, 44.4
configuration   520     133.0, 69.9     53.2, 37.4      123.8, 121.6          56.6, 40.8
triggers        4000    5814.5, 5692.2  37.1, 145.6     5841.6, 5658.3        9.7, 183.2
==============  ======  ==============  ==============  ====================  ====================

Release 1.3's own reference arrivals are 273.5 and 217.1 ps for ``core_clk``
and 174.1 and 142.9 ps for ``aux_clk``, so a chip balanced for release 1.2
sees ``core_clk`` within 0.3 ps. The aux tree now reaches 27 flops, the two
spare flops among them, and its reference register is a status synchronizer
stage, 40.8 ps later than release 1.2's. The aux pins' budgets of 4 ns leave
all but the trigger inputs' hold (9.7 ps) far from a miss. The figures are
those of the hand-off report of run 22.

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
  LINKDOWN goes to RUN when the level is seen high (section 6.1). While
  ``aux_rst_n`` is low the core keeps the level it last saw, and a link found
  down after the aux reset counts as a fall (section 8).
* ``aux_err_trigger[P]`` rises on an uncorrectable error seen by port ``P``. A
  rise triggers containment while the DPC Trigger Enable field of the port is
  not 00 (section 6.1).
* ``aux_contained[P]`` is the DPC Trigger Status of port ``P``. While it is
  high the port holds its link in Disabled, as PCIe requires of a contained
  port (DPC Unit Protocol Models, decisions taken in the models). After a
  release the link trains again and ``aux_link_up[P]`` rises. A flush that a
  link fall starts with DPC disabled leaves it low, and the link is not held
  in Disabled, unless an uncorrectable ECC error is found during that flush
  (section 6.5).

6.4 Configuration and the two instances
---------------------------------------

* The fabric routes each configuration request to the instance that owns its
  port, with the port field (bits 62 to 61) set to the port within that
  instance (section 5.1). Each instance completes its requests one at a time
  and in order.
* Software tells the releases apart by the Vendor Header at offset 0x144,
  which reads 0x01020001 (revision 2) in release 1.3, 0x01010001 (revision
  1) in release 1.2 and 0x01000001 (revision 0) in release 1.1 (section
  5.2).
* DPC Trigger Enable resets to 00 in releases 1.2 and 1.3 (01 in release
  1.1). The firmware enables DPC on each port by writing 01, 10 or 11 to the
  field after every ``core_rst_n``. Until then neither ``aux_err_trigger`` nor a DPC
  Software Trigger acts (section 5.2).
* With DPC disabled a fall of ``aux_link_up`` flushes the port without
  containing it, and every outstanding request still receives its terminating
  completion (section 6.1). This keeps a port whose software leaves DPC
  disabled from staying contained after its first link fall until the next
  reset.
* In release 1.3 an uncorrectable ECC error found during that flush sets DPC
  Trigger Status with reason 00, and the flush ends in CONTAINED with
  ``aux_contained`` high and the link held Disabled (sections 6.1 and 6.5).
  After a link fall at Trigger Enable 00 the firmware must therefore read
  DPC Trigger Status, and when it is set, clear it by writing 1, or the port
  stays contained. In release 1.2 such an error changed nothing.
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
reset pins in the test modes, were measured on the final layout of run 09 (and
not again on the release 1.1 layout, whose test trees come from the same
scripts) at
SS, in a timing session of the shift mode with the case analysis lifted and
with the derates and the pin driver of the constraints. The settling time is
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
lower bound covers the latest register clock arrival (295.1 ps at SS in
release 1.1, 423.6 ps in release 1.0.1, section 4) less the earliest arrival of any of the four at a load (3.2 ps for
``test_mode`` at SS), so that no change reaches a register before the clock
edge that it follows. ``test_mode`` is set before the first shift edge and held
for the whole test.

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
lengths below from the scan shift simulation of run 09, which shifted through
every chain without an error.

==========  ============  ===========================
Chains      Clock         Flip-flops per chain
==========  ============  ===========================
0 to 13     ``core_clk``  1,611
14          ``core_clk``  1,604
15          ``aux_clk``   23
==========  ============  ===========================

The 24,181 scan flip-flops take 1,611 shift cycles to load, 16.1 us at 100 MHz.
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
that names the build and the grade settings. Release 1.2 was handed off from
the functional ECO's build (``build/eco1``) in the same way. ``make
handoff-readback`` then reads the views back as the chip reads them. The
facts below bear on their use.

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

The SS Liberty view of the release 1.1 build (run 17) was timed at the budgets
of section 6.1, counted from the same register clock arrival as in the
layout, and compared with the layout at every timed pin of the functional
mode. The table gives the budget and the worst setup slack of each group,
all in ps.

==============  ======  ================  ================  ================
Pins            Budget  Inputs, layout    Outputs, layout   Outputs, Liberty
                        and Liberty
==============  ======  ================  ================  ================
port side       380     145.1 / 145.6     59.9              44.2
fabric links    475     51.7 / 51.7       89.1              73.1
completions     475     56.6 / 57.1       99.9              85.0
configuration   520     131.7 / 132.1     83.5              68.9
triggers        4000    5814.2 / 5814.6   5713.2            5692.3
==============  ======  ================  ================  ================

The comparison sets the chip's Grade 1 cell derates, as the chip does. The
setup arcs of the inputs agree with the layout within 0.8 ps. The derated
clock-to-output arcs agree with the layout's arrivals within 3.4 ps. At the
outputs the view reads up to 23 ps less slack than the layout, because the
chip's timer cannot take back the pessimism of the clock tree that an output
arc shares with the budget's reference register. The view is therefore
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

Release 1.3 holds groups of spare cells for a change in the metal layers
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
ATPG covers them and the chains keep their order. They lengthen the chains of
section 7.3: in release 1.3 chains 0 to 13 hold 1,624 flops, chain 14
holds 1,614 and the aux chain 15 holds 25 (run 20).

The project's equivalence proof and next-state comparison leave out a
``spare_*`` flip-flop only while its D input is tied and its output reaches
nothing but a scan input. Once a change uses a spare flop, both checks take
it in like any other register.

10.3 Placement figures
----------------------

The spare report (``make spare-report``) counts the spare cells by kind and
slice and measures the Manhattan distance from every standard-cell site to
the centre of its nearest group. Its figures for release 1.3 are listed
below.

=============================================  ==========================
Figure                                         Release 1.3
=============================================  ==========================
groups placed, of the 96 grid points           96 (run 20)
spare cells, aux cells included                2,019 (run 20)
greatest distance from a site to a group       28.1 um (run 20)
sites farther than 20 um from a group          13,973 of 1,802,348 (0.78%, run 20)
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

11 Release 1.3.1
================

Release 1.3.1 is a metal-only revision of release 1.3. Every cell of the
release 1.3 layout keeps its master, place and orientation, fill and spares
included, so the base layers of release 1.3 serve it unchanged and only
metal and via masks are cut again. The change is given in the DPC Unit
Interface Specification, section 12.

11.1 Firmware
-------------

A rise of ``aux_err_trigger`` or a write of 1 to DPC Software Trigger that
comes while a port's flush runs without status now contains the port, as an
uncorrectable ECC error already did in release 1.3. Such a flush follows a
fall of link up at Trigger Enable 00. Firmware that enables DPC during that
flush (Trigger Enable 01, 10 or 11) and then writes a Software Trigger, or a
switch that raises ``aux_err_trigger`` for a fatal error on that port, will
find DPC Trigger Status set with reason 10 (``aux_err_trigger``) or 11 with
extension 01 (Software Trigger), ``aux_contained`` high and the link held
Disabled once the flush ends. The port stays in CONTAINED until firmware
writes 1 to DPC Trigger Status, so the DPC interrupt or a poll of the status
must be serviced as for any containment. Release 1.3 ignored both triggers
there and returned the port to RUN at the next link up. Software tells the
releases apart by the Vendor Header at 0x144, which reads 0x01030001
(revision 3).

11.2 Masks
----------

The project's mask comparison (``make mask-compare``) compares the final
GDS of release 1.3 and release 1.3.1, layers flattened and merged, and the
instances of library masters by master, place and orientation. Every layer
up to and including V0 is equal, and no instance differs. The layers that
differ, and so the masks to cut again, are listed below.

==================================  ======================================
Layers                              Release 1.3.1 against release 1.3
==================================  ======================================
front end up to and including V0    equal
M1                                  equal
V1, M2, V2, M3, V3, M4, V4, M5      differ, cut again
V5, M6, V6, M7                      differ, cut again
V7, M8, V8, M9                      equal
==================================  ======================================

11.3 Views against release 1.3
------------------------------

The pins, pin order and outline are those of release 1.3, and the boundary
table of release 1.2 holds with no row different (3,466 rows). The change
adds no clock tree cell and moves no clock sink, so the insertion delays of
section 4 as measured on release 1.3 stand. The table below compares the
hand-off reports of the two releases (release 1.3 from the build of run 23,
release 1.3.1 from run 27).

============================================  ================  ================
Figure                                        Release 1.3       Release 1.3.1
============================================  ================  ================
``core_clk`` insertion, SS, mean              245.8 ps          245.9 ps
``core_clk`` insertion, SS, earliest, latest  228.6, 265.1 ps   228.6, 265.1 ps
skew over every ``core_clk`` sink, SS         36.5 ps           36.6 ps
clock slew, every tree pin, SS                35.8 ps           35.8 ps
Liberty output slack, worst per group, SS     63.1 to 121.3 ps  63.1 to 121.3 ps
Liberty input slack, worst per group, SS      50.2 to 133.5 ps  50.2 to 133.5 ps
scan chains, flops, shift errors              16, 24,375, 0     16, 24,375, 0
============================================  ================  ================

The insertion figures are the arrivals without derates of the hand-off
clock report. The Liberty slacks are those of the hand-off Liberty report at
the port budgets, over the port, fabric, completion and configuration
groups, and they move by 0.1 ps or less (run 27). The scan chains keep
their flops and order, because the change moves no scan pin of a register.
The clock gate of each slice's status and reason registers takes the new
trigger term on its test-enable pin, which ``scan_en`` holds high in scan
shift as before, so the chains shift as in release 1.3.

11.4 Spares left
----------------

The change uses 50 spare cells: 46 carry its logic (four of them BUFx4
cells that take the new term of each slice to its reason registers) and 4
BUFx4 cells buffer long new nets for slew. No spare flip-flop and no tie
cell is used. 1,969 spares stay free for a later change. The table below
gives, for the kinds that the change used up near some sites, the greatest
distance from a standard-cell site to a group that still holds a free spare
of the kind; for every other kind it stays 28.1 um, as in release 1.3.

==========  ======================  =========  ===================
Kind        Groups with a free one  Distance   Worst site (um)
==========  ======================  =========  ===================
AO21x1      90                      34.4 um    (111.73, 52.92)
AND3x1      88                      30.5 um    (98.12, 53.73)
BUFx4       88                      30.5 um    (98.12, 53.73)
OR2x2       88                      30.5 um    (98.12, 53.73)
==========  ======================  =========  ===================

The worst sites lie by the configuration logic between slices 1 and 2,
where the reason registers of all four slices sit. The spare report
(``make eco-spare-report``) lists the spares used and left by kind and
slice.
