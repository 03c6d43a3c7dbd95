===============================
Run 10: Repository review
===============================

Every file that git tracks at commit ``5cc8a2e`` was checked against the
project's rules for the deliverable, the tools and the style. The points
checked were:

* one module per file and one statement per line in the RTL and the
  testbenches
* the kit's clock gate, the RAM macro and the synchronizers used only through
  ``dpc_clock_gate``, ``dpc_ram_128x64``, ``dpc_sync`` and ``dpc_reset_sync``
* tool names, and the tools' own commands, options and messages, only in
  ``tools/``
* objects found by query in the layout scripts
* one ruled banner per source file, with the file name and a description of
  fewer than ten words, ruled section titles and aligned values
* documents in datasheet form, citing other documents by title and section
* no committed kit files, netlists, layouts, parasitics or logs, and every
  generated file committed with its generator

The documents, the run records, the make files, the layout scripts, the
functional and capture constraints and the files of ``scripts/`` and
``tools/`` were read in full, except ``flow/floorplan_picture.py``,
``scripts/scan_chains.py``, ``scripts/scan_shift_tb.sv`` and
``scripts/x_check_tb.sv``. Those four, the other constraints, the RTL, the
testbenches, the Murphi models and the interface specification were checked
by search and by reading their banners, comments and wrappers, not line by
line. Tool names were searched for without regard to case in every
file. A command or option counts as OpenROAD's when the installed OpenROAD
26Q2 accepts it, and the layout tool's own help was read for the others.
Nothing was built or simulated, and no layout stage or sign-off run was made
for this review.

The RTL, the testbenches, the interface specification, the README, the
Makefile and the sign-off configuration are outside this review's edits, so
their findings are listed. The layout scripts that feed a stage key (setup, floorplan, power
grid, scan, placement, clock tree, routing, ECO, final views and GDS merge)
were not edited either, even in their comments, because any change to those
files reruns the layout from that stage on. Line numbers of the testbench are
those of commit ``5cc8a2e``.

1 Findings
==========

