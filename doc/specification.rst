=========================
DPC Unit Specification
=========================

1 Design
========

The DPC unit (``dpc_unit``) is the downstream-port containment and
completion-synthesis block of an automotive PCIe Gen4 switch. The switch holds
two instances, and each serves four x4 downstream ports. The block is one flat
level on ASAP7 with about 85,000 cells and twelve SRAM macros. It is closed at
952 ps (1.05 GHz) at SS, 0.63 V and 100 C under the AEC-Q100 Grade 1 settings
of section 8.

Each port has a slice of the block. A slice queues descriptors in both
directions, tracks every non-posted (NP) request sent toward its port, and on
containment flushes its queues and answers each outstanding request with one
synthesized completion. Every request therefore ends with exactly one
terminating completion, real or synthesized. The slices share only the
configuration completer, the aux-domain trigger logic and the clock and reset
roots.

Pins, formats, registers, slice states and ordering rules are specified in the
DPC Unit Interface Specification. This document describes the structure behind
them, derives its budgets and gives the physical design.

The size is set by the depth of the overflow CAM, the RTL parameter
``CAM_ENTRIES`` (planned 32, accepted 8 to 32). It is chosen at the first
synthesis to come nearest 85,000 cells and is not changed afterwards to pad or
cut the design. With clock gating, synthesis gave 82,781 cells at 8 entries
and about 88,600 at 16, so the block is built with 8 entries (run 03 of the
run records).

2 Units
=======

The RTL holds one module per file. The units and their instance names are
listed below. The instance names are fixed, because the testbench's RAM fault
hook finds the macros by them.

=========================  ===========================  ==============================================
Unit                       Instances                    Contents
=========================  ===========================  ==============================================
``dpc_unit``               top                          four slices, shared logic, root clock gates
``dpc_reset_sync``         ``u_core_reset``,            asynchronous assertion, release through two
                           ``u_aux_reset``              flip-flops, bypassed by ``test_mode``
``dpc_cfg``                ``u_cfg``                    configuration decoder and completer, DPC
                                                        capability registers of the four ports
``dpc_aux``                ``u_aux``                    aux-domain trigger capture, ``aux_contained``,
                                                        crossings to and from the core clock
``dpc_clock_gate``         ``u_shared_gate``,           root-level gates (section 7.4) and the RAM
                           ``g_port[P].u_slice_gate``   read and write gates
``dpc_port``               ``g_port[P].u_port``         one slice: link stages, state machine, trigger
                                                        edges, clock-gate enable
``dpc_queue``              ``u_queue``                  egress and ingress queues in one RAM, lists,
                                                        ordering arbiter
``dpc_tracker``            ``u_tracker``                way RAMs ``u_way0_ram`` and ``u_way1_ram``,
                                                        valid bits, pipeline, forwarding, buffers
``dpc_cam``                ``u_cam``                    ``CAM_ENTRIES`` entries, one-cycle match and
                                                        hit select
``dpc_flush``              ``u_flush``                  freeze, queue drain, tracker walk, answers
                                                        while contained
``dpc_cpl_format``         ``u_format``                 128-bit completion header
``dpc_ram_128x64``         ``u_ram``, ``u_way0_ram``,   wrapper of ``fakeregfile_128x64`` with its
                           ``u_way1_ram``               read and write clock gates
``dpc_secded_encode``      per use                      (64,57) SEC-DED encoder
``dpc_secded_decode``      per use                      (64,57) SEC-DED decoder and error flags
``dpc_sync``               per use                      two-flip-flop synchronizer without reset
=========================  ===========================  ==============================================

3 Memories
==========

3.1 Queue RAM
-------------

Each slice holds three ``fakeregfile_128x64`` macros (128 words of 64 bits, one
read and one write port, 8.36 x 33.6 um, pins on one long side on M4). The kit
ships no usable model of the macro, so the project has written a behavioural
model. It returns the old word when a read and a write of one address share an
edge.

The queue RAM holds both directions of a slice, as shown below. Each word is
one SEC-DED codeword of a 56-bit descriptor and one spare bit.

=======  ====================  ==================================================
Words    Direction             Lists
=======  ====================  ==================================================
0-63     egress (to port)      posted, non-posted (at most 48 words), completion,
                               free
64-127   ingress (to fabric)   one arrival-order list, free
=======  ====================  ==================================================

The link pointers, list heads and tails, the free lists and the NP count are
flip-flops, so list updates never wait for a RAM read. For each egress NP word
the set index of its request (section 3.2) is computed in the fabric link stage
and kept in flip-flops beside the link pointer, so that the arbiter can test
the head's set for a free way without reading the word.

The RAM's two ports carry the full load of the throughput target. Each
direction moves one descriptor every two cycles, so the write port and the read
port each serve one egress and one ingress access per two cycles. Each port is
granted by a work-conserving arbiter that alternates between the directions
under load and gives an idle direction's slot to the other. A word is read no
earlier than the edge after its write has landed.

3.2 Tracker entries
-------------------

The two way RAMs hold way 0 and way 1 of the 128 sets, one set per word. The
set of a request is the fold of its 26-bit key ``{requester ID, tag}`` given in
the DPC Unit Interface Specification, section 7. The fields of an entry are
listed below.

=====================  ======  ==============================================
Field                  Bits    Use
=====================  ======  ==============================================
requester ID           16      key
tag                    10      key
attributes             3       returned in the synthesized header
traffic class          3       returned in the synthesized header
lower address          7       updated by each partial completion
remaining byte count   12      updated by each partial completion
request kind           2       returned in the synthesized header
padding                4       zero
total                  57      data bits of one (64,57) codeword
=====================  ======  ==============================================

