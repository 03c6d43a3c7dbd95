====================================================
Run 25: Release 1.3.1 ECO with hand-written cones
====================================================

After run 24 the 25 changed register inputs of release 1.3.1 are written by
hand in ``eco/02_trigger_in_flush/gates.txt``, each as its old net in the
layout corrected by one term. Per slice the new late-status term is

.. code-block:: text

   late = FLUSH (state 01) and status 0 and no reset
          and (pending aux_err_trigger or pending or new Software Trigger)

from the registers' QN pins (four gates), and the status, reason bit 1 and
enable take ``old or late``, reason bit 0 and extension bit 0 take ``old or
(late and no error trigger)``, and ``state_q[0]`` takes ``old and not (late
and walk finished)``, where the walk has finished exactly when
``state_q[1]`` loads 1 in FLUSH. ``u_cfg.read_data[16]`` takes ``old or
select_vendor_header``. The cone finder checks every hand-written input
against the patched RTL's netlist on 65,536 random patterns wherever the
register loads, and the eight runs below each passed that check (0 of 25
inputs differ). Formal proof follows on the final layout (run 26).

1 Runs
======

Eight layout runs of the stage, about four minutes each at 8 threads, led to
the released layout. The figures are the stage's own reading, func mode,
every corner, with the worst setup slack through a used spare from the
extracted SS session (``make eco-paths``).

===  ==========================================  ======  =======  ======  =====  =========
Run  Change                                      Spares  Buffers  Nets    Slew   Setup
===  ==========================================  ======  =======  ======  =====  =========
c    cones as multiplexers (AO22), clock-gate    52      17       150     2      -16.0 ps
     enable through an OR2
d    one gate on each old path; old net and      49      13       144     2      +11.4 ps
     register weighted four times in the choice
     of spares
e    new enable term through the clock gate's    49      12       148     2      +1.3 ps
     test enable; OR2 and AND2 may take an
     AO21 or OA21 with one input tied
f    AO21 may take an AO22; cells on an old      49      11       147     3      +22.9 ps
     path choose first
g    repair buffers left without load passed     49      13       154     3      -4.2 ps
     by
h    passed by only within 10 um; read data      --      7        131     1      -55.4 ps
     bit 16 written by hand
i    cones in spare kinds taken without          42      8        124     1      +35.0 ps
     mapping
j    a BUFx4 per slice for the term to the       46      7        128     0      +34.8 ps
     reason registers
===  ==========================================  ======  =======  ======  =====  =========

Spares counts the cells of the cones after mapping (not kept for run h, whose
mapping report the next run overwrote), Buffers the spare buffers that the
stage adds for slew and hold, Nets the nets routed again and Slew the nets
left over the 75 ps limit.

2 Causes
========

Run c: release 1.3's paths into the status and reason registers and into
their clock gate start at the RAMs' read data and pass the error check; they
had 68.5 to 151.9 ps of slack. A spare AO22 with 40 um of wire and a slew
buffer took 128 ps of slice 0's reason path (+112.5 to -16.0 ps), and the
clock gate of slice 3 lost 52 ps of its 68.5 ps.

Run d kept one spare gate on each old path and weighted the old net four
times, which brought most paths within 40 to 60 ps of their old slack. The
clock-gate enable of slice 3 (+11.4 ps) cannot take a spare gate in series
at all, so from run e the new term joins through the gate's test enable,
``SE``, which ``scan_en`` holds low outside scan shift. The enable path stays
as it was, and the equivalence proof and sign-off's equiv check take the
gate's enable as ``ENA or SE`` with ``scan_en`` held at 0.

Run e also showed that each group holds one OR2, and the reason registers of
all four slices sit together by the configuration logic (x 106 to 116 um),
where the groups ran out. From run e an OR2 or AND2 may take an AO21, OA21 or
AO22 with one input tied to its group's tie cell, and from run f the cells on
an old path choose their spares first.

Run g passed by repair buffers that would be left without load. For slice 0
the buffer carried 40 to 60 um of wire from the slice to the configuration
logic, and the x1 driver behind it could not, so from run h a buffer is
passed by only where its driver lies within 10 um of the registers; none
did in run h. Run h lost 55 ps on slice 2's ``state_q[0]``, because the
mapping onto spare kinds had rebuilt the hand-written AND2 as three gates.
From run i the cones are taken as written when every cell is a spare kind.
Run i left slice 3's term on one net of 65 um to its reason registers (80.2
ps of slew behind the stage's BUFx4). Run j gives each slice a BUFx4 of its
own for the term to the reason registers.

3 Result
========

Run j is the layout of release 1.3.1 (run 26). Its worst setup in the
stage's reading is +34.8 ps at slice 2's ``reason_q[0]`` (release 1.3:
+69.3 ps on that path), no slew miss is left and hold stays at +5.2 ps. Only
run j was signed off.
