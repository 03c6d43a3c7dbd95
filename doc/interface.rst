=====================================
DPC Unit Interface Specification
=====================================

1 Overview
==========

The DPC unit (``dpc_unit``) serves four x4 downstream ports of a PCIe switch.
Each port has its own slice with an egress path (fabric to port), an ingress
path (port to fabric), a non-posted request tracker and a flush engine. The
slices share a configuration completer, the aux-clock trigger logic and the
clock and reset roots. This document gives everything that is visible at the
block's pins: signals, transfer rules, descriptor and header formats,
registers, reset behaviour and the outcome wherever two requests meet on one
resource.

This edition describes release 1.4. Its differences from release 1.3.1 are
listed in section 13, those of release 1.3.1 from release 1.3 in section 12,
those of release 1.3 from release 1.2 in section 11, and those of release 1.2
from release 1.1 in section 10.

In the tables below ``P`` is the port number, 0 to 3.

2 Signals
=========

2.1 Port list
-------------

The block has the following pins. Directions are seen from the block.

==========================  =====  ======  ======  =============================================
Signal                      Dir    Width   Clock   Description
==========================  =====  ======  ======  =============================================
``core_clk``                in     1       --      core clock, 952 ps
``core_rst_n``              in     1       async   core reset, active low
``aux_clk``                 in     1       --      aux clock, 10 ns, asynchronous to ``core_clk``
``aux_rst_n``               in     1       async   aux reset, active low
``fabricP_eg_valid``        in     1       core    egress descriptor from the fabric
``fabricP_eg_ready``        out    1       core    block accepts a descriptor of any class
``fabricP_eg_np_ready``     out    1       core    block accepts a non-posted descriptor
``fabricP_eg_desc``         in     56      core    descriptor (section 3)
``portP_eg_valid``          out    1       core    egress descriptor to port P
``portP_eg_ready``          in     1       core    port accepts a descriptor
``portP_eg_np_ready``       in     1       core    port has non-posted credit
``portP_eg_desc``           out    56      core    descriptor
``portP_in_valid``          in     1       core    ingress descriptor from port P
``portP_in_ready``          out    1       core    block accepts a descriptor
``portP_in_desc``           in     56      core    descriptor
``fabricP_in_valid``        out    1       core    ingress descriptor to the fabric
``fabricP_in_ready``        in     1       core    fabric accepts a descriptor
``fabricP_in_desc``         out    56      core    descriptor
``fabricP_cpl_valid``       out    1       core    synthesized completion header
``fabricP_cpl_ready``       in     1       core    fabric accepts a header
``fabricP_cpl_hdr``         out    128     core    completion header (section 4)
``cfg_req_valid``           in     1       core    configuration request
``cfg_req_ready``           out    1       core    block accepts a request
``cfg_req_data``            in     64      core    request (section 5.1)
``cfg_cpl_valid``           out    1       core    configuration completion
``cfg_cpl_ready``           in     1       core    fabric accepts a completion
``cfg_cpl_data``            out    64      core    completion (section 5.1)
``aux_link_up``             in     4       aux     data link layer up, one bit a port
``aux_err_trigger``         in     4       aux     uncorrectable error seen by the port
``aux_contained``           out    4       aux     DPC Trigger Status of each port
``scan_en``                 in     1       --      scan shift enable
``scan_in``                 in     16      --      scan chain inputs
``scan_out``                out    16      --      scan chain outputs
``test_mode``               in     1       --      test mode, bypasses reset synchronizers
==========================  =====  ======  ======  =============================================

2.2 Transfer rules
------------------

Every stream is a valid/ready handshake. A transfer takes place on a rising
edge of ``core_clk`` where both ``valid`` and ``ready`` are high. A sender that
raises ``valid`` holds it and its data stable until the transfer. The one
exception is ``portP_eg_``, whose offered descriptor is withdrawn when a flush
starts (section 6.2). The port then discards it as if it had never been offered.
A receiver may raise and lower ``ready`` at any time. Every input and output of a stream
is registered inside the block, so no combinational path runs between pins.

The non-posted ready signals are advisory credits and do not take part in a
transfer:

* ``fabricP_eg_np_ready`` is high in RUN while the egress queue can take at
  least four more non-posted descriptors. In CONTAINED and LINKDOWN it follows
  the room of the eight-entry answer buffer, which holds synthesized headers
  waiting for ``fabricP_cpl_``. The room offered to the queue is the buffer's
  free count less the walk's answers in flight, less one word kept back. The
  signal is high after each edge at which that room, less the non-posted
  descriptors held in the ``fabricP_eg_`` link stage, is at least four, or at
  least five when a non-posted descriptor is taken at that edge. In FLUSH it
  is low. While it is low, the fabric must not start a new non-posted
  descriptor, but one already offered on ``fabricP_eg_`` is still accepted.
  The block lowers it early enough that a non-posted descriptor never waits in
  the link stage for queue space or answer-buffer room, so posted requests and
  completions behind it always enter. In CONTAINED and LINKDOWN they keep
  entering and being discarded whatever ``fabricP_cpl_ready`` does.