The 256 way valid bits and the ``CAM_ENTRIES`` CAM valid bits are flip-flops.
A CAM entry holds the same 64-bit codeword in flip-flops.

3.3 Error correction
--------------------

Queue words, way words and CAM entries are each one (64,57) extended Hamming
codeword: 57 data bits, six Hamming check bits and one overall parity bit. The
decoder is about nine XOR levels deep, and no other logic shares its pipeline
stage.

A single-bit error is corrected and counted in Corrected ECC Errors. A
double-bit error triggers containment of the slice (DPC Unit Interface
Specification, section 9), but only in a word that the slice uses. A word is
used when it is on a queue list and read for its descriptor, or when it is the
word of a valid tracker entry that no forwarding source of section 4.4
replaces. Never-written words hold random bits after power-up, and a (64,57)
decoder flags about half of them as uncorrectable, so an error flag is taken
only after forwarding and only for a used word.

A descriptor with an uncorrectable error is discarded. A tracker entry with an
uncorrectable error is cleared without a completion. Corrected words are not
scrubbed, except when the operation writes the entry back anyway.

4 Data flow and pipelines
=========================

Every stream is registered at the boundary. Input valid and data pins go
straight into flip-flops. Each output stage is a two-entry skid stage whose
output register drives the pin, and an input ready pin drives only the load
enables of that stage, which is what a full-rate valid/ready stream needs. No
path runs from an input pin to an output pin.

4.1 Egress path
---------------

An egress descriptor passes the stages below. The cycles after the queue write
depend on the ordering arbiter, which picks heads by the PCIe ordering rules
(DPC Unit Interface Specification, section 7).

=============  =================================================================
Stage          Work
=============  =================================================================
fabric link    ``fabricP_eg_`` register, class decode, set index of an NP request
queue write    encode, write a free egress word, link it to its class list
pick           arbiter picks a head, an NP reserves a way or CAM entry
               (section 4.5), read address sampled
correct        RAM word decoded and corrected
port link      ``portP_eg_`` register, an NP's purge lookup issues and its entry
               word is encoded into the allocation write buffer
=============  =================================================================

The NP list holds at most 48 words, so posted requests and completions always
find a free word. ``fabricP_eg_np_ready`` is a register that falls when fewer
than four NP descriptors could still be written, counting both the 48-word
limit and the free words, and counting a descriptor in the fabric link stage
as written. Four covers the descriptor whose arrival crosses the threshold,
one offered while the registered pin still shows high, one that the fabric
starts on its last high sample, and one more for a fabric that registers its
response. An NP therefore never waits in the link stage, and posted requests
and completions behind it always enter. In CONTAINED and LINKDOWN the register
keeps the same margin of four against the room of the flush engine's answer
buffer instead, as the DPC Unit Interface Specification, section 2.2, gives it.

The arbiter picks at most one NP head every two cycles. An NP head that finds
no free way or CAM entry, or whose port has lowered ``portP_eg_np_ready``,
blocks only the NP list. The credit input is registered before the arbiter
uses it, so NP heads picked in the three cycles before the registered fall can
still reach the port link stage. At one NP pick every two cycles that is at
most two, which is why the port lowers the credit while it has room for two.

4.2 Ingress path
----------------

An ingress descriptor passes the stages below. All ingress descriptors are
kept on one list and leave in arrival order.

=============  =================================================================
Stage          Work
=============  =================================================================
port link      ``portP_in_`` register
queue write    encode, write a free ingress word, link it to the list
read           read address of the list head sampled
correct        RAM word decoded and corrected
tracker        a completion's issue, read, correct, compare and merge
               (section 4.3), other classes waiting in step
fabric link    ``fabricP_in_`` register, with the tracker write-back
=============  =================================================================

A posted or NP descriptor is forwarded unchanged. A completion looks up the
tracker. A hit updates the remaining byte count and lower address, or retires
the entry on its last completion, and the completion is forwarded. A completion
that misses is checked again against the corrected CAM entries (section 4.6).
One that still misses is unexpected. It is dropped and counted in Unexpected
Completions.

After compare and merge every ingress descriptor, a completion together with
its lookup result, enters the tracker's eight-entry result buffer. It waits
there, in arrival order, until the ``fabricP_in_`` output stage takes it. An
empty buffer adds no cycle, since the output register loads at the end of the
write-back cycle. A completion looked up by the tracker can therefore be
waiting only in the result buffer or in the ``fabricP_in_`` output stage (its
register or its skid register). The flush engine relies on this (section 5.1).

4.3 Tracker pipeline
--------------------

The tracker issues one operation per cycle. An operation is a completion
lookup, a purge lookup (section 4.5), a recheck step (section 4.6) or a walk
step (section 5.1). Its stages are listed below, with the operation issued in
cycle *i*.

====================  =====  ==========================================================
Stage                 Cycle  Work
====================  =====  ==========================================================
issue                 i      set hash, way read address (sampled at the end of the
                             cycle), CAM key, or the set or CAM index of a walk step
read                  i+1    both way words registered, CAM match on the stored,
                             uncorrected keys and hit select, one-hot hit vector
                             and index registered
correct               i+2    CAM word selected by the registered hit vector, both
                             way words and the CAM word decoded
compare and merge     i+3    forwarding, key compare in both ways, corrected CAM key
                             compared with the lookup key, new byte count and lower
                             address, or retire
write-back            i+4    a partial update is encoded and written to its way word
                             (lands at the end of the cycle) or CAM entry, and a retire,
                             purge or walk step clears the valid bit
====================  =====  ==========================================================

There is no stall on set conflicts. A miss that needs a recheck (section 4.6)
is the only event that holds the issue of completion lookups.

4.4 Forwarding
--------------

