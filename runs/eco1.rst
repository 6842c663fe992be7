Functional ECO 1: run record
============================

Functional ECO 1 adds the tie flag (``res_data[36]``) to both signed-off
layouts: ``hornbill_occ_eco1`` on release 1.0's 1.125 GHz layout and
``hornbill_occ_1250_eco1`` on release 1.1's 1.25 GHz grade. The runs that
decided it are below, in order, failed ones too, each with its row in
``runs.csv``. Slacks marked "flow" are the router's timing of its own
extraction; the others are the sign-off command's. Power and IR drop rest
on the SRAMs' typical-only views and fixed powers, so they are estimates.

The plan's detectors
--------------------

``eco1_trial_xnor``: the patched argmax as the plan first described it, a
32-bit equality (``==``) on the two inputs of every compare node. The patch
script took 868 logic cells and 7 flops from the full synthesis of that RTL
and tapped 1,536 start nets, 368 of them flop outputs and 608 the outputs
of ``INVx1`` cells. After the ECO route (flow, SS)::

    Endpoint: u_argmax.arg_tie$_DFFE_PP_        -99.94   slack (VIOLATED)
    Endpoint: u_argmax.arg_class[2]$_DFFE_PP_   -49.10   slack (VIOLATED)
    Endpoint: u_argmax.arg_logit[28]$_DFFE_PP_  -27.50   slack (VIOLATED)

The existing argmax paths had lost up to 109 ps (``arg_class`` from +59.9
to -49.1 ps, ``quad_logit`` from +59.0 to -4.1 ps). Each tap adds a pin and
a wire to a start net, and on the x1 outputs that cost most. One start
flop's ``QN`` went from 1.6 fF and 69 ps to 9.0 fF and 113 ps, and the
inverter behind it from 18 to 76 ps::

         2    1.61   68.82  316.89 v u_argmax.quad_logit[60]$_DFFE_PP_/QN   (start layout)
         3    8.97  112.55  361.04 ^ u_argmax.quad_logit[60]$_DFFE_PP_/QN   (after the ECO)

A repair with every start cell held (sizing of new cells and buffers on
nets) reached only -71.1 ps, and its hold pass added 608 buffers that the
router puts on endpoints that meet hold narrowly (``RSZ-9495``), on a
layout that met hold. Both were dropped. The repair now runs hold repair
only where hold fails.

Equality from the compare's propagate tree
------------------------------------------

The fix is in the RTL patch. Each ``hb_compare`` gives ``equal`` from the
group propagates that its tree already forms, and ``~greater``, so a node
costs a few gates and taps only nets inside its own compare (the
specification's section "Functional ECO 1: tie flag" gives the
derivation).

``eco1_trial`` (1.125 GHz): 200 logic cells and 7 flops, 390 start nets
tapped, 615 nets routed again. After the ECO route one new endpoint
missed (flow, SS)::

    Endpoint: u_argmax.quad_tie[1]$_DFFE_PP_    -33.87   slack (VIOLATED)
         1   10.80   96.30 1037.48 ^ u_argmax.eco1_4273/Y (AO32x1_ASAP7_75t_L)

The repair, with every start cell dont_touch, sized 9 new cells (5 up, 4
to a faster threshold) toward a 30 ps margin and routed 41 nets again:
+20.8 ps at SS and 13.0 ps of hold at FF (flow). The sign-off command's
``frozen``, ``goals``, ``equiv``, ``rtl``, ``structure``, ``slack`` and
``clocks`` checks on that layout: all passed but ``frozen``, which failed
only because its exception ``FILLER*`` matched no change. Fill is
therefore not counted, and ``cells_added`` (207) counts the new logic
cells and flops (design review DR-15). The exception was removed.

``eco1_1250_trial`` (1.25 GHz): 230 logic cells and 7 flops, 439 start nets
tapped, 692 nets routed again, -14.4 ps before the repair and +15.2 ps
after it, hold 12.7 ps at FF (flow).

In both layouts the tie-low cell of ``res_data[36]`` also drives bits 47 to
37 (7 and 11 other loads), so it stays and only loses that load (DR-16).

