Release 1.0
===========

Release 1.0 is commit 937bf4f. ``make signoff`` ran in a fresh clone of it,
with an empty build folder and an empty ``HOME``. It synthesized the RTL,
ran every layout stage to the GDS, built the hand-off views and checked the
hand-off SDC, ran the whole sign-off in both modes at SS, TT and FF under
the locked limits with the outline goal, then the project's own checks and
the power split, and packed the hand-off into
``build/handoff/hornbill_occ_1.0`` (20 files with ``SHA256SUMS``). The whole
target took 16 minutes. The final DEF equals byte for byte
that of run ``signoff_pass``, so the layout and every recorded figure are
unchanged, and the rebuilt views equal the committed ones.

Sign-off verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  bench        15 of 15 items passed, 146 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  macros       11 of 11 items passed, 157 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  crossings    2 of 2 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  constrained  19 of 19 items passed, 352 s
    PASS  clocks       10 of 10 items passed, 352 s
    PASS  sdc          20 of 20 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  power        3 of 3 items passed, 551 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 596 s
    PASS  ir           2 of 2 items passed, 655 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults

Against the first run from a clean checkout, ``rebuilt`` now compares the
committed LEF, both timing models and the four hand-off SDC files with the
ones just built, and ``goals`` holds the die area to the frozen outline::

    goals die_area_um2 pass 35532 (at most 35532)

Main figures::

    slack setup/func/SS pass 0.040101 ns (at least 0), u_gather.corner_texel[122]$_DFFE_PP_/QN to u_blend.product[15][19]$_DFFE_PP_/D
    slack hold/func/FF pass 0.012653 ns (at least 0), u_mlp.feature_q[18]$_DFF_P_/QN to u_blend.feat_data[16]$_DFFE_PP_/SI
    slack setup/shift/SS pass 4.7273 ns (at least 0), scan_in[0] to u_tex_rx.wr_data[12]$_DFF_P_/SI
    clocks port_skew/func/SS/core_clk pass 0.0099433 ns (at most 0.04445), 0 of 496 port registers over
    figures: synth_cells=43360 die_area_um2=35532 core_area_um2=33879 power_mw=62.196 setup_slack_ns=0.040101 hold_slack_ns=0.012653

The mutants check caught 30 of 30 mutants over all modules and 19 of 20 in
control logic. The survivor, ``rtl/hb_mlp.sv:209`` (``row_layer_one_q``
stuck at 1), changes no port (``runs/mutants.rst``).

The project's own checks and the hand-off SDC check on the same layout::

    HANDOFF SDC PASS hornbill_occ_func_ss.sdc: 520 port slacks at slow equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_func_ff.sdc: 520 port slacks at fast equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_shift_ss.sdc: 520 port slacks at slow equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_shift_ff.sdc: 520 port slacks at fast equal the signed-off ones
    View check: PASS (0 faults)
    SCAN_SHIFT chains 8 cycles 2164 errors 0
    RESET CHECK PASS: controls known over 1663 samples from edge 2 to edge 833
    PASS: SLVT share 6.27% is within 32%
    floorplan check: PASS
    total: 62.196433 mW matches the sign-off's 62.196433 mW
    project checks and sign-off: exit 0

The release bars, with which nothing may stand open, passed on the same
clone (``signoff run signoff/hornbill_occ.toml --release``)::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults

The first attempt, on commit 965468b, stopped before the sign-off: a clean
checkout has no ``build/signoff``, so the redirect of the verdict lines
failed, and the hand-off step failed on the missing report as it should.
Commit 937bf4f creates the folder first.

Not run here: ``make glitch`` (run on the same layout for the power
record), ``make check_views_cases`` (run on the same views for
``runs/handoff_sdc.rst``), a top that reads the views or the hand-off SDC,
and the kit's DRC deck outside the 72 of 360 windows that the sign-off
command drew.