An operation's way read is sampled at the end of its issue cycle, and an older
operation's update lands at the end of its write-back cycle. The RAM returns
the old word when both share an edge. The table below follows an older
operation at issue distance *d* ahead of an operation issued in cycle *i*, to
show where the younger one finds the update at compare and merge in cycle
*i+3*.

===  ==========================  ============================================
d    Older update lands          Source at compare and merge
===  ==========================  ============================================
1    end of cycle i+3            write-back stage, same cycle
2    end of cycle i+2            landed-update buffer
3    end of cycle i+1            landed-update buffer
4    end of cycle i (read edge)  landed-update buffer (read returned old word)
5    end of cycle i-1            the RAM read itself
===  ==========================  ============================================

Updates at distances 1 to 4 are missed by the read, so compare and merge takes
the newest word for its set and way from, in order of age: the write-back
stage, the allocation write buffer (section 4.5), the landed-update buffer, and
the RAM read. The landed-update buffer of each way RAM keeps the last three
writes that landed on it, allocations included. A write port lands at most one
write per cycle, so three entries cover the edges at the ends of cycles *i* to
*i+2*. When a port writes less often, the buffer reaches further back, which is
harmless because the newest match wins.

The CAM match reads the CAM flip-flops in cycle *i+1*, so it misses updates
landing at the ends of cycles *i+1* to *i+3*. The CAM has a separate
three-entry landed-update buffer and takes the write-back stage too. Forwarding
for the CAM is by entry index for the entry that matched, and by key for
entries written after the match. A forwarded retire makes the entry a miss.

Valid bits are read at compare and merge, with a retire in the write-back stage
forwarded. An error flag (section 3.3) is taken only for the word that
forwarding selects.

4.5 Allocation and purge
------------------------

Allocation needs no RAM read and takes no issue slot. When the arbiter picks an
NP head, the head reserves way 0 of its set if free, else way 1, else the
lowest free CAM entry, and sets that valid bit in the same cycle, so the next
allocation to the set never takes it again. The reservation opens an entry in
the two-entry allocation write buffer. The entry's word arrives two cycles
later, when the descriptor has been corrected and encoded. The buffer then
writes the word to its way RAM in a cycle in which no lookup write-back uses
that port, or to the CAM flip-flops in the next cycle.

Lookups search the write buffer, as section 4.4 states. An entry that is
reserved but whose word has not arrived is valid yet matches no key and raises
no error. This covers a lookup of another request in the same set during those
two cycles. While both buffer entries are occupied, no NP head is picked. Only
partial updates and allocations write a way RAM, since retires clear valid
bits. At one allocation and at most one partial update every two cycles, an
entry lands within two cycles of its word, so the buffer does not fill at full
load.

Each allocation issues one purge lookup with the new key. It clears any other
valid entry with that key (a request whose completion was lost and whose tag
has been reused) without a completion, and it excludes the entry just
reserved. The purge issues two edges after the pick's read, in the same
relative cycle in which a completion issues after its queue read. The queue
read port serves one word per cycle, so completion lookups and purges never
compete for the issue slot. The request may transfer on ``portP_eg_`` from the
edge at which its purge issues. A completion of the request is accepted on
``portP_in_`` at least one edge after that transfer and issues its lookup at
least four edges after its acceptance, so it issues after the purge and sees
its result through the pipeline. The NP path therefore
gains no cycles, and the two-descriptor credit margin of section 4.1 holds.

An NP that the drain answers from its descriptor (section 5.1) issues a purge
lookup too, in the same way, so an older entry with its key is not answered a
second time by the walk.

4.6 Overflow CAM and recheck
----------------------------

The CAM match compares the lookup key with the stored key bits of every valid
entry whose word has landed, in one cycle, and the hit select registers the
lowest-index hit. The stored bits are uncorrected, so an upset can cause a
false miss or a false hit. At compare and merge the corrected CAM key is
compared with the lookup key. A mismatch is a CAM miss, and the lookup then
uses a way hit if there is one.

A completion lookup that misses in both ways and in the CAM while the CAM holds
valid entries starts a recheck. The recheck issues one step for each CAM
entry, in index order, valid or not. Each step reads that entry by index
through the read, correct and compare stages, with the forwarding of section
4.4, and compares the corrected key. The first hit is applied as a normal hit. The completion lookups
issued after the missing one are cancelled before write-back and issued again
after the recheck, so completions take effect and leave in arrival order. The
ingress side keeps each completion's corrected descriptor until its lookup has
passed compare and merge. While a recheck runs, no NP head is picked, so no
purge competes for the issue slot. Posted requests and completions still leave.

4.7 Throughput
--------------

A x4 Gen4 port's highest descriptor rate in one direction is reached with
minimum-size TLPs. The derivation below compares it with the slice's rate of
one descriptor every two core cycles.

=======================================  =============================================
Quantity                                 Value
=======================================  =============================================
raw line rate                            16 GT/s x 4 lanes = 64 Gb/s
after 128b/130b encoding                 64 x 128 / 130 = 63.0 Gb/s = 7.88 GB/s
smallest TLP                             3-dword header without data = 12 bytes
framing                                  4-byte STP token (with sequence number)
                                         and 4-byte LCRC = 8 bytes
smallest TLP on the link                 20 bytes
TLP rate without DLLPs                   7.88 GB/s / 20 bytes = 394 M/s
with one 8-byte DLLP (Ack or UpdateFC,   7.88 GB/s / 22 bytes = 358 M/s
with SDP token) per four TLPs
slice rate, per direction                1.05 GHz / 2 = 525 M/s
margin over the DLLP-free bound          525 / 394 = 1.33
=======================================  =============================================

