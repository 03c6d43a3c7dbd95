=====================================
DPC Unit Protocol Models
=====================================

The ordering and completion-tracking rules of a slice are model-checked in
Murphi before the tracker and flush RTL is written. Two models cover them. The
message model holds one slice as a set of message exchanges, and every message
that arrives in a state which does not expect it is an error. The pipeline
model holds the tracker pipeline cycle by cycle, with its RAMs, valid bits,
buffers and forwarding as the DPC Unit Specification (section 4) gives
them. Both are run by ``model/run_models.sh``, which ``make model`` calls
outside CI.

1 Results
=========

Both models were run with Rumur 2025.02.02 (Debian package), the generated C
built with ``cc -O2 -mcx16`` and run on 2 threads with a limit of 300 s. The
figures below are from that run of ``model/run_models.sh``.

========================  ===========  ============  ========  =======
Model                     States       Rules fired   Time      Result
========================  ===========  ============  ========  =======
``dpc_messages``          631,643      1,857,649     5 s       pass
``dpc_tracker_pipeline``  131,101      289,376       2 s       pass
========================  ===========  ============  ========  =======

``model/run_models.sh --self-test`` applies eight mutations, each removing
one rule below, and every mutant fails with an error trace.

2 Message model
===============

The model holds one slice between one requester on the fabric side and one
device on the port side. The requester issues four non-posted (NP) requests
with three keys and one posted doorbell. Request 4 reuses the key of request 1
once request 1 has ended. Each request is for two byte units, and the device
answers with one completion or with a partial and a last completion, and only
after the doorbell has reached it or been discarded. The device may drop
request 1, which the requester then ends by its completion timeout. The
tracker has two entries, so a third outstanding NP blocks the NP list while
the doorbell behind it must pass. Up to two triggers occur in a run, each a
fall of link up or a software or error trigger.

The slice has its RUN, FLUSH, CONTAINED and LINKDOWN states, the egress queue
in arrival order with the arbiter's passing rules, the ``portP_eg_``,
``portP_in_``, ``fabricP_in_`` and ``fabricP_cpl_`` stages, a two-entry
ingress queue, the tracker lookup at dequeue, the freeze, the egress drain,
the walk, the gate that holds a header while a completion of its request
waits in ``fabricP_in_``, and release.

The following are checked:

* no request receives a second terminating completion, and none is delivered
  after termination, to the requester or to the device
* every completion's byte count equals the bytes still owed, so a synthesized
  header that overtakes a real completion is caught
* every run ends with each request answered, and no reachable state other
  than the end is without a move (deadlock)
* one tracker entry per key, an empty tracker in CONTAINED and LINKDOWN, no
  ``portP_eg_`` valid outside RUN
* after a release the ingress link stage and queue hold nothing from before
  the trigger

3 Pipeline model
================

The model holds one set of two ways and one CAM entry, with three requests on
two keys and two byte units, so a byte count and a lower address each take
one bit. Request 3 reuses the key of request 1 after the device dropped
request 1. Every cycle may issue one lookup (a completion), one walk operation
or one purge lookup, and may allocate one request. Each operation passes
issue, read, correct, compare and merge, and write-back. The RAM read is
sampled at the end of issue and returns the old word when a write lands on
the same edge. Never-written words are undefined, so using one is an error.
Valid bits are set at allocation and cleared at write-back. The compare stage
takes each entry's word from, newest first, the operation in write-back, the
two-entry allocation write buffer, the three-entry landed-update buffer (one
entry a cycle, allocations included), and the word read. Write-back has
priority at each write port over the write buffer.

Since operations issue freely, two operations on one entry meet at every
distance from 1 to 5 cycles, for ways and CAM alike. The model checks the
byte count and lower address of every completion against its entry and
against the bytes still owed, that no lookup or walk finds two valid entries
with one key, that an allocation finds a free entry and buffer space, and that
after a trigger and the walk every picked request has exactly one terminating
completion and no entry is left valid.