Sign-off of the ECO layouts
---------------------------

``eco1_signoff`` and ``eco1_1250_signoff``: whole sign-off runs of both ECO
configurations in the working folder, before the patched testbench was in.
Every layout, timing, logic and decks check passed. The bench, coverage,
mutants and gatesim checks failed on the released testbench, whose
argmax run expects bits 47 to 36 at zero (``bits 47:36 001`` on a tie), as
it should. ``record`` failed for want of the configurations' rows in
``signoff.csv``.

===============================  ============  ============  ============  ============
Figure                           1.125 GHz     ECO 1         1.25 GHz      ECO 1
===============================  ============  ============  ============  ============
Setup at SS (ps)                 +40.1         +33.8         +46.7         +23.8
Hold at FF (ps)                  +12.7         +12.7         +15.0         +12.2
Placed cells                     50,111        50,318        54,135        54,372
Cells added, removed             -             207, 0        -             237, 0
Cells moved, resized             -             0, 0          -             0, 0
Nets routed again                -             653           -             733
Clock skew (ps)                  22.6          22.4          17.5          17.2
Port register offset (ps)        11.3          11.3          8.1           8.1
Power at TT (mW, estimate)       62.196        62.247        68.567        68.633
Static IR drop (estimate)        1.93%         1.93%         2.29%         2.29%
===============================  ============  ============  ============  ============

The base figures are those of release 1.1 (run ``release_1.1``). The worst
path of each ECO layout is new: ``quad_logit[6]`` into ``arg_tie`` at
1.125 GHz (+33.8 ps), and into ``arg_tie`` again at 1.25 GHz (+23.8 ps,
then ``quad_tie[3]`` at +30.1 ps). At 1.125 GHz the end of that path::

         1    2.9744    0.0285    0.0579    1.0097 v u_argmax.eco1_4309/Y (OA331x2_ASAP7_75t_SL)
         1    3.3502    0.0243    0.0331    1.0427 v u_argmax.eco1_4310/Y (AO21x2_ASAP7_75t_SL)
                        0.0244    0.0010    1.0437 v u_argmax.arg_tie$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                             0.0338   slack (MET)

The grade's worst hold at FF is ``u_res_tx.out_result[28]`` (+12.2 ps),
the result port register ahead of which the new ``out_tie`` flop went into
chain 1.

Scan chains after the ECO (flops, chains 0 to 7):

=========  ==================================================
Layout     Lengths
=========  ==================================================
1.125 GHz  1050 1050 1050 1049 1051 1054 1050 1051 (base 1049 to 1050)
1.25 GHz   1050 1055 1051 1050 1049 1050 1050 1050
=========  ==================================================

The scan shift check passed through all eight chains of each ECO netlist,
and the floorplan check passed on each ECO layout with the chain spread
allowed to grow by the seven new flops. With a spread of 4 the check fails
on the 1.125 GHz ECO (``chain lengths differ by 5``), as it should.

Where the new cells went
------------------------

The pictures below show the new cells in pink over the dimmed routed
layouts. They are the instances of each ECO layout that its start layout
lacks, fill aside (207 at 1.125 GHz, 237 at 1.25 GHz). Run
``pictures_1.2.1`` drew them with ``make ECO=eco1 picture_eco`` and ``make
GRADE=1250 ECO=eco1 picture_eco`` from the final DEFs of run
``release_1.2``.

.. image:: ../doc/eco1_layout.png
   :alt: ECO 1 at 1.125 GHz with its new cells marked

At 1.125 GHz the new logic went among the argmax cells in the south-east
of the core, west and north of the weight macro (x 151 to 213 um, y 8 to
83 um). The result sender's two tie flops sit with its port registers near
the south edge (x 158 and 169 um, y 10 and 12 um).

.. image:: ../doc/eco1_1250_layout.png
   :alt: ECO 1 at 1.25 GHz with its new cells marked

The grade placed its argmax further west, so its new cells sit in the
middle of the south half (x 76 to 146 um, y 7 to 45 um), again with the
result sender's tie flops near the south edge (y 11 and 19 um).

Testbench of the ECO
--------------------