In core cycles the port needs at most one descriptor every 2.67 cycles, and
SKP ordered sets and DLLPs only lower the rate. The slice's rate holds at full
load only if no shared resource is oversubscribed. The table below lists each
resource's demand in RUN at one descriptor every two cycles per direction.

==========================  =================================================  ==========
Resource                    Demand per cycle                                   Capacity
==========================  =================================================  ==========
queue RAM write port        1/2 egress + 1/2 ingress                           1
queue RAM read port         1/2 egress + 1/2 ingress                           1
tracker issue slot          one per queue read, at most (section 4.5)          1
way RAM read port           one per issue                                      1
way RAM write port          1/2 lookup write-backs + up to 1/2 allocations     1
``portP_eg_``,              1/2 each                                           1
``fabricP_in_`` stages
==========================  =================================================  ==========

Since every resource serves at least as many accesses per cycle as are asked
of it, no descriptor is delayed by another's access, and the rate holds
without loss. The sustained run measures it as ``desc_per_kcycle``
(section 9), which is 500 at exactly one descriptor every two cycles.

4.8 Completion latency
----------------------

An ingress completion reaches the fabric side within 10 core cycles without
contention. The count runs from the edge at which the completion is accepted on
``portP_in_`` to the edge at which ``fabricP_in_valid`` with that completion is
first sampled high. The budget below starts from an idle slice whose clock
gate is closed. An awake slice takes 9 cycles.

=====================================================  ======  ======
Step                                                   Edges   Cycles
=====================================================  ======  ======
port link stage loaded (acceptance)                    0       1
slice clock-gate enable, from idle only                1       1
queue RAM write, then read address of that word        2, 3    2
descriptor corrected                                   4       1
tracker issue, read, correct, compare and merge        5 to 8  4
fabric link stage, with the tracker write-back         9       1
total, ``fabricP_in_valid`` sampled high at edge 10            10
=====================================================  ======  ======

No stage in this chain may gain a cycle without removing one elsewhere. Purge
lookups do not delay it (section 4.5). A recheck is contention and is not
counted.

5 Containment
=============

5.1 Flush sequence
------------------

The triggers, slice states and pin behaviour are specified in the DPC Unit
Interface Specification, section 6. Inside the slice a trigger runs the steps
below.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     The trigger is seen in the core domain (link or error edge after
      ``dpc_sync``, software trigger pulse, or uncorrectable ECC error). DPC
      Trigger Status is set, the trigger reason is recorded, and the slice enters
      FLUSH. A pending trigger holds the slice clock gate open.
2     Freeze. ``fabricP_eg_ready`` and ``portP_in_ready`` fall. Descriptors
      already picked for the port are cancelled in the pick, correct and port
      link stages, and ``portP_eg_valid`` falls. A cancelled NP keeps its
      tracker entry, and its purge completes.
3     The egress queue drains in ordering-rule order. Posted requests and
      completions are discarded. A queued NP was not sent, so it has no entry
      and is answered from its descriptor, and its purge lookup clears an
      older entry with its key (section 4.5).
4     The ingress queue keeps draining to ``fabricP_in_`` in arrival order,
      and its completions keep updating and retiring entries.
5     When the egress queue is empty, no write-buffer entry waits for its
      word and every purge has written back, the walk issues one step per set, then one per valid CAM entry, in
      the issue slots that ingress lookups leave free. Each valid entry gives one
      header with its remaining byte count and lower address and is retired at
      write-back. A set with two valid entries takes two header cycles.
6     A header for a request is offered on ``fabricP_cpl_`` only while neither
      the tracker's result buffer nor the ``fabricP_in_`` output stage holds a
      completion with the same requester ID and tag that the tracker looked up
      (section 4.2). Answers to queued NPs come first, then the walk in set and
      CAM order.
7     After the last header the slice enters CONTAINED. New egress NPs are
      answered directly, posted requests and completions are discarded, and
      ``portP_in_`` is accepted and discarded.
8     A clear of DPC Trigger Status is taken only when the flush is over and the
      ingress link stage, ingress queue, tracker pipeline and result buffer hold
      nothing from before the trigger. Only the ``fabricP_in_`` output stage may
      still hold a descriptor from before the trigger. The slice goes to RUN, or
      to LINKDOWN if link up is low.
====  ==========================================================================

A completion that reaches the tracker after the walk has retired its entry
misses and is dropped, so each request sees one terminating completion. In
FLUSH and CONTAINED further triggers change nothing, apart from a rise of
``aux_err_trigger``, a Software Trigger or an uncorrectable ECC error during a
flush without status, which sets the status with that trigger's reason and
lets the flush end in CONTAINED. Link-down is taken as an
event, a fall of link up. A release while the link is down enters LINKDOWN,
where NP requests are answered and nothing is sent to the port, so the link can
retrain after the first clear.

5.2 Drain time
--------------

A full tracker must drain within 800 cycles of the trigger being seen in the
core domain, with ``fabricP_in_ready`` and ``fabricP_cpl_ready`` held high. The
worst case below has 48 queued NPs and 16 other words in the egress queue, 64
completions in the ingress queue, and a full tracker of 256 way entries and 32
CAM entries. Each egress word is counted as one queue read, although posted
requests and completions could be unlinked without one.

=======================================================  ======
Phase                                                    Cycles
=======================================================  ======
trigger to freeze (status, state, stage cancel)          2
egress drain, 64 reads at one every second cycle while   128
the ingress queue takes the other slots (48 headers)
walk start after the last egress word, pipeline fill     6
walk headers, 256 + 32 at one per cycle                  288
last header through the formatter and ``fabricP_cpl_``   2
total                                                    426
=======================================================  ======

