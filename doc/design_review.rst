=========================
DPC Unit Design Review
=========================

1 Review
========

The plan was reviewed before design work, independently of its writing and
from the requirements and the plan alone. Concrete cases were worked through
it step by step, its budgets were recomputed, and only faults that a failing
case could show were reported. The plan was then fixed. Findings R1 to R15
come from that review. Findings R16 to R21 come from a second reading of the
plan, which worked six further cases through it. The plans of later releases
were reviewed before their work started, and their findings are listed in
sections 3 to 6.

A finding is serious when its case loses or duplicates a terminating
completion, corrupts data, deadlocks a port, contains a healthy port or misses
a target. It is minor when a check is looser than the target or a margin is
unproven. The fixes are stated in the DPC Unit Specification and the DPC Unit
Interface Specification, cited below as Specification and Interface with the
section that holds each fix.

2 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. Tests named ``test=`` are runs of the top-level testbench (DPC Unit
Specification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A partial completion updates an entry four cycles after a walk step on
       the same set has read it. The walk answers with the old byte count, or
       answers a request that has just retired, so the request gets two
       terminating completions.
     - serious
     - Compare and merge forwards from the write-back stage and a three-entry
       landed-update buffer, the CAM included. The RAM model returns the old
       word on a same-edge read and write. (Specification, section 4.4)
     - DPC Unit Protocol Models, tracker pipeline model (distances 1 to 5) and
       ``test=race``
   * - R2
     - Two NP requests to one set, two cycles apart, both choose way 0 because
       its valid bit is set only at write-back. The first request is
       overwritten and never answered.
     - serious
     - The valid bit of the chosen way or CAM entry is set in the cycle it is
       chosen. (Specification, section 4.5)
     - DPC Unit Protocol Models, tracker pipeline model and ``test=conflict``
   * - R3
     - Allocations and lookups share one issue slot that is already full at
       the target rate, so each collision slips a descriptor and a 1000-cycle
       window counts 499.
     - serious
     - Allocation takes no issue slot and writes through a two-entry buffer
       that lookups search. Every shared resource has at least the capacity
       asked of it. (Specification, section 4.7)
     - ``test=workload`` at offsets 0 and 1 (seeds 1 and 2)
   * - R4
     - With the CAM full, an NP to a full set stalls the fabric link stage. A
       posted doorbell behind it cannot enter, and a device that answers only
       after the doorbell deadlocks the port.
     - serious
     - Every descriptor is queued. A head that cannot allocate blocks only the
       NP list, which holds at most 48 words. At a flush, queued NPs are
       answered from their descriptors. (Specification, section 4.1)
     - ``test=conflict`` and DPC Unit Protocol Models, message model (posted
       passing a blocked NP)
   * - R5
     - A partial completion waits in the ``fabricP_in_`` stage under
       backpressure while the walk answers its request on ``fabricP_cpl_``.
       The requester sees the termination before the data.
     - serious
     - A header is offered only while no completion of the same request waits
       in the ``fabricP_in_`` stage, and the fabric keeps the order between the
       two streams. (Interface, section 7)
     - ``test=race`` and DPC Unit Protocol Models, message model
   * - R6
     - A core reset of an idle slice does not reach its flip-flops because its
       clock gate stays closed, so old valid bits survive. A link-down on an
       idle slice never starts the walk.
     - serious
     - The per-slice reset and a pending trigger hold the gate open. The
       trigger logic, reset stage and enable sit on the ungated branch. The
       minimum core reset covers this path. (Specification, section 6.2)
     - ``test=core_reset``, ``test=drain``, ``test=reset_sweep``
   * - R7
     - The RAM has only a typical view, so sign-off needs 10% derates on it.
       The planned 5% fails the constraint check, and with aging the late read
       is 257 ps, not 245 ps.
     - serious
     - The grade script sets 1.177 late and 0.90 early on the RAM instances,
       and RAM timing is marked as an estimate. (Specification, section 8)
     - sign-off timing run
   * - R8
     - A link-down during the walk is lost when software clears the status, and
       new NPs are sent to a dead link and never answered.
     - serious
     - First fixed by treating link-down as a level. Replaced by R18. A release
       while the link is down enters LINKDOWN, where NPs are answered and
       nothing is sent. (Interface, section 6.3)
     - ``test=release``
   * - R9
     - After power-up a never-written way word is random, and about half of
       such words decode as uncorrectable. The first lookup contains a healthy
       port.
     - minor
     - Error flags count only for words that are used. (Specification, section
       3.3)
     - ``test=ecc``, ``test=reset_sweep``
   * - R10
     - One upset in a CAM key bit makes the one-cycle match miss, and the
       completion is dropped although the error was correctable.
     - minor
     - A miss is checked again against the corrected CAM entries, one per
       cycle. (Specification, section 4.6)
     - tracker unit test
   * - R11
     - The locked ceiling of 170,000 cells would pass a netlist above the
       machine's one-level capacity of about 110,000.
     - minor
     - No change. The ceiling is twice the plan because synthesis settings
       alone move the count by half. ``CAM_ENTRIES`` is chosen at the first
       synthesis and the placed count is reported against 85,000.
     - first synthesis record
   * - R12
     - The locked clock slew limit is read at TT only. A clock buffer at 44 ps
       there reaches about 67 ps at SS.
     - minor
     - A script reads every clock-tree pin at every corner and mode and is the
       binding check.
     - clock-slew script
   * - R13
     - Skew is not in the locked limits, and sign-off's skew figure omits the
       RAM clock pins, so 84 ps of skew would pass.
     - minor
     - No change to the limits. A script over every ``core_clk`` sink at each
       corner is the binding check.
     - skew script
   * - R14
     - Sign-off assigns macro power per master, so the queue RAMs count 4 mW
       instead of 2 mW.
     - minor
     - No change. The figure is stricter than the requirement, and the IR
       report is read with it stated. (Specification, section 7.3)
     - sign-off IR run
   * - R15
     - The CAM needs about 1,600 um2 at 62%, but the gap between the way RAMs
       holds about 1,200 um2, so the match would spread and its key nets grow
       to about 300 um.
     - minor
     - The CAM has its own region between the way RAMs and the fabric-side
       stages, and the read stage's wire budget comes from that region.
       (Specification, section 7.2)
     - placement record and CI floorplan check
   * - R16
     - Two ports exchange traffic. Each egress NP list waits for tracker
       entries and one more NP waits in each fabric link stage, so posted
       writes behind it cannot enter although words are free. The completions
       that would free entries are queued behind those writes, and both ports
       stop.
     - serious
     - ``fabricP_eg_np_ready`` falls while fewer than four NPs fit, so an NP
       never waits in the link stage, and ``portP_eg_np_ready`` stops NP
       selection at the port. (Interface, section 2.2)
     - ``test=conflict`` and DPC Unit Protocol Models, message model
   * - R17
     - At a trigger a picked read waits at the port stage and a completion
       waits in the ingress queue behind a stalled write. The walk answers both,
       software releases, the tag is reused, and the old completion then hits
       the new entry.
     - serious
     - Picked egress descriptors are cancelled at the freeze. While contained,
       port input is accepted and discarded. A release is taken only when the
       ingress stage, queue and pipeline hold nothing from before the trigger.
       (Interface, sections 6.2 and 6.3)
     - ``test=release``, ``test=race`` and DPC Unit Protocol Models,
       message model
   * - R18
     - DPC holds the link down until software clears the status. A level
       link-down contains the slice again at once, the status is set again,
       and the link can never retrain.
     - serious
     - A release while the link is down enters LINKDOWN without setting the
       status. Only a new fall of link up triggers again. (Interface, sections
       6.1 and 6.3)
     - ``test=release`` and DPC Unit Protocol Models, message model
   * - R19
     - An upset makes CAM entry 3, which tracks tag 4, read as tag 5, while tag
       5 sits in way 0. The CAM hit is merged unchecked and tag 5's completion
       retires entry 3. Tag 4's completion then misses, and its request is
       never answered.
     - serious
     - The corrected CAM key is compared with the lookup key at compare and
       merge. A mismatch is a CAM miss, and a way hit or the recheck follows.
       (Specification, section 4.6)
     - tracker unit test
   * - R20
     - A device loses a read, the requester times out and reuses the tag, and
       a second entry with the same key is allocated. A walk then sends two
       terminating completions, and each lost request leaks an entry.
     - serious
     - Each allocation, and each NP answered from its descriptor during a
       drain, issues one purge lookup that clears an older entry with the same
       key before any completion of the new request can reach the tracker.
       (Specification, section 4.5)
     - ``test=race`` and DPC Unit Protocol Models, tracker pipeline
       model
   * - R21
     - A way is reserved for request A, and in the same cycle A's word lands
       while a completion for B in that set reads the old random word. The
       reserved way counts as valid, the word flags uncorrectable, and a
       healthy port is contained.
     - serious
     - The landed-update buffer keeps allocations too, a reserved entry matches
       nothing until its word arrives, and error flags are taken only after
       forwarding for words that are used. (Specification, sections 3.3 and
       4.4)
     - ``test=ecc`` and DPC Unit Protocol Models, tracker pipeline model


3 Release 1.1 review
====================

The plan of release 1.1 (clock tree and power recovery at the same outline)
was reviewed before that work started. Its five findings were numbered R16 to
R20 in that review; they are listed here as P16 to P20, apart from the
findings R16 to R21 above. Run records are cited by their number in the run
index.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P16
     - The chip balances the block's pin against its fabric registers by the
       block's mean insertion (359 ps at SS, 210 ps at FF in release 1.0.1).
       With a shorter tree and the chip's branch left as it was, the block
       captures early: fabric and configuration inputs lose the difference in
       setup, and hold at FF loses it too. The port budgets and the hand-off
       Liberty count from the new mean, so both pass regardless.
     - serious
     - The mean insertion is an interface figure that release 1.1 changes.
       The integration notes give the new mean at SS and FF, the change from
       release 1.0.1 and the re-balance the chip needs. (DPC Unit Integration
       Notes, section 4)
     - hand-off Liberty report, drop-in table; release record (run 17)
   * - P17
     - The trunk from the pin to the split is common to every ``core_clk``
       path, so its derate is taken back. Removing two of its buffers would cut
       some 40 to 50 ps from every sink, half the insertion target, with no
       setup or enable-path slack gained.
     - serious
     - The insertion target applies to the delay from the root-level gates'
       inputs to the sinks (mean and latest). The pin-to-gate part is reported
       on its own.
     - clock insertion report by part and by root gate, runs 15 and 17
   * - P18
     - In run 09, sizing 5,950 registers at placement removed about 3,940 slew
       buffers but raised workload power by 1.6 mW. Repeating that lever
       scores on the cell count and spends much of the power cut.
     - serious
     - Power rules where the two conflict; the count is reported with area.
       Release 1.1 keeps the largest scan flop out of the layout for its clock
       power, and buffers where x3 does not suffice.
     - cell-kinds table with area and sign-off power by group, runs 15 and 17
   * - P19
     - The ECO repairs hold to a 5 ps margin and sign-off reads about 1.2 ps
       lower, so a hold bar at release 1.0.1's +3.9 ps sits on the repair
       floor and only a larger margin, with more hold cells, passes it for
       sure.
     - serious
     - Hold at SS and FF at 0 or more in every mode, with the ECO's 5 ps
       margin kept and the figure reported. Setup stays at +26.9 ps or more.
     - sign-off slack in every mode and the ECO logs, run 17
   * - P20
     - The tree of release 1.0.1 was built to a 36 ps slew aim and a 40 ps
       skew bound and routed at 43.2 and 41.7 ps. A tree that reads 39 ps at
       the tree step would pass a 40 ps screen there and route over the
       45 ps limit.
     - serious
     - A change is screened against release 1.0.1's own figures at the same
       step; the targets apply to the routed, extracted layout only.
     - stage table (tree step, global route, final) in runs 15 and 17


4 Release 1.2 review
====================

The plan of release 1.2 (a functional ECO of the DPC Control register's enable
rules on the routed release 1.1 layout) was reviewed before that work started.
Its five findings were numbered R21 to R25 in that review; they are listed
here as E21 to E25.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E21
     - With the new reset value 00, software that leaves DPC off never writes
       Trigger Status. A link fall that still contained the port would hold
       the link Disabled until the next core reset.
     - serious
     - At 00 a link fall flushes the port (every outstanding request answered
       once) but sets no status, reason or ``aux_contained``, holds no link and
       ends in LINKDOWN. An uncorrectable ECC error contains at every value,
       stated as the one difference from PCIe (DPC Unit Interface
       Specification, section 6.1).
     - ``test=link_off`` (link falls at 00 and 01 racing live completions),
       ``test=ecc_off``; revert check, run 18
   * - E22
     - The revision change moves bit 16 of the shared configuration read-data
       register, which a scope check limited to the control and slice
       registers would refuse; a set wider than bit 0 of Trigger Enable would
       not fail when an intended register stayed the same.
     - serious
     - The set is named from the patch (``eco/01_dpc_control/sinks.txt`` of
       release 1.2): Trigger Enable bit 0 of each port, the Software Trigger
       pulses, read data bit 16, and each slice's ``status_q`` and
       ``state_q[0]``. The check fails when one of them does not differ and
       when anything else does.
     - next-state scope check with its failing cases, run 18
   * - E23
     - Every core reset clears Trigger Enable again, so the core-reset run's
       software trigger after its second reset does nothing, the reset sweep's
       later triggers stop acting while the run still passes, and the release
       run expects the old Vendor Header and control read-back.
     - serious
     - The patched bench and model re-enable DPC after every ``core_rst_n``,
       each reset test reads the reset value ahead of that write, and every
       changed line is listed with its reason. Trigger and flush counts per
       run were compared with release 1.1.
     - patched bench, 17 runs in both simulators; counts in run 18
   * - E24
     - A Trigger Enable write is in force two core edges after its
       acceptance, while an aux rise or link fall reaches the core two
       flip-flops after its sample, so a race "a cycle apart" had no expected
       outcome and a model that applies the write at acceptance disagreed with
       the RTL.
     - serious
     - The interface specification (section 6.4) gives the edge from which a
       write is in force and the window in which a sampled aux event is
       decided, with either outcome allowed at the one uncertain edge. The
       bench sweeps the window and the model applies the write at that edge.
     - ``test=enable_race`` (four sweeps), revert patches ``enable_late`` and
       ``enable_early``
   * - E25
     - Sign-off's DRC reads 69 of the 345 windows of 10 um, so an ECO that
       changes a few windows has a fair chance that none is read.
     - serious
     - No DRC of the project's own is written, since sign-off's deck is the
       project's DRC. Its drc check is run on the ECO layout with further
       seeds, and every window that holds changed shapes is listed with the
       runs that read it; a window left unread is stated.
     - window list and seeds in run 18


5 Release 1.3 review
====================

The plan of release 1.3 (a base-layer revision with spare cells in the layout,
the ECC rule that release 1.2 left open, and a metal-only ECO stage rehearsed
on the spares) was reviewed before that work started. Its five findings keep
their numbers R26 to R30 from that review, which no finding above uses.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R26
     - The spare stage adds scan flip-flops that synthesis never made, two in
       each group and two by the aux logic. The project's equivalence proof
       stops when the flip-flops of the netlist differ from the registers
       that synthesis kept, and the next-state comparison counts each spare
       as an unexpected point, so CI and ``make signoff`` fail on a correct
       build.
     - serious
     - Both scripts leave out a ``spare_*`` flip-flop only while its D input
       is tied and its output reaches nothing but a scan input. (DPC Unit
       Integration Notes, section 10)
     - ``make spare-cases``: plain spares pass both checks, and a spare flop
       with D from logic or with its output on logic fails both
   * - R27
     - At Trigger Enable 00 a link fall flushes the slice while completions
       race the walk. The end state was chosen from the status before the
       edge at which the walk finishes, so an uncorrectable error found on
       that edge set the status while the slice entered LINKDOWN, with the
       link held and ``aux_contained`` high. A status clear releases only
       from CONTAINED and no other trigger acts at 00, so the port stayed
       lost until a core reset.
     - serious
     - The end state is taken from the status as set at the finishing edge,
       that edge's error included. The outcome of an error at each core edge
       from three before to two after the finishing edge is specified. (DPC
       Unit Interface Specification, sections 6.1 and 6.5)
     - ``test=ecc_edge`` (error at each edge from F-3 to F+2 and none, each
       followed by a status clear and a release) and ``make
       ecc-revert-check``, run 22
   * - R28
     - Sign-off's rtl check alone took 1,400 to 2,000 s in runs 06, 17 and
       18. Run as part of the flow that CI runs (1,517 s in release 1.1), the
       early logic checks on the first placed database with spares would take
       CI to about 50 minutes.
     - serious
     - The logic checks on the first placed database with spares are a
       development run of their own, made once with their own ``--out``. CI
       keeps its steps and its 30-minute aim.
     - logic checks on the first placed database with spares, run 20;
       CI time in the release 1.3 record, run 22
   * - R29
     - The next-state comparison needed release 1.2's final netlist. No
       target of the release 1.3 tree builds it once ``rtl/`` changes and the
       ECO 1 configuration leaves, and netlists are not committed, so the
       check could not run on a clean clone.
     - serious
     - The comparison is made between release 1.2's RTL (release 1.1's
       ``rtl/`` from git with the release 1.2 patch) and release 1.3's, both
       synthesized by the release script. Sign-off's equiv and rtl checks
       prove the final netlist against release 1.3's RTL. Drop-in slacks are
       given against release 1.2's recorded hand-off figures. (DPC Unit
       Integration Notes, section 4)
     - ``make next-state-compare`` in ``make signoff`` on a clean clone, run
       22; ``make next-state-cases`` (revision field left out, one change too
       many)
   * - R30
     - The ECO scripts that stay remove and refill fill and add repair
       buffers, so sign-off's frozen ``base_layers`` item fails on any ECO
       that they make. With one spare group per 25 um, a slice's cone of
       release 1.2's size (up to 41 cells, 13 of them buffers) finds about two
       groups within 20 um, which hold 4 buffers.
     - serious
     - The spare grid goes to about 18 um pitch with a hold buffer in each
       group, and a metal-only ECO stage maps changed cones onto spares
       only, with a [frozen] table that keeps ``base_layers``, pins and
       outline. The stage is rehearsed on a copy of the release 1.3 layout
       with a change in all four slices (the Software Trigger acting at every
       Trigger Enable value). (DPC Unit Integration Notes, section 10)
     - rehearsal record (spares used by kind, longest new net, timing
       through the spares, frozen and equivalence results), run 21