* ``portP_eg_np_ready`` is sampled by the block before it selects a
  non-posted head. While it is low, no new non-posted descriptor is selected
  for the port, and posted requests and completions pass the waiting
  non-posted list. Up to two non-posted descriptors that were selected before
  the fall can still be offered, so the port must lower it while it has room
  for two more.

2.3 Port-side behaviour of a slice
----------------------------------

The table below gives what each path does in each slice state (section 6).
"Answered" means that a non-posted request receives one synthesized
completion on ``fabricP_cpl_`` and is not sent to the port.

==============  ===================  ==========================  =====================
State           fabricP_eg\_ (in)    portP_eg\_ (out)            portP_in\_ (in)
==============  ===================  ==========================  =====================
RUN             accepted, queued     queued descriptors leave    accepted, forwarded
FLUSH           ready held low       valid low                   ready held low
CONTAINED       NP answered, P/Cpl   valid low                   accepted, discarded
                discarded
LINKDOWN        NP answered, P/Cpl   valid low                   accepted, discarded
                discarded
reset           ready low            valid low                   ready low
==============  ===================  ==========================  =====================

A descriptor still in the ``fabricP_eg_`` link stage when the slice enters RUN
is queued and sent to the port. A descriptor taken on ``portP_in_`` at the
edge that decides a trigger is forwarded.

2.4 Completion latency
----------------------

An ingress completion whose key has one valid tracker entry reaches
``fabricP_in_`` after the number of ``core_clk`` edges listed below, while
``fabricP_in_ready`` is high. The count runs from the edge that takes the
completion on ``portP_in_`` to the first edge that samples
``fabricP_in_valid`` high with it, and depends on the slice clock gate and on
egress traffic.

==============================================================  ==========
Condition                                                       Edges
==============================================================  ==========
nothing in flight, and no transfer on any stream of the port    10
or configuration write to it in the 12 cycles before (slice
clock gate closed)
the previous ingress completion of the port was accepted 3 to   9
10 cycles earlier, and nothing else is in flight
egress descriptors of the port in flight, and no other ingress  at most 12
descriptor
==============================================================  ==========

Egress traffic can take one write slot and one read slot of the shared queue
RAM from the completion, which gives the last row.

A completion that misses while the CAM holds a valid entry is checked against
every CAM entry, which holds the ingress path for about ``CAM_ENTRIES`` + 7
cycles (15 at 8 entries).

3 Descriptor format
===================

A descriptor is 56 bits. The class field decides how the rest is read.

=========  ======  ============================================
Bits       Field   Value
=========  ======  ============================================
[55:54]    class   00 posted, 01 non-posted, 10 completion,
                   11 reserved (handled as posted)
=========  ======  ============================================

A posted descriptor carries 54 opaque bits, which are forwarded unchanged.

A non-posted request descriptor has the fields below. Only egress non-posted
requests are tracked. Ingress non-posted requests from the port are forwarded
to the fabric like posted ones and are never tracked.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
[53:52]    kind              00 memory read, 01 I/O or configuration read,
                             10 I/O or configuration write, 11 atomic
[51:36]    requester ID      bus, device and function of the requester
[35:26]    tag               10-bit tag
[25:23]    attributes        ID-based ordering, relaxed ordering, no snoop
[22:20]    traffic class
[19:13]    lower address     address bits 6 to 0 of the first byte
[12:1]     byte count        bytes requested, 0 means 4096
[0]        reserved          forwarded unchanged
=========  ================  ================================================

A completion descriptor has the fields below.

=========  ================  ================================================
Bits       Field             Meaning
=========  ================  ================================================
[53:52]    status            00 successful, 01 unsupported request,
                             10 completer abort, 11 reserved (handled as
                             completer abort)
[51:36]    requester ID
[35:26]    tag
[25:19]    lower address     address bits 6 to 0 of this completion's first
                             byte
[18:7]     byte count        bytes remaining, this completion included;
                             0 means 4096
[6:0]      length            payload in dwords, 0 means 128
=========  ================  ================================================

