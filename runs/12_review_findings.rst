================================
Run 12: Review findings resolved
================================

The findings that run 10 listed without fixing were taken up again, and those
in the RTL comments, the layout scripts, the synthesis script, the Makefile,
the protocol models and the documents were fixed. The RTL changed in its
comments alone. The layout was then rebuilt from the changed tree to show
that synthesis and the layout come out as in the release 1.0 build.

1 Findings
==========

Each finding that run 10 listed is given below with its outcome now.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding of run 10
     - Outcome
   * - Section titles of nine RTL files ruled with the banner's ``=``
     - fixed: the section titles are ruled with ``-``. With comments
       stripped, every file of ``rtl/`` equals its text at commit
       ``3841d5b``.
   * - The same rule in the testbench files
     - fixed in the same release: the testbench, its reference package and
       the tracker unit bench rule their section titles with ``-``
   * - ``scripts/bench.sh`` runs the top-level testbench in Verilator alone
     - fixed in the same release: ``make bench`` runs every run in the
       team's four-state simulator and ``make bench-verilator`` in
       Verilator, both from the tools include (run 13)
   * - ``checks.mk`` calls scripts of ``tools/`` by path
     - fixed in the same release: every one is called by a variable of the
       tools include
   * - Filler masters listed by name in ``flow/route.tcl`` and
       ``flow/eco.tcl``
     - fixed: both call ``filler_masters`` of ``flow/setup.tcl``, which
       finds the FILLER masters of the loaded libraries, narrowest first.
       On the release 1.0 ``7_eco.odb`` it returns the six masters of the
       old list in the same order.
   * - Banner of ``flow/gds.py`` with a description of eleven words
     - fixed: eight words
   * - "scan twin" in the layout scripts, the synthesis script and the
       Makefile
     - fixed: scan equivalent or scan flip-flop. The variable ``twin``
       of ``flow/floorplan.tcl`` and ``flow/scan.tcl`` is now
       ``scan_master``, and the instance ``twin`` of the LVT and SLVT
       models that ``scripts/kit_flavours.py`` writes is now ``rvt``.
   * - Consecutive assignments not aligned in ``flow/`` and ``scripts/``
     - fixed: whitespace only, in the local groups of the Tcl and Python
       files of both folders and of ``tools/synth.tcl``
   * - Files without a ruled banner: the sign-off limits and pending
       files, ``tests/tracker/files.f``, ``.gitignore``
     - open. The limits file is a locked copy, and the pending list has
       the sign-off command's row format. The file list of the tracker unit
       bench is split into words by its script for Verilator, where a
       comment line would break the build.
   * - Section titles ruled like the banner in the Murphi models,
       ``model/run_models.sh`` and ``signoff/dpc_unit.toml``
     - fixed in the models and ``model/run_models.sh``, and in the same
       release in the sign-off configuration
   * - ``runs/06_signoff_report.txt`` kept apart from its record, with
       its last line cut short
     - fixed: the lines stand in the run 06 record as a literal block,
       the cut lines completed from the run's report, and the file is
       gone
   * - Band heights, the 52.5 um slice and the trunk's H-tree in the
       specification, sections 7.2 and 7.4
     - fixed: both sections now give the bands and the clock trunk that
       the scripts build, with figures measured on the release 1.0 layout
   * - Completion format table of the interface specification, section
       5.1, without a sentence of its own
     - fixed

2 Rebuild
=========

The working tree was copied without its build folder and built by
``make all`` with 8 threads (403 s, exit 0), from synthesis to the final
views and pictures. The copy also held the other pending edits of the
checkout at that time. Its outputs were compared byte for byte with those of
the release 1.0 build, as listed below.

==========================================  ====================================
File                                        Against the release 1.0 build
==========================================  ====================================
``1_synth.v``                               identical
``4_place.def``                             identical
``6_final.def``                             identical
``6_final.v``                               identical
``6_final_ss.spef``                         identical
``dpc_unit.lef``, ``dpc_unit_ss.lib``       identical
``6_final_func.sdc``, ``6_final.png``       identical
``6_final.gds``                             identical but for the dates in its
                                            311 library and cell headers
==========================================  ====================================

Since the DEF is unchanged, the ECO timing reports were not compared. The
route logs of both builds read 231,169 filler instances placed.

``make model`` ran the two protocol models (5 s and 2 s) and the self-test,
in which all eight mutations failed as they must (33 s in all, exit 0).

3 Not run
=========

No sign-off run, CI run, testbench, hand-off or project check was made for
this run. The layout scripts and documents changed after the copy was taken
are not covered by the rebuild. The release build of run 13 covers them.