6 Release 1.3.1 review
======================

The plan of release 1.3.1 (a metal-only ECO on release 1.3's base layers that
lets a rise of ``aux_err_trigger`` or a Software Trigger contain a port during
a flush without status) was reviewed before that work started. The review
read the plan against the requirements, the release 1.3 project and the help
of the sign-off command. It found the new rule sound, because the late-status
term takes the new triggers in one branch with their reason, so the status
and reason registers keep one load enable and their clock gate, and no
register is added. Its two serious findings keep their numbers R31 and R32
from that review. Its minor findings were not numbered there and are listed
here as M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R31
     - The GDS writer places every routed via of the final DEF as a via cell
       in the top cell. A freed spare NOR2 gains an output net that is reached
       from M2 through a new V1 via, and the tie net loses a via at each freed
       input. A comparison that holds every instance of the top cell equal
       therefore fails on every correct metal-only ECO, as it would have on
       the 34 rerouted nets of the rehearsal. A rule that freezes the layers
       below the first routing metal also reads two ways, since the router
       starts at M2 while signals may use M1.
     - serious
     - Only instances of library masters (standard cells, fill, taps, spares
       and RAMs) are compared, by master, place and orientation, and via
       cells count as wiring. Layers are compared flattened and merged. Every
       kit layer up to and including V0 must be equal. M1, V1 and the layers
       above may differ, and those that do are named in the DPC Unit
       Integration Notes as the masks to be cut again.
     - ``make mask-compare`` in ``make signoff`` on the 1.3.1 build, and
       ``make mask-compare-cases`` (one moved cell, one changed V0 shape),
       run 27
   * - R32
     - The testbench lock holds release 1.3's ``tb/``, but ``dpc_unit_eco2``
       runs the bench from the ECO build folder with the patch applied. A
       bench patch whose model expects DPC Trigger Status 0 after a Software
       Trigger in a flush without status, together with an RTL patch that
       leaves that trigger out, passes lock, bench, coverage and mutants.
     - serious
     - A bench patch cannot be locked before it is written. Every new case
       must fail on release 1.3's RTL, or, where it checks a rule that
       release 1.3 already has, on a stated variant of the new rule. The
       wrong fix above fails this, since release 1.3 also gives status 0.
       The locked release 1.3 bench is also run unpatched on the patched RTL
       and may fail only on the expects that the two changes explain, each
       of which is listed.
     - ``make eco-revert-check`` and ``make eco-unpatched-bench`` in ``make
       signoff``, with their lists in run 27
   * - M1
     - Running sign-off's function checks on both ``dpc_unit`` and
       ``dpc_unit_eco2`` would double the function lane of CI to about
       2,700 s, over the 30-minute aim.
     - minor
     - CI runs the function checks on ``dpc_unit_eco2`` in place of those
       on ``dpc_unit``, as it did for release 1.2.
     - ``scripts/ci.sh``, run 27
   * - M2
     - The ECO stage derives the name of its sign-off configuration from the
       patch folder, so ``eco/02_trigger_in_flush`` would not find
       ``signoff/dpc_unit_eco2.toml``.
     - minor
     - The name is passed to the stage.
     - ``ECO_NAME`` in the Makefile, run 24
   * - M3
     - The metal-only stage reroutes the whole wire of a net that only gains
       a cone input, but re-times hold only at changed register inputs in
       func mode. Those nets also drive scan inputs, where the tightest hold
       paths of the design end (+4.5 ps at FF).
     - minor
     - The stage's 5 ps hold margin is checked on every sink of every
       touched net in every mode.
     - ``make eco-hold-margin``, runs 26 and 27
   * - M4
     - The D input of ``state_q[0]`` differs only when the walk finishes with
       a new trigger at that edge, too rarely for the random patterns of the
       cone finder to show it (its bound is 64 of 65,536).
     - minor
     - The register input is named in the sink list of the patch, as in
       release 1.2's ECO.
     - ``eco/02_trigger_in_flush/sinks.txt`` and ``make eco-scope``, runs 26 and 27