An egress completion (fabric to port) answers a request of the device and is
forwarded unchanged. An ingress completion (port to fabric) is looked up in
the tracker. Its delivered byte count is ``4 * length - lower_address[1:0]``.
It is the last completion of its request when its status is not successful or
when the delivered count is at least its byte count. Otherwise the entry keeps
the completion's ``byte count - delivered`` as its remaining byte count and
``(lower address + delivered) mod 128`` as its lower address.

4 Completion header format
==========================

A synthesized completion is a PCIe completion header without data, placed in
the upper three dwords of ``fabricP_cpl_hdr``. Dword 0 is bits [127:96].

==========  ==================  ===============================================
Bits        Field               Value
==========  ==================  ===============================================
[127:125]   Fmt                 000 (no data)
[124:120]   Type                01010 (completion)
[119]       T9                  tag bit 9
[118:116]   TC                  traffic class of the request
[115]       T8                  tag bit 8
[114]       Attr[2]             attribute bit 2 (ID-based ordering)
[113:110]   LN, TH, TD, EP      0
[109:108]   Attr[1:0]           attribute bits 1 and 0
[107:106]   AT                  0
[105:96]    Length              0
[95:80]     Completer ID        Port ID register of the port
[79:77]     Status              001 unsupported request, 100 completer abort
[76]        BCM                 0
[75:64]     Byte Count          remaining byte count, 0 means 4096
[63:48]     Requester ID
[47:40]     Tag[7:0]
[39]        reserved            0
[38:32]     Lower Address       lower address of the remaining bytes
[31:4]      reserved            0
[3:2]       kind                request kind (section 3)
[1:0]       port                port number
==========  ==================  ===============================================

The status and the Completer ID are those in force when the header is built.
The status is unsupported request when the port's DPC Completion Control bit
is 1, and completer abort when it is 0.
A request answered from its own descriptor (never sent to the port) carries
the byte count and lower address of that descriptor.

5 Configuration
===============

5.1 Request and completion format
---------------------------------

Each configuration request is a Type 0 configuration read or write to one
port's configuration space, in one 64-bit beat. Every request receives exactly
one completion on ``cfg_cpl_``, in request order. The fields of a request
are listed below.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
[63]       write           1 write, 0 read
[62:61]    port            port number
[60:53]    tag             returned in the completion
[52:49]    byte enables    one bit per byte of the data dword
[48:39]    register        dword number in the 4 KB configuration space
[38:32]    reserved        0
[31:0]     data            write data, ignored for reads
=========  ==============  ================================================

A completion is also one 64-bit beat, with the fields below.

=========  ==============  ================================================
Bits       Field           Meaning
=========  ==============  ================================================
[63:56]    tag             tag of the request
[55:53]    status          000 successful
[52:32]    reserved        0
[31:0]     data            read data, 0 for writes
=========  ==============  ================================================

A read returns the whole dword whatever its byte enables. A read of an
unimplemented register returns 0, and a write to one has no effect. Both
complete successfully.

5.2 Register map
----------------

Each port has the registers below, at the byte offsets given. Bits not listed
read 0 and ignore writes. RW1C bits are cleared by writing 1.

=======  ==============================  =======  ==========  ======================================
Offset   Register and bits               Access   Reset       Function
=======  ==============================  =======  ==========  ======================================
0x100    DPC Extended Capability Header  RO       0x1401001D  ID 0x001D, version 1, next 0x140
0x104    [15:0] DPC Capability           RO       0x0080      software triggering supported
0x104    [17:16] DPC Trigger Enable      RW       00          00 disables DPC, 01 to 11 enable it
0x104    [18] DPC Completion Control     RW       0           1 unsupported request, 0 completer abort
0x104    [22] DPC Software Trigger       W        0           writing 1 triggers if enabled, reads 0
0x108    [0] DPC Trigger Status          RW1C     0           the port is contained
0x108    [2:1] DPC Trigger Reason        RO       0           see below
0x108    [6:5] Trigger Reason Extension  RO       0           see below
0x140    Vendor Capability Header        RO       0x0001000B  ID 0x000B, version 1, next 0
0x144    Vendor Header                   RO       0x01040001  ID 1, revision 4, length 0x10
0x148    [15:0] Port ID                  RW       0           completer ID of synthesized completions
0x148    [16] Flush Busy                 RO       0           the flush engine is running
0x148    [17] Link Up                    RO       --          ``aux_link_up`` as seen by the core
0x148    [18] Link Down Hold             RO       0           the slice is in LINKDOWN
0x14C    [15:0] Unexpected Completions   RO       0           saturating count of completions dropped
                                                              by a tracker miss. Completions
                                                              discarded at ``portP_in_`` in
                                                              CONTAINED or LINKDOWN are not counted
0x14C    [31:16] Corrected ECC Errors    RO       0           saturating count
=======  ==============================  =======  ==========  ======================================