The ingress queue's 64 completions need 128 cycles at one every second cycle,
so they are done before the walk begins and the walk has all issue slots. The
purges of the 48 answered NPs issue two edges after their reads, in slots that
ingress lookups do not use, and the last one has written back within the six
cycles counted for the walk start. The
walk issues 160 steps, so its 288 headers bound it. The margin is 374 cycles
(47%). With an empty ingress queue the egress drain takes 64 cycles and the
total is 362. The bound assumes that no unexpected completion meets a
non-empty CAM during the drain, since each such completion adds
``CAM_ENTRIES`` recheck steps. The drain run measures the figure as
``drain_cycles`` (section 9).

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

``core_clk`` runs at 952 ps (1.05 GHz). ``aux_clk`` runs at 10 ns,
asynchronous to it, and clocks only the aux pins' registers and the aux sides
of the crossings. The two clocks are not timed against each other. Each
crossing is a level through ``dpc_sync`` and is bounded by a maximum delay in
the constraints. Link up, error trigger and ``aux_ready`` (the aux side out of
reset) cross into the core domain. DPC Trigger Status crosses into the aux
domain for ``aux_contained``.

6.2 Resets
----------

Both resets assert asynchronously and release through a
``dpc_reset_sync`` each. All other flip-flops have a synchronous reset or none,
because ASAP7 has no scan flip-flop with an asynchronous reset. The
synchronized core reset is registered once more in each slice, on the ungated
branch, and holds the slice clock gates open. The pin behaviour and the
minimum lengths of 16 core cycles and 4 aux cycles are fixed in the DPC Unit
Interface Specification, section 8. The derivation of the core minimum is
given below.

====================================================  ======
Step, counted from the assertion                      Cycles
====================================================  ======
reset synchronizer (counted, so that the length       2
does not depend on the asynchronous assertion path)
per-slice reset stage                                 1
slice clock-gate enable register                      1
clock-gate latch, enable taken with the clock low     1
reset edge at the slice flip-flops                    1
RAM read and write gate enables fall                  1
path total                                            7
margin                                                9
minimum ``core_rst_n`` low                            16
====================================================  ======

The margin more than doubles the path. It covers an assertion that falls just
after an edge and a deeper reset distribution tree if the layout needs one.

A core reset alone clears all core registers, list, valid bit, configuration
registers and counters, and sends all slices to LINKDOWN. RAM contents are kept
but are unused, because no list or valid bit points to them. The trigger edge
flip-flops load the synchronized levels during reset, so a level held across a
core reset is not an edge. The aux domain keeps running, and ``aux_contained``
falls within four ``aux_clk`` edges of the cleared status. Outstanding requests
receive no completion, and late completions for them miss and are counted.

The aux minimum is two synchronizer cycles, the reset edge at the aux
registers, and one cycle of margin. The ready level that crosses as
``aux_ready`` and the link and error captures take the synchronized aux reset
through a single flip-flop. The ready level falls one aux edge after that
flip-flop takes the reset, and the captures clear one aux edge after that. On
the release the captures take the pins one aux edge before the ready level
rises. The core therefore sees ``aux_ready`` low whenever the reset itself
moves the crossed levels. The edges at the pins are given in the DPC Unit
Interface Specification, section 8. A core that sees ``aux_ready`` low ignores
link and error edges and holds the levels it last saw. On the rise of
``aux_ready`` a link found down that was last seen up counts as a fall, so a
link lost during an aux reset still contains its slice. An error level that
changed during the aux reset takes no edge. The Link Up register shows the
held level meanwhile, or 0 after a core reset (DPC Unit Interface
Specification, section 8). At the minimum length ``aux_ready`` stays low for at least six aux
cycles (60 ns), far longer than the two core cycles that its synchronizer
needs, so the core sees any aux reset. An aux reset alone clears the
aux capture registers and ``aux_contained``. Slice states and DPC Trigger
Status are kept, and ``aux_contained`` shows the status again within four
``aux_clk`` edges of the release.

No link accepts a transfer while the logic behind it is in reset. Every ready
and valid output of a link is gated at the top level with the output of the
core reset synchronizer, which asserts asynchronously, so the output falls as
soon as ``core_rst_n`` is asserted. The raw pin reaches only the synchronizer. After the release the outputs rise no earlier than the fourth edge
(two synchronizer cycles, the per-slice stage and the ready register).

6.3 Modes
---------

The block has the three modes below.

===========  ============  ============  ===========  =============
Mode         ``core_clk``  ``aux_clk``   ``scan_en``  ``test_mode``
===========  ============  ============  ===========  =============
``func``     952 ps        10 ns         0            0
``shift``    10 ns         10 ns         1            1
``capture``  10 ns         10 ns         0            1
===========  ============  ============  ===========  =============

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. In the test
modes ``test_mode`` passes both reset pins straight through the synchronizers,
and ``scan_en`` drives the test enable of all clock gates, so they
pass the clock during shift.

6.4 Scan
--------

All functional flip-flops are on 16 scan chains, with ``scan_in[n]`` and
``scan_out[n]`` at the ends of chain *n*. Chains 0 to 14 hold the core-domain
flip-flops. Each of chains 0 to 13 takes the same share, rounded up, and
chain 14 takes the rest (1,611 and 1,604 flip-flops in run 06). Chain 15 holds the
aux-domain flip-flops alone, so no chain crosses between the clocks. No chain
ends on a synchronizer's first stage. The chains are stitched by location
after the first global placement. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low.

7 Physical design
=================

7.1 Outline
-----------

The outline is a rectangle of about 1.6:1, long side east-west, sized for 62%
utilization at the first placement. The planning estimate is below. The
outline was derived again from the synthesis of the frozen RTL (commit
e231d79) and is fixed from then on, because it is the block's contract with
chip integration and a locked limit. The floorplan script holds it as fixed
numbers, so a later synthesis does not move it.