7 Faults of release 1.3.1
=========================

Four faults of release 1.3.1 were reported after its release, each with a
failing case. They are repaired in release 1.4 at their cause and listed
below as F1 to F4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A read of the Vendor Capability Header (0x140) returns 0x0010000B,
       which holds the version in [23:20] and reads as version 0 with a next
       offset of 0x001.
     - minor
     - The header reads 0x0001000B: ID 0x000B, version 1, next 0
       (Interface 5.2).
     - ``test=release``, ``test=enable_reset`` (case ``vendor_header``)
   * - F2
     - With ``fabricP_in_ready`` low, posted requests and a completion from
       before a trigger wait in the tracker's result buffer after the flush,
       and a clear of DPC Trigger Status is taken, so the slice leaves
       CONTAINED with them still inside.
     - serious
     - Every occupied entry of the result buffer holds the release; only the
       ``fabricP_in_`` output stage may still hold a descriptor from before
       the trigger (Specification 4.2, 5.1; Interface 6.3).
     - ``test=clear_hold``, ``test=release`` (case ``clear_hold_3``)
   * - F3
     - In CONTAINED or LINKDOWN with ``fabricP_cpl_ready`` low, a non-posted
       request waits in the ``fabricP_eg_`` link stage for answer-buffer room
       while ``fabricP_eg_np_ready`` stays high, and every posted request and
       completion behind it is blocked, which deadlocks a fabric whose
       completion stream waits for posted progress.
     - serious
     - ``fabricP_eg_np_ready`` keeps a margin of four against the answer
       buffer's room in these states (Interface 2.2).
     - ``test=np_stall``, ``test=release`` (case ``np_stall_contained_1``)
   * - F4
     - Two aux flip-flops sample the asynchronously asserted aux reset. If the
       ready level takes it one aux edge late, it falls with the link
       captures, and with the ready synchronizer one core edge behind the
       link synchronizer the core sees a fall of link up with ``aux_ready``
       high, which flushes or contains every port whose link is up.
     - serious
     - One flip-flop samples the aux reset, and the ready fall and the capture
       clear follow it in order (Specification 6.2; Interface 8).
     - ``make aux-reset-unit`` (each reset-sampling flop delayed in turn,
       with each synchronizer skew)

The revert check (``make release-revert-check``) runs these cases on release
1.3.1's RTL and on the RTL with each repair taken back alone.