DPC Trigger Enable returns to 00 at every ``core_rst_n``, and DPC stays
disabled until software writes another value. The values 01, 10 and 11 enable
DPC and act alike, because ``aux_err_trigger`` carries no error severity. The
value 11 is reserved in the DPC Control Register of the PCI Express Base
Specification, and the block takes it as an enable.

A write of 1 to DPC Software Trigger acts only when the Trigger Enable value
in force after the same write is not 00. One write of Trigger Enable 01 with
Software Trigger 1 therefore contains the port with reason 11 and extension
01, while a write of 00 with Software Trigger 1 does not. A write whose byte
enable 2 is clear changes neither field.

The trigger reason of the first trigger of a containment is held until the
status is cleared:

============================  ==========  ===========
Trigger                       Reason      Extension
============================  ==========  ===========
link down (fall of link up)   00          00
uncorrectable ECC error       00          00
``aux_err_trigger``           10          00
DPC Software Trigger          11          01
============================  ==========  ===========

When two or more triggers are decided at one core edge, the reason is that of
the first of them in this order: a fall of link up, a rise of
``aux_err_trigger``, a write of 1 to DPC Software Trigger, an uncorrectable ECC
error. The order holds in RUN, in LINKDOWN and in a flush without status. A
fall of link up is a trigger only in RUN, so elsewhere ``aux_err_trigger``
comes first.

6 Containment
=============

6.1 Slice states
----------------

A slice is in one of four states. It starts in LINKDOWN after reset and goes
to RUN when ``aux_link_up`` of its port is seen high. DPC is enabled while the
DPC Trigger Enable field of the port is not 00 (section 5.2).

==========  ===================================================================
State       Entered on
==========  ===================================================================
RUN         link up seen in LINKDOWN, or a release while the link is up
FLUSH       a fall of link up in RUN at any Trigger Enable value, or a trigger
            that contains the port in RUN or LINKDOWN
CONTAINED   end of a flush with DPC Trigger Status 1 at the finishing edge
            (section 6.5)
LINKDOWN    reset, end of a flush with DPC Trigger Status 0 at the finishing
            edge, or a release while the link is down
==========  ===================================================================

With the aux edge S that first samples link up high and c1 as in section 6.4,
a slice in LINKDOWN enters RUN at c3, or at c4 when its clock gate was closed,
or one edge later when the synchronizer takes the level late. A descriptor
taken on ``portP_in_`` at or before that edge is discarded.

A trigger is a fall of link up, a rise of ``aux_err_trigger``, a write of 1 to
DPC Software Trigger, or an uncorrectable ECC error in a word that the slice
uses. A trigger that contains the port sets DPC Trigger Status and its reason
at once and starts a flush, which ends in CONTAINED. In LINKDOWN such a flush
finds nothing outstanding. A fall of link up with DPC disabled starts the same
flush but sets no status. DPC Trigger Status, the reason and ``aux_contained``
stay 0, and the port does not hold its link Disabled. At the end of the flush
the slice goes to LINKDOWN, and then to RUN once link up is seen high, unless
a trigger set the status during the flush (below). Either flush gives every
outstanding request one terminating completion (section 6.2).

The outcome of each trigger is listed below.

=====================================  ==============  =======================  ==============
Trigger                                Acts in         DPC enabled              DPC disabled
=====================================  ==============  =======================  ==============
fall of link up                        RUN             contains                 flush without
                                                                                status, then
                                                                                LINKDOWN
rise of ``aux_err_trigger``            RUN, LINKDOWN   contains                 ignored
rise of ``aux_err_trigger``            FLUSH without   sets status, reason      ignored
                                       status          10, the flush ends in
                                                       CONTAINED
write of 1 to DPC Software Trigger     RUN, LINKDOWN   contains                 ignored
write of 1 to DPC Software Trigger     FLUSH without   sets status, reason      ignored
                                       status          11, extension 01, the
                                                       flush ends in CONTAINED
uncorrectable ECC error                RUN, LINKDOWN   contains                 contains
uncorrectable ECC error                FLUSH without   sets status, reason      sets status,
                                       status          00, the flush ends in    reason 00, the
                                                       CONTAINED                flush ends in
                                                                                CONTAINED
=====================================  ==============  =======================  ==============

While the slice flushes without status, a rise of ``aux_err_trigger`` decided
with DPC enabled, a write of 1 to DPC Software Trigger that acts (section 5.2)
and an uncorrectable ECC error each set DPC Trigger Status with the reason of
that trigger. ``aux_contained`` then rises and the port holds its link
Disabled, as in any containment. The flush goes on unchanged and ends in
CONTAINED (section 6.5), and a write of 1 to DPC Trigger Status then releases
the slice (section 6.3). Every other trigger in FLUSH or CONTAINED changes
nothing. This covers a fall of link up during any flush, and every trigger
during a flush that already has status, where the first reason stands.