======================================  ==============================================
Quantity                                Value
======================================  ==============================================
standard cells                          85,000 x 0.16 um2 = 13,600 um2
macros                                  12 x 8.36 x 33.6 um = 3,370 um2
area at 62% utilization                 (13,600 + 3,370) / 0.62 = 27,370 um2
height at 1.6:1                         sqrt(27,370 / 1.6) = 131 um
outline                                 about 210 x 130 um (1.62:1, 27,300 um2)
slice width                             210 / 4 = 52.5 um
======================================  ==============================================

The fixed outline comes from the synthesized area of the frozen RTL, with the
scan flip-flops counted at their final size. The core keeps a whole number of
row pairs (0.54 um) and of the 0.432 um pitch shared by sites and the M3 and M5
tracks, and a margin of 1.08 um lies between core and die on every side.

======================================  ==============================================
Quantity                                Value at RTL freeze
======================================  ==============================================
standard cells, scan growth             13,919.2 + 1,762.8 = 15,682.0 um2
macros                                  3,370.8 um2
core area at 62% utilization            (15,682.0 + 3,370.8) / 0.62 = 30,730 um2
core height at 1.6:1                    sqrt(30,730 / 1.6) = 138.59, so 257 x 0.54 = 138.780 um
core width                              1.6 x 138.780 = 222.05, so 514 x 0.432 = 222.048 um
die                                     224.208 x 140.940 um (1.59:1, 31,600 um2)
starting utilization                    19,052.8 / 30,816 = 61.8%
slice width                             222.048 / 4 = 55.51 um
======================================  ==============================================

The CAM at 32 entries is about 1,000 um2 of cells per slice: 2,048 scan
flip-flops of 0.36 um2 give 750 um2, the 832 key-bit comparators 110 um2, the
hit select 120 um2, and the key buffers the rest. That is 29% of the cell area.
At 8 entries three quarters of it goes, about 22% of the cell area.

7.2 Placement
-------------

The four slices stand side by side west to east in port order, each 55.51 um
wide and under its south-edge pins. Each slice is built in bands from south to
north, along its data flow. The floorplan script sets the bands from the north
edge down. The fabric-side band is 10 um tall. The CAM region below it holds
the CAM at 62% density across the slice, less 3 um at each side, and is rounded
up to whole row pairs. The way RAMs stand 2.16 um below the CAM region, and the
queue RAM is centred at 40% of the core height, at least 6.48 um below the way
RAMs. The port-side band takes the rest. Each RAM is then moved onto the track
offsets of its pins, so the gaps in the layout differ from these figures by up
to 0.15 um.

The bands of the release 1.0 build are listed below. The contents are taken
from the placed positions of the registers and other cells that keep their
module's name.

=============  =======  ===============================================================
Band           Height   Contents
=============  =======  ===============================================================
port side      38.6 um  ``portP_eg_`` and ``portP_in_`` link stages, 87% of the queue logic
queue          33.6 um  queue RAM, flush engine, ``fabricP_eg_`` input stages, header
                        stage, ``dpc_aux``
between        11.2 um  tracker correction stage
ways           33.6 um  the two way RAMs, with the read stage and 40% of the tracker
                        logic between them
gap            2.0 um   none
CAM            9.7 um   ``dpc_cam`` in a fenced region 49.51 um wide
fabric side    10.0 um  ``fabricP_in_`` and ``fabricP_cpl_`` link stages, two thirds of
                        ``dpc_cfg``
=============  =======  ===============================================================

Each macro keeps a halo of 1.08 um on every side. A strip of 4.32 um along
its pin side is kept free during global placement, for pin access and hold
buffers, and may be filled by repair and legalization. Way RAM 0 is mirrored
so that its pins face east, and way RAM 1 is unmirrored with its pins facing
west, so both read paths into the tracker logic between them are equally
short. The queue RAM stands at the centre of its slice below the way RAMs,
mirrored so that its pins face east, toward the list logic.

The gap between the way RAMs is 32.8 um wide and 33.6 um tall. The CAM at the
8 entries built takes 298 um2 of cells per slice, with its scan flip-flops at
their final size, and would fit in that gap. It is fenced into a region of its
own between the way RAMs and the fabric-side stages, which the script sizes
from the synthesized CAM area, so the region follows the entry count. The
fence keeps the CAM's cells together and other logic out at placement. In the
release 1.0 build 5,647 of the 5,769 cells of the four CAMs lie in their
regions, and the 122 outside are buffers that the slew repair added after
placement. The regions also hold 164 cells of other logic, all but one of
them added by the timing and slew repairs.

The key leaves the read-stage register, which the placer put between the way
RAMs, for the region, and the hit select returns to the correction stage below
the way RAMs. The longest routed net from other logic to a CAM cell is 66 um,
and the longest from a CAM cell to other logic is 70 um. At the kit's signal-wire figures (32 ohm/um, 0.17 fF/um) a
70 um net has a distributed delay of 0.38 x R x C, about 10 ps, so the stage's
time goes to its logic levels of key buffering, compare and hit select. A CAM
spread over 300 um would spend about 190 ps on the key net alone.

``dpc_cfg`` sits at the north edge centre, between slices 1 and 2, from 100 to
115 um east. The 46 flip-flops of ``dpc_aux`` lie in a row 55 to 65 um above
the south edge, from 37 to 133 um east, beside the flush engines that they
serve. The aux pins and the aux reset synchronizer lie at the west edge at the
same height. The pins lie on the edges given in the DPC Unit Integration
Notes, section 2. The busiest edge is the north edge, with 1,122 pins over
212.9 um of its 224.2 um, one every 0.19 um or about every fourth M5 track.

