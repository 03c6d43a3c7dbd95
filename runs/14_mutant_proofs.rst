============================================
Run 14: Kept proofs and the walk-order check
============================================

This run follows release 1.0.1 (run 13) and is not part of it. It keeps the
proofs for the two surviving mutants that earlier records called
equivalent, and adds one check to the ``drain`` run of the testbench for
mutant 110. Mutant numbers are those of the sign-off mutation check's
default draw. The design and the draw are unchanged.

1 Outcome per mutant
====================

The verdicts and the evidence for each mutant are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Verdict
     - Evidence
   * - 10
     - equivalent, proof kept
     - ``make mutant-proofs`` builds the mutated ``dpc_cfg`` from the RTL
       and proves it equal to the original at every output, with both
       clocks and all inputs free and both copies starting from zeros.
       Property directed reachability converged at frame 16 in 9 s.
   * - 102
     - equivalent, proof kept
     - The extra load of ``recheck_desc_q`` reloads the word it already
       holds, as long as the tracker FIFO is never overrun. In ``dpc_port``
       k-induction at depth 4 proves in 10 s that the recheck descriptor
       equals the waiting FIFO word whenever the recheck machine is away
       from idle, with the queue's ingress pacing, all inputs and the slice
       clock gating free and the RAM outputs free. With that fact assumed,
       a miter of the original and the mutated tracker has every register
       and output equal, proved by k-induction in 196 s with each RAM's
       pins compared and its read data shared. The proof holds at eight
       CAM entries.
   * - 105
     - survives
     - The enable only keeps the slice clock running in LINKDOWN. Traces of
       all twelve runs on the original and on the mutant at every port
       match, except for egress acceptances and synthesized completions in
       LINKDOWN, each one cycle earlier, with the same content and order.
       The interface fixes neither latency, so no check can catch it
       without a rule that the specifications do not make. This rests on
       the twelve runs, not on a proof.
   * - 110
     - caught by the new check
     - With the list counts ignored, the walk starts while queued NPs are
       still being answered. In the ``drain`` run each port now holds six
       reads at the device, withholds NP credit, queues eight more reads
       and is triggered. The DPC Unit Interface Specification, section 7,
       requires the eight answers from descriptors before any walk header.
       On port 3 the mutant gives six of them after a walk header.
   * - 16
     - survives
     - Unchanged from run 07.

2 Proof script
==============

``tests/proofs/mutant_proof.sh`` makes each mutated copy with one stated
edit of one RTL file and fails if the edit changes other than the expected
number of lines, so that it never compares the RTL with itself. It exits 0
for a proof, 1 for a counterexample and 2 for an undecided, timed-out or
unrun proof. With ``--self-test`` it must find counterexamples for mutants
91 and 17, which the testbench catches, and it did (counterexamples at frame
12 and at step 1, 24 s). The team's equivalence checker was tried on
mutant 10 first, and in each of its modes it gave no answer (exit 2), so the
script uses the open formal tools.

3 Runs
======

The runs that give these figures are listed below. Each sign-off run had
its own output folder.

=========================================  ==================================
Run                                        Result
=========================================  ==================================
sign-off ``--only mutants``                pass, all modules 28 of 30
                                           (survivors 10, 16), control 18 of
                                           20 (survivors 102, 105), mutant
                                           110 caught by ``test=drain``
sign-off ``--only design,bench``           pass, the twelve runs in 1.44 s,
                                           ``drain_cycles`` 264
``make bench``, four-state simulator       12 of 12 pass
``make mutant-proofs``                     10 and 102 proved, self-test
                                           passed, 229 s in all
=========================================  ==================================

No whole sign-off run, layout or CI run was made on this testbench. The next
release build carries it.
