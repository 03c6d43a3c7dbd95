====================================
Run 07: Mutation check, second pass
====================================

The sign-off command's mutation check draws 30 mutants over all modules and
20 in control logic, and the benches must catch 26 and 14 of them. The
sign-off run of run 06 caught 21 and 16, so the all-modules bar was missed.
Each of its survivors was taken from its change in ``mutants.csv``, and the
top-level testbench gained a case for it wherever the change can be seen at
the pins. No RTL changed. The mutation check was then run alone on the new
bench (``--only mutants``, output ``build/signoff/h_mut2``), and it caught 28
and 17.

1 Score
=======

The scores of the two sign-off runs are listed below. The control draw holds
21 mutants, of which the command proved number 97 equivalent and set it
aside, so 20 count.

=====================  ===========  ===========  =====
Draw                   Run 06       Run 07       Bar
=====================  ===========  ===========  =====
all modules            21 of 30     28 of 30     26
control logic          16 of 20     17 of 20     14
=====================  ===========  ===========  =====

Both bars are met, and the ``dpc_unit:mutants`` row of ``signoff/pending``
was removed. The first mutation run on the new bench (``h_mut``) failed only
because that row had become stale.

2 Survivors of run 06
=====================

Each survivor of run 06 is listed below with its outcome in run 07 and the
case that catches it, or the reason that it stays. Mutant 91 was caught in
both runs, but in run 06 only by a random stress round, and the random
sequence moved when cases were added, so it now has a directed check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 46

   * - No.
     - Change
     - Run 06
     - Run 07
     - Case, or reason it stays
   * - 3
     - way 0 RAM write gate of port 1 clocked by the inverted slice clock
     - survived
     - caught
     - The clock watch of the ``race`` run finds write edges off the rising
       edge of ``core_clk``.
   * - 8
     - CAM hit select node 28 of port 2 stuck at 1, which turns a miss into
       a hit on entry 0 and a hit into a miss
     - survived
     - caught
     - In the ``conflict`` run a completion with the all-zero key, sent while
       every CAM entry is valid, must miss. The mutant forwards it.
   * - 10
     - bit 1 of the configuration byte-enable register inverted at its
       output
     - survived
     - survived
     - Equivalent (section 4).
   * - 14
     - aux reset synchronizer's first stage not reset
     - survived
     - caught
     - The ``aux_reset`` run expects ``aux_contained`` low after the first two
       ``aux_clk`` edges of the release and high from the third.
   * - 16
     - NP and posted pick turn of port 2 inverted
     - survived
     - survived
     - The interface specification, section 7, leaves free the order of an NP
       and a posted request that may pass it.
   * - 19, 101
     - tracker busy term held high (ports 1 and 3), so the slice clock
       never stops
     - survived
     - caught
     - In the ``latency`` run a completion at a slice whose clock gate is
       closed must take exactly 10 cycles, not 9.
   * - 24
     - recheck descriptor bit 1 of port 1 stuck at 0
     - survived
     - caught
     - In the late completion race of the ``conflict`` run the rechecked
       length reads as 128 dwords and retires the new read's entry, whose
       own completion is then dropped.
   * - 28
     - CAM unwritten mask of entry 6 (port 1) reads a way 0 allocation of
       set 6 as a CAM one
     - survived
     - caught
     - In the ``latency`` run a completion beside a pick of set 6 must arrive
       within 12 cycles, and the spurious recheck takes 22.
   * - 29
     - first recheck step of port 1 never issued, so CAM entry 0 is skipped
     - survived
     - caught
     - In the late completion race of the ``conflict`` run the completion is
       dropped.
   * - 91
     - DPC Control write enable of port 0 held high
     - caught
     - caught
     - The ``release`` run reads the other ports' DPC Control and Port ID
       back after its writes to port 1.
   * - 102
     - recheck descriptor reloaded in every recheck state (port 0)
     - survived
     - survived
     - It reloads the same pending descriptor, and no output changes.
   * - 105
     - flush engine busy in LINKDOWN whatever the link (port 1)
     - survived
     - survived
     - Power only. The slice clock keeps running in LINKDOWN, and an NP
       answered there leaves one cycle earlier, a latency that the interface
       does not fix.
   * - 110
     - egress queue taken as empty whatever its list counts (port 3)
     - survived
     - survived
     - The walk may start while queued NPs are still being answered. At the
       pins an answer from a queued descriptor cannot be told from the walk's
       answer to a cancelled pick, and the order is not checked.