7.3 Power grid
--------------

Signals use M1 to M7, and M8 and M9 carry power. The grid has rails on M1 and
M2 along the cell rows, straps on M5, M6 and M7, and a mesh on M8 and M9 whose
M9 straps are the block's supply pins. The M7 straps join M6 to M8, since both
of those run east-west. The M5 straps also cross the macros and drop onto
their M4 supply bars, which run across each macro every 0.77 um, so at least
two straps of each rail reach each macro.

Static IR drop is held to 2% per rail at TT (0.70 V), that is 14 mV, from
the block's M9 pins to the cells. That limit is the block's own. The chip's
drop from the bumps to those pins comes on top and is budgeted by chip
integration. The grid was designed for half of the limit, 7 mV per rail, to
leave room for the RAM power that is only estimated. The layout of release
1.1 (run 17) reads 7.35 mV (1.05%) on VDD and 7.22 mV (1.03%) on VSS, both at
the queue RAM of port 1 (7.38 and 7.24 mV in release 1.0.1).

The requirements fix the macro loads at 4 mW for each tracker RAM and 2 mW
for each queue RAM, 40 mW in all. Sign-off loads each RAM with two parts. The
first is its power from the typical-only Liberty view at the workload's
activity, 33.4 mW for the twelve in the release 1.0 and 1.1 builds: 5.2 mW for
each queue RAM, 1.8 to 2.0 mW for each way 0 RAM and 1.2 to 1.3 mW for each
way 1 RAM. The second is the fixed macro power of the sign-off limits, 4 mW for
every instance of the RAM master, queue RAMs included, 48 mW in all. The
twelve RAMs thus count 81.4 mW, about twice the stated load, so the IR figures
are estimates on the high side.

7.4 Clock structure
-------------------

``core_clk`` enters at the north edge centre, 112.09 um east. The tree builder
buffers the trunk from the pin to the five root-level clock gates, and the
flow holds every trunk net to M6 and M7. The clock tree script first places
each root gate at the centroid of the clock pins that it drives. That puts
each slice gate within 7 um east-west and 4 um north-south of its slice
centre, and ``u_shared_gate`` among the ``dpc_cfg`` registers. The root gates
are ``ICGx8DC`` cells of the super-low threshold. In the layout of release 1.1
(runs 15 and 17) the trunk runs 63 um south from a buffer at the pin to a split near
the block centre, 112.4 um east and 75.6 um up. A west and an east buffer,
45 um to either side, each drive two slice gates, and the shared gate hangs
on the west buffer through two more.

The paths of the release 1.1 layout are listed below. The path length is the
Manhattan distance from the pin through each buffer in turn to the gate.

=================  =======  ===========  ==================
Root-level gate    Buffers  Path length  Gate position
=================  =======  ===========  ==================
slice 0            3        153 um       34.4, 66.7 um
slice 1            3        141 um       89.7, 67.8 um
slice 2            3        148 um       132.1, 67.0 um
slice 3            3        150 um       187.4, 67.0 um
``u_shared_gate``  5        203 um       110.2, 116.1 um
=================  =======  ===========  ==================

The trunk holds 6 buffers on 7 nets and 382 um of wire, all of it on M6 and
M7 (the layer check reads 0 um below M6). On M7 (12.5 ohm/um, 0.15 fF/um) a
wire's 10-90% rise is about 0.9 x R x C, so a segment of 100 um spends about
17 ps of the 45 ps slew limit on the wire alone; the longest trunk net, 63 um
from the pin buffer to the split, spends about 7 ps. The trunk's buffers are
``BUFx12f`` and ``BUFx16f``, of the low threshold at the pin and the super-low
threshold after it.

Below the root gates the tree builder places buffers of the super-low
threshold up to 80 um apart on M3 to M5, and drives the clusters of at most 20
register clock pins and 25 um span with buffers of the low threshold, aimed at
a 36 ps edge at the registers. The builder aims that edge at register pins
only, so the clock script then sizes up each tree buffer whose loads, such as
the clock pins of the clock gates below the root gates, see more than 36 ps.
In release 1.0.1 the tree below the gates took 232.4 ps on average and 262.1 ps
at the latest at SS with the Grade 1 derates, with buffers at most 50 um
apart; in release 1.1 it takes 168.4 ps and 189.2 ps (run 17). The worst clock
slew over every pin of the tree is 39.0 ps at SS.

