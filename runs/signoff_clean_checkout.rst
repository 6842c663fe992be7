Whole sign-off from a clean checkout
====================================

``make signoff`` ran in a fresh clone of commit 8cf6c0b ("Hand-off views"),
with an empty build folder and an empty ``HOME``. It synthesized the frozen
RTL, ran every layout stage to the GDS, built the hand-off views, ran the
whole sign-off in both modes at SS, TT and FF, and then the project's own
checks. The layout came out equal to that of run ``signoff_pass``, so every
recorded figure matched ``runs/signoff.csv``. The whole target took 15
minutes on 8 threads.

::

    PASS: SLVT share 16.61% is within 32%
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    2 of 2 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 136 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  corners      11 of 11 items passed, 138 s
    PASS  macros       11 of 11 items passed, 138 s
    PASS  bench        14 of 14 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 207 s
    PASS  routing      6 of 6 items passed, 287 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  clocks       10 of 10 items passed, 325 s
    PASS  sdc          20 of 20 items passed, 325 s
    PASS  power        3 of 3 items passed, 433 s
    PASS  drc          3 of 3 items passed, 481 s
    PASS  gatesim      22 of 22 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 530 s
    PASS  ir           2 of 2 items passed, 541 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hornbill_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS: SLVT share 6.27% is within 32%

The project's own checks on the same layout::

    SCAN_SHIFT chains 8 cycles 2164 errors 0
    RESET CHECK PASS: controls known over 1663 samples from edge 2 to edge 833
    PASS: SLVT share 6.27% is within 32%
    View check: PASS (0 faults)
    floorplan check: PASS
    project checks and sign-off: exit 0

The mutants check caught 29 of 30 mutants over all modules and 19 of 20 in
control logic. The two survivors change nothing that the ports show:
``rtl/hb_blend.sv:50`` (``sum_free``) only delays the blend by a few cycles
while its feature register waits, which the interface leaves free, and
``rtl/hb_mlp.sv:209`` (``row_layer_one_q`` stuck at 1) only changes clock
gating and hidden-register loads in idle slots. The RTL's own assertion at
``hb_mlp.sv`` catches the second, but the mutants check leaves assertions
out.

Not run here: a top that reads the LEF and Liberty views, and the kit's DRC
deck outside the 72 of 360 windows that the sign-off command drew.

The same layout also passed the release bars, with which nothing may stand
open (``signoff run signoff/hornbill_occ.toml --release``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hornbill_occ: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