3 New cases
===========

**Reset release.** Every core reset pulse now checks that each ready output
is low after the first three ``core_clk`` edges of the release and high after
the fourth, and every aux reset pulse that ``aux_contained`` is low after the
first two ``aux_clk`` edges. The ``aux_reset`` run adds a release at the
minimum length with ports 0 and 2 contained, which checks ``aux_contained``
after each of the first six edges, an error level raised in the first cycle
after the release (no trigger), a rise first sampled at the sixth edge
(trigger), and, in a second release, a link that falls in the first cycle
after it (link-down containment). The reset sweep, which accepted either
outcome for a link that falls around the end of a core reset, now numbers
the ``core_clk`` edge after the fall's aux sample among the edges of the
release and requires a trigger from the third edge on and none at the first
or earlier. Falls across both resets still accept both outcomes. The
interface specification, section 8, now gives these edges.

**Completion latency.** The interface specification, section 2.4, now gives
10 cycles at a slice whose clock gate is closed, 9 when the previous
completion was accepted 3 to 10 cycles earlier, and at most 12 while egress
descriptors share the queue RAM. The ``latency`` run checks the first two
exactly and the third in a sweep that fills set 40's ways and every CAM
entry, and for each entry c returns the port's NP credit one cycle later per
step, so that a read of set c is picked beside the completion for entry c.

**Late completion of a timed-out read.** The one-cycle CAM match misses a
valid entry only when two entries carry the key, and from the pins that
happens when a requester ends read A by timeout and read B reuses its key.
In the ``conflict`` run A holds CAM entry 1, and A's late partial completion
and read B are offered with B's offer swept from 4 cycles before to 8 after.
In 7 of the 13 steps the completion meets both entries, the recheck finds
B's entry in CAM entry 0, and the completion leaves after more than 12
cycles. The sweep must begin and end with a direct hit and contain at least
one rechecked step. The reference model forwards a late completion and
reports it as an error if it is dropped while a request with its key is
open, as the interface specification, section 7, now states.

**Clock watch.** The register file model asks the upset hook for a match at
every clock edge of each port while an upset is pending. During the ``race``
run a pending upset whose target names no macro makes the hook note the time
of each edge, and every edge must fall on a rising edge of ``core_clk``. The
hook reads no hierarchy, so the same check runs on the synthesized and final
netlists.

**Readback.** The ``race`` run also updates a way 0, a way 1 and a CAM entry
of one set by partial completions, pushes each out of its landed-update
buffer with three later writes, and triggers the walk after an idle gap. The
walk's headers carry the updated byte counts (496, 492 and 488 of 512),
read back from the RAM and the CAM.

4 Remaining survivors
=====================

Mutant 10 inverts the output of a register whose hold path reads that
output, and the register toggles every cycle after it is loaded. It is read
only two cycles after the load, when the inversion has cancelled. A
sequential equivalence proof of ``dpc_cfg`` against the mutated copy, with
both clocks free and both copies starting from zeros, passed unbounded by
property directed reachability in 15 s. The proof files were not kept.

Mutant 16 changes which of an NP and a posted request leaves first when both
may. The interface leaves that order free, and the reference model accepts
either, so no test can catch it without fixing a rule that the
specification does not make.

5 Runs and figures
==================

The sign-off runs below, each alone and each with its own output folder under
``build/signoff``, give the figures of this record. All ran on the bench of
commit ``7614bb5``. An earlier mutation run (``h_mut``) on the bench before
the reset sweep's outcome check gave the same verdict for every mutant.

=================================  ===============  ===================================
Run                                Folder           Result
=================================  ===============  ===================================
``--only mutants``                 ``h_mut2``       28 of 30, control 17 of 20
``--only design,bench``            ``h_bench``      pass, figures as in run 06
``--only coverage``                ``h_cov``        pass, lines 98.6% (97.4% in run
                                                    06), branches 97.5% (96.2%)
=================================  ===============  ===================================

The twelve bench runs take about 2 s together on the RTL. The sign-off
gate-level check was not run. Outside sign-off, the bench of commit
``7614bb5`` was built on the synthesized and final netlists of run 06 and run
from the all-ones start and from one random start. All 48 runs passed. The
twelve runs of one start take about 50 s on the synthesized netlist and
105 s on the final one, the longest being ``reset_sweep`` at 44 s.