The findings are listed below, each fixed by this review or listed with the
reason it was not.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File or document
     - Finding
     - Outcome
   * - ``rtl/dpc_aux.sv:31``, ``rtl/dpc_cam.sv:50``, ``rtl/dpc_cfg.sv:59``,
       ``rtl/dpc_flush.sv:82``, ``rtl/dpc_pkg.sv:7``,
       ``rtl/dpc_port.sv:55``, ``rtl/dpc_queue.sv:121``,
       ``rtl/dpc_tracker.sv:143``, ``rtl/dpc_unit.sv:109``
     - Section titles are ruled with the banner's ``=`` rule, so each of
       these files reads as carrying several banners. The Tcl and make files
       rule their sections with ``-``.
     - listed: the RTL is frozen
   * - ``tb/dpc_tb.sv:12``, ``tb/dpc_ref_model.sv:10``,
       ``tests/tracker/dpc_tracker_tb.sv:14``
     - The same banner rule on section titles.
     - listed: testbench files
   * - ``tb/dpc_ref_model.sv:5``
     - The file declares the package ``dpc_ref_pkg``, so file and unit names
       differ.
     - fixed after the review: the file is now ``tb/dpc_ref_pkg.sv``
   * - ``tb/dpc_tb.sv:346`` to ``348``
     - An ``if`` and its statement share a line, three times.
     - fixed after the review
   * - ``tb/dpc_tb.sv:1509``, ``1545``, ``1549``
     - "sleeping slice" and "asleep" for a slice whose clock gate is closed.
     - fixed after the review: gated
   * - ``tests/tracker/dpc_tracker_tb.sv:290``, ``335``
     - Comments refer the reader to design review findings R19 and R10.
     - fixed after the review
   * - ``scripts/bench.sh``
     - The top-level testbench runs on the RTL in Verilator alone. The team's
       simulator, which serves that step, runs only the netlist, reset and
       scan checks and the tracker unit bench.
     - listed: needs a decision, since the sign-off command runs the bench in
       Verilator
   * - ``flow/trunk.tcl:50``, ``flow/cts.tcl:97``, ``flow/route.tcl:40``,
       ``80``, ``82``, ``flow/eco.tcl:32`` to ``163``,
       ``flow/final.tcl:39``, ``flow/gate.tcl:13``,
       ``flow/handoff_ir.tcl:51``, ``flow/handoff_session.tcl:118``,
       ``scripts/power_ratio.tcl:70``
     - Four commands and seven options of the layout tool that OpenROAD 26Q2
       rejects. The tools document stated that the layout scripts use
       OpenROAD's commands alone.
     - fixed after the review: the layout scripts call the procedures of
       ``tools/layout_hooks.tcl``, which holds these commands, and every
       stage key holds that file. The layout rebuilt from the new scripts
       gave a DEF identical to the one before. Section 4 of the Tools
       document lists the procedures.
   * - ``Makefile:71``, ``72``, ``87``, ``99``
     - Each tool is asked for its version with that tool's own option,
       outside ``tools/``.
     - fixed after the review: the tools include holds both version
       queries
   * - ``checks.mk:9``
     - The layout command line is written out again, although
       ``tools/tools.mk`` holds it.
     - fixed after the review: the tools include holds it
   * - ``checks.mk:93``, ``99``, ``102``, ``105``, ``144``, ``145``
     - Scripts in ``tools/`` are called by path, though ``tools/tools.mk``
       names one of them as ``BENCH_ACTIVITY``.
     - listed: comments only may change here
   * - ``flow/route.tcl:69``, ``flow/eco.tcl:105``
     - Filler masters are listed by name, where a query serves, as in
       ``flow/final.tcl:21``.
     - listed: commands stay
   * - ``flow/gds.py:2``
     - Banner description of eleven words.
     - listed: stage key
   * - ``flow/setup.tcl:42``, ``flow/floorplan.tcl:35``,
       ``flow/scan.tcl:13``, ``17``, ``tools/synth.tcl:35``,
       ``Makefile:20``
     - "scan twin" for the scan equivalent of a flip-flop.
     - listed: stage and synthesis keys, and the Makefile
   * - ``flow/gate.tcl:46``, ``flow/scan.tcl:73``, ``flow/cts.tcl:32``
       and further local groups in ``flow/`` and ``scripts/``
     - Consecutive assignments of working variables are not aligned.
       Settings blocks are aligned.
     - listed: whitespace in commands of ``flow/`` is outside comment edits
   * - ``flow/gate.tcl:10``
     - A comment named an option of the layout tool.
     - fixed
   * - ``scripts/bench.sh:3``, ``scripts/clock_slew.tcl:2``,
       ``scripts/kit_flavours.py:3``
     - Banner descriptions of ten words.
     - fixed
   * - ``tools/bench_activity.sh:3``, ``tools/x_check.sh:3``
     - Banner descriptions of eleven words.
     - fixed, in a commit of its own
   * - ``scripts/clock_session.tcl:5``, ``scripts/clock_layers.tcl:5``,
       ``scripts/power_ratio.tcl:5``
     - The file began by summarizing its inputs.
     - fixed: bare labels
   * - ``scripts/kit_flavours.py:11``
     - "RVT twin" for the RVT cell.
     - fixed
   * - ``project.mk:47``, ``handoff.mk:96``
     - "the own scripts" and "the own checks".
     - fixed
   * - ``signoff/dpc_unit.limits.toml``, ``signoff/pending``,
       ``tests/tracker/files.f``, ``.gitignore``
     - No ruled banner.
     - listed: outside this review's edits. The limits file is a locked copy.
   * - ``signoff/dpc_unit.toml:17``, ``model/murphi/dpc_messages.m``,
       ``model/murphi/dpc_tracker_pipeline.m``, ``model/run_models.sh:25``
     - Section titles ruled like the banner.
     - listed: outside this review's edits
   * - ``runs/06_signoff_report.txt``
     - A report excerpt kept as a file of its own, and its last line is cut
       short.
     - listed: outside this review's edits. Its lines could move into the
       run 06 record.
   * - Tools document, sections 1 to 4
     - Sections were not numbered, one row of the steps table overran its
       column, and the simulation and equivalence steps named no script.
     - fixed, in a commit of its own: sections numbered, Verilator and
       KLayout versions added, every step given its script, and section 4
       added
   * - DPC Unit Specification, section 10
     - The testbench runs were named ``workload_offset``, ``contain_race``,
       ``cam_fill``, ``reset_core``, ``reset_aux`` and ``reset_min``, which
       the bench and the design review call ``workload`` with
       ``+offset=1``, ``race``, ``conflict``, ``core_reset``, ``aux_reset``
       and ``reset_sweep``. The testbench was said to be written by another
       author, and one run used a sleeping slice.
     - fixed
   * - DPC Unit Specification, section 7.2
     - A halo of 2 um on the pin side and the queue RAM at the west of its
       band, where the floorplan script keeps a 1.08 um halo with a 4.32 um
       strip free of global placement on the pin side, and centres the queue
       RAM, mirrored, in its slice.
     - fixed
   * - DPC Unit Specification, section 7.3
     - Straps were given on M5 and M6 only. The grid also has M7 straps.
     - fixed
   * - DPC Unit Specification, sections 7.2 and 7.4
     - The band heights, the 52.5 um slice and the trunk's H-tree with
       repeaters are planning figures that no script sets as such.
     - listed: not compared with the layout in this review
   * - DPC Unit Specification, section 7.3, and DPC Unit Integration Notes,
       section 3.3
     - The specification gives the block half of the 2% IR drop limit
       (7 mV), and the integration notes give it the whole limit. The
       7.36 mV on VDD of run 06 exceeds the half. The RAM power of the IR
       analysis is given as 48 mW (specification and design review R14),
       81.4 mW (integration notes) and 40 mW (``flow/handoff_ir.tcl``).
     - fixed after the review: the 2% limit is the block's own, the grid
       aims at half of it, and the specification gives the RAM power that
       sign-off uses
   * - DPC Unit Design Review, section 1
     - The review was told as the work of named roles.
     - fixed: passive, and the short citations Specification and Interface
       defined
   * - DPC Unit Protocol Models
     - Sections were not numbered. The plan, the interface specification
       and the review cases were cited without titles or finding numbers.
     - fixed: sections numbered, findings R1, R4, R5, R17, R20 and R21 of
       the DPC Unit Design Review cited
   * - DPC Unit Interface Specification, section 5.1
     - The completion format table follows the request format table with no
       sentence of its own.
     - listed: the document is being edited elsewhere
   * - README, sections 3 and 4
     - The tools document is cited by file name, "the own scripts" occurs
       three times, the status table still lists the landing gate hold
       figure that run 09 settled, and the hand-off views are placed in
       ``build/flow`` although ``make handoff`` gathers them in
       ``build/handoff``.
     - fixed after the review, in the README's rewrite
   * - Run records
     - The table had no row for run 09, and the generated files of the
       folder were not said to be generated.
     - fixed
   * - Run 01 record
     - The second section was not numbered.
     - fixed
   * - Run 03 and run 05 records
     - The RTL and a layout were named by a time of day.
     - fixed: named by run
   * - Run 04 record
     - Survivors were said to be "judged" unobservable.
     - fixed
   * - Run 05 record
     - The findings table was malformed.
     - fixed
   * - Run 06 record
     - "the own scripts", and a table introduced by a fragment.
     - fixed
   * - Run 08 record
     - The working checkout was misnamed, and the integration notes were
       cited without their title.
     - fixed
   * - Run 09 record
     - Two options of the layout tool were named outside ``tools/``.
     - fixed: described in words

2 Results without findings
==========================

No tool name occurs outside ``tools/``. The kit's clock gate is instantiated
only in ``rtl/dpc_clock_gate.sv:12`` and the RAM macro only in
``rtl/dpc_ram_128x64.sv:36``. Every clock crossing lies in
``rtl/dpc_aux.sv`` and passes a ``dpc_sync`` instance (lines 58, 77, 83 and
89), and both resets pass a ``dpc_reset_sync`` instance
(``rtl/dpc_unit.sv:118``, ``125``). Every RTL
and testbench file holds one module or package, and apart from the lines
listed above no line of them holds two statements. The flow finds the RAMs, the CAM cells, the root gates, the scan
flip-flops, the clock nets and the test nets by query. Its fixed numbers are
the frozen outline, the RAM pin offsets and the counts that it checks. The
only generated files in the repository are the grade constraints, the sign-off
figures and the README picture, each with its generator, and the only netlist
is a test input of ``tests/cases``.