4 Decisions taken in the models
===============================

The rules below were settled while the models were written. Each model takes
them as written here, and the RTL has to follow them.

* Every new NP request clears an older valid entry with its key (the purge
  lookup), whether it leaves for the port or is answered from its descriptor
  during the drain.
* The allocation reserves its entry when the head is picked, and the purge
  lookup follows in an issue slot that completions leave free. The purge
  clears matching entries other than the new one. The request leaves for the
  port only after the purge has written back.
* The walk starts only after every purge lookup has written back.
* A retirement in write-back is forwarded to the compare stage like an
  update, so an entry that write-back is retiring in that cycle counts as
  invalid.
* Every trigger takes the port's link down, and the device loses what it holds.
  This follows the PCIe rule that a contained port holds its link in Disabled.
* A timed-out tag is reused by the requester only after any completion for it
  that waits in ``fabricP_in_`` or ``fabricP_cpl_`` has been delivered. The
  block cannot tell a late answer from an answer to the reuse, just as with a
  device's late completion.

5 Counterexamples
=================

Each counterexample below is the shortest trace found. Each must become a
bench case.

======  =================================================  =================================================
Case    Trace                                              Rule that fixes it
======  =================================================  =================================================
M1      Read 1 is sent and the device drops it, so the     When the drain answers a queued NP from its
        requester times out and issues read 4 with the     descriptor, it clears an older entry with the
        same key. Read 4 waits in the egress queue. The    request's key without a completion, as an
        link falls. The drain answers read 4 from its      allocation does. The model holds this rule and
        descriptor, and the walk then answers the stale    passes.
        entry of read 1, a second terminating completion
        for the key of read 4.
M2      Read 1 is dropped and times out while the walk's   None in the block. The requester's tag reuse
        header for its stale entry waits in                must wait for completions already offered
        ``fabricP_cpl_``. The requester reuses the key     (decision above).
        and the header ends the new read 4 before it is
        sent.
P1      Request 2 is in way 0. Its last completion issues  The compare stage treats an entry that
        in cycle c and a walk operation on way 0 in        write-back retires in the same cycle as invalid.
        cycle c+1. At the walk's compare the lookup is in  Found with that forwarding removed.
        write-back, retiring way 0, and the valid bit is
        still set, so a second terminating completion
        goes out.
======  =================================================  =================================================

The self-test also reproduces findings of the DPC Unit Design Review
(section 2) with their fixes removed: the header gate of R5 (byte count error
at the requester), the posted pass of R4 (deadlock), the release check of R17
(completions from before the trigger left on the ingress side after release),
the landed-update buffer of R1 and R21 (a never-written word used), and the
purge lookup of R20 (two entries with one key).

The bench cases that follow from the models are:

* M1: a read whose device never answers, its timeout, reuse of its tag, and a
  link-down while the reused read waits in the egress queue, checked for
  exactly one completion of the reused read
* M2: the same with the fabric holding ``fabricP_cpl_ready`` low, checked for
  the requester's behaviour only
* P1: a last completion followed 1 to 5 cycles later by a walk operation on
  the same entry, in a way and in the CAM

6 Limits of the models
======================

The models leave out the following:

* ECC errors and the recheck of CAM misses against corrected keys; the
  correct stage passes words unchanged
* the CAM's match in the read stage; the CAM is sampled at the end of issue
  with the ways, which needs a wider forwarding window than the plan's
* port NP credits (``portP_eg_np_ready``) and the fabric's NP ready
* egress completions; the doorbell stands for posted requests and completions
* more than one set, set hashing, and other ports
* posted traffic on the ingress path, and any order between the two output
  streams other than the fabric keeping acceptance order per request
* configuration accesses, resets in mid-traffic and the aux crossings
* in the pipeline model, the egress drain, release and LINKDOWN (held by the
  message model), and a completion that arrives while its allocation is still
  in the write buffer, because the port round trip is longer than the buffer's
  drain