The Trigger Enable value in force when a trigger is judged in the core domain
decides its outcome (section 6.4). A later write of Trigger Enable alone
changes neither a running flush nor a containment, but it decides the outcome
of the triggers that follow it.

An uncorrectable ECC error contains the slice at every Trigger Enable value,
00 included, because the queue or tracker of the slice can no longer be
trusted. This is the one difference from the enable rule of the DPC Control
Register in the PCI Express Base Specification, under which 00 disables DPC.

6.2 Flush
---------

When a flush starts the slice freezes its port link. Egress descriptors already
selected for the port are cancelled, and ``portP_eg_valid`` falls.
``fabricP_eg_ready`` and ``portP_in_ready`` are held low. The egress queue is
then drained in ordering-rule order. Posted requests and completions are
discarded. A queued non-posted request was never sent and is answered from its
own descriptor. A non-posted request that was selected and cancelled has a
tracker entry and is answered by the walk.

The ingress queue keeps draining to ``fabricP_in_`` in ordering-rule order,
and its completions keep updating and retiring tracker entries. When the
egress queue is empty, the flush engine walks the tracker, set by set and then
the overflow CAM, and emits one synthesized completion for each valid entry,
with the entry's remaining byte count and lower address, and clears the entry.
A completion that reaches the tracker after the walk has retired its entry
misses and is dropped as unexpected. Each outstanding request therefore
receives exactly one terminating completion, real or synthesized.

A full tracker drains within 800 core cycles of the trigger being seen in the
core domain, with ``fabricP_cpl_ready`` and ``fabricP_in_ready`` held high.

6.3 Contained and released
--------------------------

In CONTAINED and LINKDOWN, new egress non-posted requests are answered and
posted requests and completions are discarded. ``portP_in_`` is accepted and
discarded, so nothing received after the trigger reaches the fabric.

Software releases a contained slice by writing 1 to DPC Trigger Status. The
write is ignored while the flush runs, and while the port's ingress link
stage, ingress queue, tracker pipeline or the tracker's eight-entry result
buffer still holds a descriptor from before the trigger. Only the
``fabricP_in_`` output stage (its register and skid register) may still hold
one when the clear is taken. An ignored clear leaves the status at 1, and
software repeats it.
After a release the slice goes to RUN if link up is seen high, and otherwise
to LINKDOWN without setting the status again. Only a new fall of link up
triggers again.

6.4 Trigger Enable writes against triggers
------------------------------------------

The edges below are rising edges of the clock named. A configuration write is
accepted at the ``core_clk`` edge A at which ``cfg_req_valid`` and
``cfg_req_ready`` are both high. The DPC Control register holds the new value
from edge A+2. A trigger judged at A+3 or later therefore takes the new
Trigger Enable value, and one judged at A+2 or earlier the old value. Every
trigger is judged at the edge that decides it, apart from a rise of
``aux_err_trigger`` (below). A write of 1 to DPC Software Trigger accepted at
edge A is decided at A+4.

For an aux event on port ``P``, take the ``aux_clk`` edge S that first samples
the new level of ``aux_err_trigger[P]`` or ``aux_link_up[P]``, and number the
``core_clk`` edges after S from c1. A rise of ``aux_err_trigger`` is judged on
the Trigger Enable value at c3 and decided at c4, where its flush starts, as
is a fall of link up. Either may come one edge later, because the core
synchronizer may take the level one edge later.

A rise of ``aux_err_trigger`` is judged on the new value when c1 is edge A+1
or later, and on the old value when c1 is A-1 or earlier. At c1 = A either
outcome is correct. A fall of link up is judged on the new value when c1 is
edge A or later, and on the old value when c1 is A-2 or earlier. At c1 = A-1
either outcome is correct.

6.5 Triggers at the end of a flush without status
-------------------------------------------------

The end state of a flush is taken from DPC Trigger Status as it is set at the
finishing edge itself, so a slice never sits in LINKDOWN with the status set.
Take F as the ``core_clk`` edge at which the slice leaves FLUSH, one edge after
the last synthesized completion of the walk has been handed to the answer
buffer. A trigger is decided at edge E when the slice's state registers sample
it. For an uncorrectable ECC error this is the edge that samples the
uncorrectable flag of a queue or tracker read, and for the other triggers it
is given in section 6.4. The table below gives the outcome at the pins for a
flush that started without status (a fall of link up at Trigger Enable 00),
when one of the triggers that act in such a flush (section 6.1) is decided at
E. The reason is that of the trigger (section 5.2).