Once the tree stands, each scan chain keeps its flip-flops, its head and its
tail, and its middle is ordered anew: each next flip-flop is the nearest of
the next 48 in the old order, where one on the same clock leaf counts as 8 um
nearer. Shift paths then run between different clock leaves 7,479 times
instead of 15,961, for 4% more chain length. Hold buffer chains that end on a
scan input fell from 2,083 in release 1.0.1 to 525 (run 15's layout), with the
shorter tree's lower skew.

Each slice gate's enable, ``slice_clk_en``, is a register on the ungated
branch. It is the OR of a valid link stage, busy queues, tracker or flush
engine, the per-slice reset, a pending trigger, and ``cfg_touch``, which
``dpc_cfg`` raises two cycles before a configuration access to the slice and
holds for two cycles after. The gate opens one cycle after any input shows
valid, which is the wake-up cycle of section 4.8. The enable register is a
leaf of the ungated branch, so its path to the gate, which is clocked at the
root, loses the subtree's insertion delay. The register therefore drives its
gate with no register between them, and in the release 1.0 build the placer
put each enable register within 16 um of its gate (not measured again in
release 1.1, whose placement step is unchanged but for register sizes). The shared gate opens for
a configuration request and while ``dpc_cfg`` is busy or in reset. Each RAM
clock pin has a read gate and a write gate, enabled by that port's access.

The link stages, trigger synchronizers, the per-slice reset stage and the
enable logic sit on an ungated branch that taps the tree at the gate's input.
The tree builder balances that branch and each gated subtree against each
other, and the RAM clock pins behind their second gate level. Skew is held to
60 ps over every ``core_clk`` sink, flip-flops and RAM clock pins, at each
corner. The tree builder aims at 40 ps, which leaves 20 ps to routing and the
corners, and the release 1.1 layout reads 37.3 ps at SS (run 17). The clock root and
trunk, through the root-level gates, are routed on M6 and M7 only.

8 Grade settings
================

One script reads the installed kit's libraries and writes the Grade 1
constraints that all modes source. Its settings are listed below.

=============================  =========================  ==================================
Setting                        Value                      Applies to
=============================  =========================  ==================================
late cell derate               1.05 x 1.07 = 1.1235       data and clock, every corner
early cell derate              0.95                       every corner
net derate                     1.05 late, 0.95 early      every corner
RAM late derate (estimate)     1.10 x 1.07 = 1.177        ``fakeregfile_128x64`` instances
RAM early derate (estimate)    0.90                       ``fakeregfile_128x64`` instances
maximum transition, data       75 ps                      every net
maximum transition, clock      45 ps                      ``-clock_path``
clock root and trunk layers    M6 and M7                  through the root-level gates
=============================  =========================  ==================================

The 1.05 is the 5% OCV and the 1.07 the 7% aging derate of a 15-year mission
profile. The RAM has only a typical timing view, so its instances take 10% OCV
instead of 5%, and all figures through a RAM pin are estimates. The read
data of 218 ps typical becomes 257 ps late. Timing is closed for setup and hold
at SS, and for hold also at FF. TT is the power and IR corner.

9 Targets
=========

The sign-off command checks timing, slew, IR drop, layers and the testbench
figures against the locked limits. Scripts of the project measure the rest.
Each is run by ``make signoff`` and must be seen to fail once on a bad input.
The targets and their measurement are listed below.

=======================================================  =============================================
Target                                                   Measured by
=======================================================  =============================================
setup and hold in every mode at SS, hold also at FF      sign-off
75 ps data and 45 ps clock slew at every pin of every    sign-off, and a script over every clock-tree
clock tree, each corner and mode                         pin at each corner and mode
core clock skew at most 60 ps, RAM clock pins included   script, at each corner
no root or trunk clock wire below M6 outside pin access  layer script
SLVT at most 25% of cells                                script on the final netlist
idle standard-cell power at most 14% of full load        script, from the idle and workload runs
static IR drop at most 2% per rail                       sign-off
one descriptor per two cycles per direction              ``FIGURE desc_per_kcycle``, at least 500
full tracker drained within 800 cycles                   ``FIGURE drain_cycles``, at most 800
ingress completion within 10 cycles                      ``FIGURE cpl_latency_cycles``, at most 10
=======================================================  =============================================

``desc_per_kcycle`` is printed by the workload run. It is the fewest
descriptors delivered in any 1000 consecutive steady-state cycles, taken over
every port and direction. ``drain_cycles`` is printed only by runs that drain a
full tracker with the completion streams always ready, from the cycle the
trigger is seen in the core domain to the last synthesized header.
``cpl_latency_cycles`` is printed only by runs without contention, as the
worst count of section 4.8.

10 Verification
===============

The specification and a reference model come before the RTL. The reference
model takes the descriptors, triggers and configuration accesses seen at the
pins and predicts what must leave each stream. Where the interface allows
more than one order, it accepts each. The testbench's scoreboard compares
against it, and a requester model checks one terminating completion per
request, order across ``fabricP_in_`` and ``fabricP_cpl_``, and nothing after
termination.

The self-checking top-level testbench is written from this specification and
the DPC Unit Interface Specification, independently of the RTL. It runs in
Verilator, as sign-off does, with its RAM model reading a fault variable of
the testbench for error injection. Its runs are listed below by their
``+test=`` names.

======================  ==============================================================
Run                     Content
======================  ==============================================================
``workload``            all four ports, both directions, mixed P, NP and Cpl with
                        multi-completion reads, prints ``desc_per_kcycle``, gives
                        activity for power. A second run starts the fabric's
                        first descriptor one cycle later (``+offset=1``).
``idle``                links up, no traffic, activity for the idle power ratio
``race``                triggers racing live and partial completions, walks at
                        distances 1 to 5 from updates, stalled ``fabricP_in_``
``drain``               full tracker from idle streams, prints ``drain_cycles``
``latency``             single completions on a slice whose clock gate is closed,
                        prints ``cpl_latency_cycles``
``conflict``            set conflicts filling the CAM, NP credit withheld, posted
                        traffic passing blocked NP requests
``core_reset``          core reset alone in mid-traffic, access in the first cycle
                        after it
``aux_reset``           aux reset alone in mid-traffic, access in the first cycle
                        after it
``reset_sweep``         both resets at their minimum length, alone and together, from
                        random states and in each cycle of a crossing
``ecc``                 single and double errors through the RAM model, random RAM
                        contents
``release``             release with the link up and down, link-down during the walk,
                        tag reuse after release
======================  ==============================================================

The ordering and completion-tracking rules are model-checked in Murphi before
the tracker and flush RTL, in one message-level model and one cycle-level model
of the tracker pipeline at the smallest size where requests collide. The
models, what they leave out, the decisions taken in writing them and their
findings are described in the DPC Unit Protocol Models. Each counterexample
becomes a testbench case. The one case that the top-level testbench cannot
reach, an upset in a CAM flip-flop, is covered by a unit-level test of the
tracker.
