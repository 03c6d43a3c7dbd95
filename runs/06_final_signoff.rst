================================
Run 06: Sign-off of the layout
================================

The flow was rebuilt from the frozen RTL (commit e231d79) with the fixes of
run 05, and the sign-off command ran in full on that layout (flow commit
30d57c6), recording its figures in ``runs/signoff.csv``. The project's own
scripts and the equivalence proof ran on the same layout.

==================================  ============================================
Sign-off check                      Result
==================================  ============================================
slack, every mode and corner        pass; setup +30.2 ps func SS, hold +6.0 ps
                                    func FF and +2.5 ps shift FF
electrical                          pass, 19 of 19
clocks, corners, parasitics         pass
routing, drc, lvs, grid, macros     pass
ir                                  pass, 1.05% VDD, 1.03% VSS
power, gatesim, bench, coverage     pass
equiv, rtl, structure, size         pass
crossings                           failed on two unlisted reset paths; passes
                                    with the two entries added after the run
                                    (its own run, ``--only crossings``)
mutants                             fail, 21 of 30 (bar 26), control 16 of 20
==================================  ============================================

The report of the whole run is listed below without its notes. The last two
lines come from the crossings check alone, run again after the two reset
entries were added.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 160 s
   FAIL  crossings    6 of 8 items passed, 218 s
           fail unlisted/func: 86 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_cfg.stage[5] (core_clk). Mend the design, or list them (drafts in /var/cache/dpc_unit/build/signoff/final/crossings/unlisted.toml)
           fail unlisted/capture: 93 crossings with no [[crossing]] entry: aux_rst_n (asynchronous) to u_aux.reset_delayed (aux_clk), core_rst_n (asynchronous) to u_cfg.stage[5] (core_clk). Mend the design, or list them (drafts in /var/cache/dpc_unit/build/signoff/final/crossings/unlisted.toml)
   PASS  macros       7 of 7 items passed, 223 s
   PASS  lvs          7 of 7 items passed, 330 s
   PASS  coverage     3 of 3 items passed, 682 s
   PASS  bench        16 of 16 items passed, 1119 s
   PASS  parasitics   3 of 3 items passed, 1175 s
   PASS  electrical   19 of 19 items passed, 1176 s
   PASS  slack        63 of 63 items passed, 1181 s
   PASS  corners      14 of 14 items passed, 1181 s
   PASS  power        4 of 4 items passed, 1255 s
   PASS  rtl          7 of 7 items passed, 1414 s
   PASS  routing      6 of 6 items passed, 1419 s
   PASS  ir           2 of 2 items passed, 1506 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1681 s
   FAIL  mutants      1 of 2 items passed, 2084 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent); see /var/cache/dpc_unit/build/signoff/final/mutants/mutants.csv
   PASS  constrained  26 of 26 items passed, 4382 s
   PASS  exceptions   3 of 3 items passed, 4382 s
   PASS  clocks       24 of 24 items passed, 4382 s
   PASS  sdc          33 of 33 items passed, 4384 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dpc_unit (not signed off): 26 passed; failed: mutants, crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  crossings    10 of 10 items passed, 168 s
   SIGNOFF PARTIAL dpc_unit (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The project's own scripts gave the figures below on the same layout.

============================  ==========  ===========
Script                        Figure      Limit
============================  ==========  ===========
clock slew, worst tree pin    40.0 ps     45 ps
core clock skew, SS           33.9 ps     60 ps
trunk wire below M6           0 um        0
SLVT share                    5.9%        25%
idle to full power            4.0%        14%
four-state X check            0 cycles    0
scan shift, 16 chains         0 errors    0
floorplan utilization         62.7%       62%
equivalence, final netlist    proved      proved
============================  ==========  ===========

The landing gate read -21.6 ps of hold at
``g_port[1].u_port.eg_head_q[26]`` in a session with all three corners
loaded, where sign-off's one-corner sessions pass. Its cause is not found,
and the figure stands in ``signoff/pending`` so that CI lists it.