===========  ============================================================  =======
Edge E       Outcome                                                       Flushes
===========  ============================================================  =======
F-3 to F-1   status 1 with the reason from E, the walk goes on, CONTAINED  1
             at F
F            status 1 with the reason and CONTAINED, both at F             1
F+1, F+2     LINKDOWN with status 0 from F, then a second flush with       2
             status and the reason from E, which finds nothing
             outstanding and ends in CONTAINED
none         LINKDOWN with status 0 at F, then RUN once link up is seen    1
===========  ============================================================  =======

A rise of ``aux_err_trigger`` is decided at c4 or one edge later (section
6.4). When c4 is F, the outcome of row F and that of row F+1 are both correct.
At any other c4 the two edges give the same outcome, apart from the edge at
which the status is set.

``aux_contained`` follows DPC Trigger Status within four ``aux_clk`` edges,
when the status is set and when it is cleared. In each case with status the
port holds its link Disabled, and a write of 1 to DPC Trigger Status then
releases the slice (section 6.3). At every edge each outstanding request still
receives exactly one terminating completion.

7 Ordering and shared resources
===============================

The rules below give the outcome wherever two requests meet on one resource.
Where a rule says that the order is free, any order is correct and the
testbench accepts each.

======================================================  ========================================================
Case                                                    Outcome
======================================================  ========================================================
egress posted or completion behind a waiting NP         passes the NP (PCIe ordering); P and Cpl keep their order
egress NP behind posted                                 never passes posted requests
egress NP behind a completion                           the order is free
egress completion and posted request                    completion never passes posted; posted may pass Cpl
ingress descriptors of one port                         forwarded to ``fabricP_in_`` in arrival order
two completions of one request                          applied to the entry in arrival order
completion and walk on one entry                        whichever reaches the tracker first wins; the other
                                                        sees the result (updated entry, or a miss)
synthesized completion and real completion of           the synthesized header is offered only after every real
one request                                             completion of that request that passed the tracker has
                                                        been accepted on ``fabricP_in_``
transfers on ``fabricP_in_`` and ``fabricP_cpl_``       the fabric must keep their acceptance order for
                                                        completions of one request
headers of one port on ``fabricP_cpl_``                 answers to queued NPs first, then the walk in set order
                                                        and CAM order; the order among different requests is
                                                        otherwise free
new NP with the key of a valid entry                    the older entry is cleared without a completion before
                                                        the new request leaves for the port or is answered
                                                        from its own descriptor
two NPs to one set                                      each gets its own way or CAM entry; a third waits for a
                                                        free entry and blocks only the NP list
configuration requests                                  completed one at a time in order
configuration access and trigger in one cycle           a read accepted at the edge that decides a trigger, or
                                                        later, returns the new status
write of DPC Trigger Enable and a trigger               the value in force when the core judges the trigger
                                                        acts (section 6.4)
clear of Trigger Status during the flush                ignored
two triggers decided at one core edge                   the reason of the first in the order of section 5.2
trigger and the end of a flush without status           the status as set at the finishing edge, that edge's
                                                        trigger included, decides the end state (section 6.5)
ports                                                   fully independent; their relative order is free
======================================================  ========================================================

