===========
Run records
===========

Each run that decided something has a record in this folder. The table gives
the main figures of each; setup and hold are worst slack at the corner named,
with the Grade 1 derates.

===  ======================================  =============  ==========  ==========  ============  ========  ===========  =========
Run  Stage reached                           WNS setup      TNS         Hold        Overflow      DRC       Cells        Die um2
===  ======================================  =============  ==========  ==========  ============  ========  ===========  =========
01   synthesis, 32 CAM entries               --             --          --          --            --        133,333      --
02   placement, ideal clocks                 +27.0 ps SS    0           +6.3 ps     --            --        204,499      40,465
03   route and ECO                           +43.6 ps SS    0           +4.8 ps FF  1 gcell edge  7         118,051      31,590
05   sign-off on the run 03 layout           +45.3 ps SS    0           +6.1 ps FF  --            3 deck    --           31,176
06   sign-off on the final layout            +30.2 ps SS    0           +2.5 ps FF  0             0         122,389      31,600
09   sign-off on the rebuilt layout          +26.9 ps SS    0           +3.9 ps FF  --            --        114,379      31,600
11   release build, SIGNOFF PASS             +26.9 ps SS    0           +3.9 ps FF  0             0         114,379      31,600
13   release 1.0.1 build, SIGNOFF PASS       +26.9 ps SS    0           +3.9 ps FF  0             0         114,379      31,600
15   release 1.1 layout, slack check         +39.8 ps SS    0           +3.7 ps FF  --            0 router  106,916      31,600
16   release 1.1 build of 1e11a6b, FAIL      +39.8 ps SS    0           +3.7 ps FF  0             1 deck    106,916      31,600
17   release 1.1 build, SIGNOFF PASS         +41.1 ps SS    0           +4.3 ps FF  0             0         106,920      31,600
18   ECO 1 layout, SIGNOFF PASS (eco1)       +37.7 ps SS    0           +4.3 ps FF  --            0         107,051      31,600
19   release 1.2 build, SIGNOFF PASS         +37.7 ps SS    0           +4.3 ps FF  --            0         107,051      31,600
20   release 1.3 layout, SIGNOFF PASS        +42.8 ps SS    0           +4.5 ps FF  0             0         109,081      31,600
21   metal-only rehearsal, frozen pass       +42.9 ps SS    0           +4.5 ps FF  --            0         109,081      31,600
22   release 1.3 build, SIGNOFF PASS         +42.8 ps SS    0           +4.5 ps FF  0             0         109,081      31,600
23   release 1.3 commit build, SIGNOFF PASS  +42.8 ps SS    0           +4.5 ps FF  0             0         109,081      31,600
24   ECO 2, copied cones, stage only         -351.7 ps      --          +5.2 ps     --            --        109,081      31,600
25   ECO 2, hand-written cones, stage only   +34.8 ps       --          +5.2 ps     --            0 router  109,081      31,600
26   ECO 2 layout, SIGNOFF FAIL (goals)      +40.3 ps SS    0           +4.6 ps FF  --            0         109,081      31,600
27   release 1.3.1 build, SIGNOFF PASS       +41.3 ps SS    0           +4.5 ps FF  --            0         109,081      31,600
28   release 1.4 build, SIGNOFF PASS         +49.4 ps SS    0           +4.1 ps FF  0             0         115,149      31,600
===  ======================================  =============  ==========  ==========  ============  ========  ===========  =========

Run 04 is the mutation check of the bench, run 08 gathers the hand-off views
of the run 06 layout, and run 10 is a review of the repository against the
project's rules, so none of them has layout figures. Run 09 recorded no
overflow or router marker count, and its routing and DRC checks passed.
Run 07 repeats the mutation check on the extended bench and has no layout
figures either. Run 12 fixes most of the findings that run 10 listed, and its
rebuilt layout equals the release 1.0 build, so it adds no row. Run 14
proves two surviving mutants equivalent and has no layout figures. Run 15
gives the trials of release 1.1 and the sign-off slack and electrical checks
of its layout; run 16 is the failed clean build of that layout, and run 17
the release 1.1 build. Run 18 is functional ECO 1 of release 1.2 on the
release 1.1 layout, signed off with the configuration ``dpc_unit_eco1``; its
incremental global route reports no overflow figure. Run 19 is the clean
build of release 1.2, which rebuilds release 1.1 (SIGNOFF PASS as in run 17)
and lays out the ECO byte for byte as in run 18. Run 20 builds release 1.3's
layout with spare cells and signs it off with ``--record``; run 21 rehearses
the metal-only ECO on a copy of it (sign-off with ``--only``, so its verdict is
partial), and its incremental global route reports no overflow figure. Run 22
is the clean build of release 1.3, and run 23 the clean build and CI of its
release commit, whose CI script runs the function checks beside the flow,
with further DRC draws on the same layout. Runs 24 to 27 belong to release
1.3.1, the metal-only ECO 2 on release 1.3's layout: runs 24 and 25 are
layout runs of the ECO stage, whose figures are the stage's own reading
(func mode, every corner), run 26 is the first whole sign-off of the ECO
layout, which failed one goal, and run 27 the clean build of the release
commit, signed off with ``dpc_unit_eco2``. The ECO's incremental global
route reports no overflow figure. Run 28 is the clean build of release 1.4,
a new layout of the repaired RTL, with CI of its build files and further DRC
draws on the same layout; its cell figure is sign-off's count of placed
cells (115,149, of them 5,698 taps by the project's count of cell kinds).

Two files in this folder are generated. The sign-off command writes
``signoff.csv`` when it runs with ``--record`` (runs 06, 09 and 17, the
last with ``--only placement,power,drc,slack,ir,electrical`` on the release
1.1 layout before its clean build, run 18 for ``dpc_unit_eco1``, whose rows
stay as release 1.2's record, run 20, a whole run on release 1.3's layout,
run 27 for ``dpc_unit_eco2``, the whole run of ``make signoff
SIGNOFF_FLAGS=--record`` on release 1.3.1's clean build, and run 28 for
``dpc_unit``, the same on release 1.4's clean build; the files of runs 27 and
28 were copied from those clones).
``make readme-picture`` draws ``layout.png`` from release 1.4's final DEF
with ``flow/floorplan_picture.py``. The lines copied from the sign-off report of
run 06 stand in that run's record.