The patched model and bench put the tie flag in bit 36 of every expected
result, so every run checks it. ``test=argmax`` gains the directed cases
(all 120 class pairs tied for the maximum and tied again below a winner,
the drops at levels 2, 3 and 4 with the winner on either side, bit-31
differences, the extreme logits, all 16 equal, 100 random sets of three
values, 16 stall patterns that hold four results at once, and the first
result after each of four resets). The patched vectors add 15 results, 8
of them ties, and the ECO configurations' ``test=vectors`` run reads them
(``+vectors=build/eco1/src/tests/cases``, 321 results). The sign-off's
function checks on the patched sources passed (``bench`` 15 of 15,
``coverage``, ``mutants`` with the one survivor ``rtl/hb_mlp.sv:209``
carried over); none of its drawn mutants fell in the tie logic.

Hand-made mutants, first run in a scratch copy against the patched bench:

===========================================  ===============================
Mutant                                       Runs that fail
===========================================  ===============================
Released RTL (tie always 0)                  ``argmax``, ``vectors``
Both sides' ties ORed at every level         ``argmax``, ``vectors``, ``reset``
The same at level 2 only                     ``argmax``, ``vectors``, ``reset``
The same at level 3 only                     ``argmax``, ``vectors``, ``reset``
The same at level 4 only                     ``argmax``, ``vectors``
Equality that ignores bit 31                 ``argmax``, ``vectors``
Output tie flop without reset                ``argmax``
Skid register's tie bypassed                 ``argmax``
===========================================  ===============================

The argmax's own ``result_held`` assertion does not cover ``arg_tie``, but
the result sender's assertion on ``res_data`` covers bit 36.

Six of these mutants are now ``[[fault]]`` entries of both ECO
configurations, so the ``faults`` check plants them at every sign-off. Each
is a patch in ``tests/cases/faults`` on the patched RTL in
``build/eco1/src/rtl``. The sign-off copies the project and its build
folder as real folders before it patches, so the patch reaches the RTL
that the bench reads and no build step is needed. Note that ``patch``
will not follow the ``build`` link in the working folder itself. Every
fault must fail the ``argmax`` run (``bench:run/test=argmax,seed=8``),
the one run that all six fail. The tie flag stuck at 0 and the ORs at
every level are left out, because any tie case or any of the three
single-level faults already catches them.

=====================  =====================================  ==============  ==============
Fault                  Mutant                                 Errors at       Errors at
                                                              1.125 GHz       1.25 GHz
=====================  =====================================  ==============  ==============
``tie_or_level2``      Both sides' ties ORed at level 2 only  21              21
``tie_or_level3``      The same at level 3 only               21              21
``tie_or_level4``      The same at level 4 only               21              21
``tie_equal_bit31``    Equality that ignores bit 31           21              21
``tie_skid_bypass``    Skid register's tie bypassed           12              12
``tie_no_reset``       Output tie flop without reset          21              21
=====================  =====================================  ==============  ==============

Run ``faults_1.2.1`` (``signoff run ... --only faults`` on each ECO
configuration, 3 cores) caught every fault in both, after the whole bench
had passed on the unpatched copy (15 of 15 items). The error counts above
are those of the ``argmax`` run, which the bench ends once it has counted
more than 20. Two of the report's lines at 1.125 GHz, wrapped::

    pass tie_or_level2: caught by bench:run/test=argmax,seed=8: BENCH FAIL argmax with 21 errors,
      after: ERROR argmax cycle 1018: tag 9c4a: expected tag 9c4a class 1 tie 0 logit -1,
      got tag 9c4a class 1 tie 1 logit -1 (bits 47:37 000)
    pass tie_no_reset: caught by bench:run/test=argmax,seed=8: BENCH FAIL argmax with 21 errors,
      after: ERROR argmax cycle 203449: res_data 0000000000000000 changed to 0000001000000000
      while res_valid is low

The check took 549 s at 1.125 GHz and 562 s at 1.25 GHz. Each fault's run
takes about three minutes, as long as the unpatched bench's twelve runs,
so most of it is the build of the patched bench. Three ran at a time, so the check adds about nine minutes to every
sign-off of each ECO configuration at that core count.