The tracker holds 256 way entries (128 sets of 2 ways) and 8 overflow CAM
entries per port. The CAM depth is the parameter ``CAM_ENTRIES`` of
``dpc_unit``, which accepts 8 to 32 and is 8 in this build. The set of a request is a fold of its 26-bit key
``K = {requester ID, tag}``::

    set = K[6:0] ^ K[13:7] ^ K[20:14] ^ {2'b00, K[25:21]}

A non-posted request takes a free way of its set, or else a free CAM entry.
When neither is free it waits at the head of the NP list.

A requester that ends a request by its own completion timeout and reuses the
tag must not do so while a completion for the old request is already offered
on ``fabricP_in_`` or ``fabricP_cpl_``. The block cannot tell such a completion
from one for the new request. The old request keeps its tracker entry until
the new request's purge clears it, so a late completion of the old request
that reaches the tracker is forwarded on ``fabricP_in_`` and never dropped
while the new request is outstanding. It updates the old entry, or the new
request's entry once that has been written, and either outcome is correct.

8 Clocks and resets
===================

``core_clk`` runs at 952 ps and ``aux_clk`` at 10 ns, asynchronous to each
other. The aux pins are sampled and driven on ``aux_clk``, and every crossing
between the clocks goes through a two-flip-flop synchronizer.

Both resets assert asynchronously and release synchronously to their own
clock. Their effects and minimum lengths are below.

==============  ============  ======================================================================
Reset           Minimum low   Effect
==============  ============  ======================================================================
``core_rst_n``  16 core       every core register, queue, tracker valid bit, configuration register
                cycles        and counter is cleared; every slice enters LINKDOWN; all ``ready``
                              and ``valid`` outputs fall as soon as the reset is asserted and stay
                              low until the release sequence below. A core reset clears Link Up, and
                              while it lasts the slice loads its link and error levels from the aux
                              captures. After a core reset that ends while the aux side is in reset,
                              Link Up reads 0 until the aux side's first samples reach the core. The
                              slice enters RUN if the captures, which an aux reset clears at E+2,
                              still held link up when the core reset ended, and otherwise it stays
                              in LINKDOWN until those samples arrive
``aux_rst_n``   4 aux         with E the first ``aux_clk`` edge after the assertion,
                cycles        ``aux_contained`` is cleared at E, the aux side is in reset for the
                              core from E+1, and the aux captures of ``aux_link_up`` and
                              ``aux_err_trigger`` are cleared at E+2; while the aux side is in
                              reset the core holds the link level and error level it last saw;
                              when the aux side is out of reset, a link found down that was last
                              seen up counts as a fall, and no other edge is taken
==============  ============  ======================================================================

Both releases are synchronous, so their first cycles are fixed. The table
below counts rising edges of each reset's own clock after its pin rises.

==============  =====  ==================================================================
Reset           Edge   Event
==============  =====  ==================================================================
``core_rst_n``  1-3    every ``ready`` output still low
``core_rst_n``  4      ``fabricP_eg_ready``, ``fabricP_eg_np_ready``, ``portP_in_ready``
                       and ``cfg_req_ready`` rise, so edge 5 is the first that takes a
                       transfer
``aux_rst_n``   1-2    ``aux_contained`` still low
``aux_rst_n``   3      ``aux_contained`` follows DPC Trigger Status again
``aux_rst_n``   5      ``aux_link_up`` and ``aux_err_trigger`` first sampled; these
                       samples are the starting levels, so a link found down counts as a
                       fall and a high error level is no rise
``aux_rst_n``   6      the aux side is out of reset for the core; a rise of
                       ``aux_err_trigger`` first sampled here may or may not trigger,
                       because it reaches the core clock together with the end of the aux
                       reset
``aux_rst_n``   7      from here a rise of ``aux_err_trigger`` triggers as usual
==============  =====  ==================================================================

A link that falls near the end of a core reset alone is seen as follows. Take
the first rising edge of ``core_clk`` after the ``aux_clk`` edge that first
samples ``aux_link_up`` low, and number it among the ``core_clk`` edges after
``core_rst_n`` rises. At the first edge or earlier the slice stays in
LINKDOWN and takes no trigger. At the third edge or later the fall starts a
flush, which is judged on the DPC Trigger Enable value as section 6.4 gives
it. That value is the reset value 00, so the flush sets no status and ends in
LINKDOWN, unless a write of the field has already taken effect or a trigger
sets the status during the flush (section 6.1). At the second edge either
outcome is correct, because the core synchronizer may take the level one edge
later.

The core minimum covers two synchronizer stages, the per-slice reset stage,
the clock-gate enable latency and the reset edge itself, with margin. Memory
contents are not cleared by reset. A word that was never written after reset
is never read as valid, so its random contents raise no ECC error.

Outstanding requests lost by a core reset receive no completion. Completions
for them that arrive later are dropped as unexpected.

9 Error correction
==================

Queue words, way entries and CAM entries are each one (64,57) SEC-DED
codeword. A single-bit error is corrected and counted in Corrected ECC
Errors. A double-bit error in a word that the slice uses is an uncorrectable
error and triggers containment of that slice. In FLUSH it acts only while the
flush runs without status (section 6.1).

10 Changes from release 1.1
===========================

Release 1.2 changes the enable rules of the DPC Control register. It adds no
port, pin, register bit or state. The behaviour that differs from release 1.1
is listed below. Trigger Enable is taken at the value that decides the
trigger (section 6.4).

====================================  =============  ============================================
Behaviour                             Release 1.1    Release 1.2
====================================  =============  ============================================
DPC Trigger Enable reset value        01             00, DPC disabled
fall of link up in RUN at 00          contains       flush without status, then LINKDOWN
DPC Software Trigger at 00            contains       ignored
ECC error in a flush without status   no such flush  changes nothing, the flush ends in LINKDOWN
Vendor Header                         0x01000001     0x01010001 (revision 1)
====================================  =============  ============================================

11 Changes from release 1.2
===========================

Release 1.3 closes the one rule that release 1.2 left open, for an
uncorrectable ECC error found during a flush without status, and raises the
revision field of the Vendor Header. It adds no port, pin, register bit or
state. The behaviour that differs from release 1.2 is listed below.

====================================  ================================  ===============================================
Behaviour                             Release 1.2                       Release 1.3
====================================  ================================  ===============================================
ECC error in a flush without status   changes nothing, the flush ends   sets DPC Trigger Status with reason 00, raises
                                      in LINKDOWN                       ``aux_contained`` and holds the link Disabled.
                                                                        The flush ends in CONTAINED (section 6.1)
ECC error at the finishing edge of    not counted, the flush ends in    counted, the flush ends in CONTAINED
such a flush                          LINKDOWN                          (section 6.5)
Vendor Header                         0x01010001 (revision 1)           0x01020001 (revision 2)
====================================  ================================  ===============================================

12 Changes from release 1.3
===========================

Release 1.3.1 is a metal-only revision of release 1.3. A rise of
``aux_err_trigger`` and a write of DPC Software Trigger now contain a port
whose flush runs without status, as the uncorrectable ECC error already did,
and the revision field of the Vendor Header is raised. The order in which two
triggers at one edge take their reason is stated for the first time. Release
1.3.1 adds no port, pin, register, register bit or state. The behaviour that
differs from release 1.3 is listed below.

=======================================  ==============================  ===============================================
Behaviour                                Release 1.3                     Release 1.3.1
=======================================  ==============================  ===============================================
rise of ``aux_err_trigger`` with DPC     ignored, the flush ends in      sets DPC Trigger Status with reason 10, raises
enabled in a flush without status        LINKDOWN                        ``aux_contained`` and holds the link Disabled.
                                                                         The flush ends in CONTAINED (section 6.1)
write of 1 to DPC Software Trigger that  ignored, the flush ends in      sets DPC Trigger Status with reason 11 and
acts, in a flush without status          LINKDOWN                        extension 01, raises ``aux_contained`` and
                                                                         holds the link Disabled. The flush ends in
                                                                         CONTAINED (section 6.1)
either trigger at edges F-3 to F of      not counted, the flush ends in  counted as for an ECC error, with either
such a flush                             LINKDOWN                        outcome correct for ``aux_err_trigger`` when
                                                                         c3 is F (section 6.5)
two triggers decided at one core edge    order not specified             reason by a stated order, in RUN, LINKDOWN and
                                                                         a flush without status (section 5.2)
Vendor Header                            0x01020001 (revision 2)         0x01030001 (revision 3)
=======================================  ==============================  ===============================================

13 Changes from release 1.3.1
=============================

Release 1.4 is a new layout of the RTL. It corrects the reset value of the
Vendor Capability Header, ignores a clear of DPC Trigger Status in one more
case, lets ``fabricP_eg_np_ready`` follow the answer buffer in CONTAINED and
LINKDOWN, moves every aux-side step of an aux reset one ``aux_clk`` edge later
and raises the revision field of the Vendor Header. Release 1.4 adds no port,
pin, register, register bit or state. The behaviour that differs from release
1.3.1 is listed below.

=======================================  ==============================  ===============================================
Behaviour                                Release 1.3.1                   Release 1.4
=======================================  ==============================  ===============================================
Vendor Capability Header reset value     0x0010000B (version 0,          0x0001000B (version 1, next 0)
                                         next 0x001)
write of 1 to DPC Trigger Status         ignored during the flush and    also ignored while the tracker's result buffer
                                         while the ingress link stage,   holds such a descriptor (section 6.3)
                                         ingress queue or tracker
                                         pipeline holds a descriptor
                                         from before the trigger
``fabricP_eg_np_ready`` outside RUN      high in CONTAINED and           in CONTAINED and LINKDOWN, high while the
                                         LINKDOWN, low in FLUSH          answer buffer's offered room keeps a margin of
                                                                         four (section 2.2), low in FLUSH
aux reset asserted                       aux side in reset for the core  aux side in reset for the core at E+1, captures
                                         at the first ``aux_clk`` edge   cleared at E+2 (section 8)
                                         E, captures cleared at E+1
aux reset released                       pins first sampled at the       pins first sampled at edge 5, a rise may or may
                                         fourth ``aux_clk`` edge after   not trigger at 6, triggers as usual from 7
                                         the release, a rise may or may  (section 8)
                                         not trigger at 5, triggers as
                                         usual from 6
Vendor Header                            0x01030001 (revision 3)         0x01040001 (revision 4)
=======================================  ==============================  ===============================================
