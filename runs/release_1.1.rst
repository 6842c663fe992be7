Release 1.1
===========

Release 1.1 is commit 40d727b. ``make signoff`` ran in a fresh clone of it,
with an empty build folder and an empty ``HOME`` (run ``release_1.1``). For
each configuration in turn, the 1.125 GHz design ``hornbill_occ`` and then
the 1.25 GHz grade ``hornbill_occ_1250``, it synthesized the RTL, ran every
layout stage to the GDS, built the hand-off views and checked the hand-off
SDC, ran the whole sign-off under the configuration's locked limits, the
project's own checks, the power split and the SRAM input paths, then the
release bars (``signoff run ... --release``), and packed the hand-off. The
whole target took 3,075 s (51 minutes) on 15 cores and exited 0::

    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    both configurations: exit 0

The 1.125 GHz design's final DEF equals release 1.0's byte for byte
(SHA-256 34bae635fdca735f...), so its layout and every figure of release
1.0 stand. The grade's final DEF (e9dcc77bdd009a74...) equals that of the
working-folder run ``grade_signoff``, whose figures the grade's run record
and the README give.

Shared scripts changed for the grade
------------------------------------

The grade uses the 1.125 GHz stage scripts, so these changed, each with
defaults that leave the 1.125 GHz flow as it was, and the 1.125 GHz design
was signed off again on them in this run with its views equal to the
committed ones (``rebuilt`` 7 of 7):

- ``Makefile`` and ``tools/tools.mk``: the configuration (``GRADE``) picks
  the constraints, settings, sign-off configuration and build folder;
  ``make signoff`` runs both configurations with their release bars.
- ``tools/synth.tcl``: the margin and leakage price come from the flow
  settings, with the same values.
- ``flow/settings.tcl``: the margins that stood in the stage scripts, and
  new settings whose empty defaults do nothing (repair options, SRAM
  launch-flop flavour, SRAM hold buffer, pin reference), then the grade's
  own file.
- ``flow/1_floorplan.tcl``: pins from a reference abstract where the
  settings name one.
- ``flow/3_scan_swap.tcl``: the SRAM launch-flop flavour.
- ``flow/5_detail_place.tcl``: read-mux cells outside their channel are
  moved back; the 1.125 GHz placement has none.
- ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/checks.tcl``:
  the margins from the settings, the repair options and ``repair_hold``.
- ``flow/views_sdc.tcl`` and ``scripts/write_handoff_sdc.py``: the period of
  the configuration's own function mode.

Sign-off verdicts
-----------------

The 1.125 GHz design (``signoff/hornbill_occ.toml``), the whole run and the
release bars::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

The 1.25 GHz grade (``signoff/hornbill_occ_1250.toml``)::

    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

In each whole run ``lock`` passed 3 of 3 items, ``rebuilt`` 7 of 7,
``goals`` 5 of 5 (the die area of 35,532 um2 among them) and ``record`` 17
of 17 against ``runs/signoff.csv``. The grade's verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  bench        15 of 15 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  corners      11 of 11 items passed, 141 s
    PASS  macros       11 of 11 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  exceptions   3 of 3 items passed, 332 s
    PASS  constrained  19 of 19 items passed, 332 s
    PASS  clocks       10 of 10 items passed, 333 s
    PASS  sdc          20 of 20 items passed, 333 s
    PASS  routing      6 of 6 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 449 s
    PASS  power        3 of 3 items passed, 457 s
    PASS  drc          3 of 3 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 540 s
    PASS  ir           2 of 2 items passed, 550 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Notes the sign-off printed for both, in short: the SRAM paths, power and
IR drop are estimates (typical-only views, fixed macro powers); the DRC
deck ran on 72 of the die's 360 windows; equivalence with the RTL is not a
full proof: 663 (1.125 GHz) and 664 (1.25 GHz) of 26,657 compare points,
the blend's products, rest on 20,000 random cycles in 64 runs with no
difference; the mutant at ``rtl/hb_mlp.sv:209`` survives.

Main figures
------------

=================================  ==================  ==================
Figure                             1.125 GHz           1.25 GHz
=================================  ==================  ==================
Setup slack, func, SS              +40.1 ps            +46.7 ps
Hold slack, func, SS / FF          +34.6 / +12.7 ps    +35.5 / +15.0 ps
Setup slack, shift, SS (register,  +4.7273 / +4.711    +4.7227 / +4.7318
output)                            ns                  ns
Placed cells                       50,111              54,135
Cell area                          7,370.5 um2         7,664.0 um2
Power at TT, workload (estimate)   62.20 mW            68.57 mW
IR drop VDD / VSS (estimate)       1.28% / 1.93%       1.73% / 2.29%
Clock skew, port skew (sign-off)   22.6 ps, 11.3 ps    17.5 ps, 8.1 ps
Coverage, lines / branches         100% / 99.6%        100% / 99.6%
Mutants, all / control             30 of 30, 19 of 20  30 of 30, 19 of 20
=================================  ==================  ==================

Project checks
--------------

For each configuration (``build/signoff/project_checks.txt`` and
``build/1250/signoff/project_checks.txt`` of the run)::

    1.125 GHz                                   1.25 GHz
    SCAN_SHIFT PASS                             SCAN_SHIFT PASS
    RESET CHECK PASS: controls known over       RESET CHECK PASS: controls known over
      1663 samples from edge 2 to edge 833        1663 samples from edge 2 to edge 833
    PASS: SLVT share 6.27% is within 32%        PASS: SLVT share 14.91% is within 32%
    utilization at floorplan: 56.4%             utilization at floorplan: 56.6%
    floorplan check: PASS                       floorplan check: PASS
    views' failure cases rejected               views' failure cases and
                                                  lef_pin_moved: rejected as expected
    project checks: exit 0                      project checks: exit 0

The power split of each matched its sign-off's total (``POWER BY UNIT
PASS``), and the SRAM input paths of the grade were +92.89 ps of setup at
SS and +23.23 ps of hold at FF (release 1.0's layout: +158.83 and +14.40
ps), estimates for the SRAMs' typical-only view.

Hand-off packages
-----------------

``build/handoff/hornbill_occ_1.1`` (22 files) and
``build/1250/handoff/hornbill_occ_1250_1.1`` (23 files, with the grade's
run record), each with the GDS, LEF, SS and FF timing models, netlist,
SPEF, the four SDC files, the interface and integration notes, the
sign-off report and verdicts, the release verdicts, the project checks,
the power split, the SRAM paths and ``runs/signoff.csv``, with ``COMMIT``
(40d727b839f4) and ``SHA256SUMS``. The packages carry the run records as
they stood at that commit, so their ``release.rst`` is release 1.0's.

Release 1.0's record is in ``runs/release_1.0.rst``.
