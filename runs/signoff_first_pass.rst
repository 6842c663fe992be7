First whole sign-off pass
=========================

After the scan-output fix (``scan_out_drivers.rst``) the whole sign-off ran
on the routed layout in both modes at SS, TT and FF, and every check that
applies passed. The run wrote ``runs/signoff.csv`` with ``--record``. The
project's own checks passed on the same layout: the scan shift through all
eight chains (8,398 flops), the four-state reset check, the SLVT share
(6.27% of the final netlist's cells), and the floorplan check.

Verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  bench        14 of 14 items passed, 137 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  electrical   13 of 13 items passed, 141 s
    PASS  corners      11 of 11 items passed, 143 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  slack        36 of 36 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  constrained  19 of 19 items passed, 348 s
    PASS  clocks       10 of 10 items passed, 348 s
    PASS  sdc          20 of 20 items passed, 348 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  power        3 of 3 items passed, 432 s
    PASS  gatesim      22 of 22 items passed, 432 s
    PASS  drc          3 of 3 items passed, 515 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 561 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS hornbill_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected items::

    setup/func/SS      0.040101 ns, u_gather.corner_texel[122] to u_blend.product[15][19]
    hold/func/FF       0.012653 ns
    port_skew/func/SS  0.0099 ns (at most 0.04445), 0 of 496 port registers over
    slew/func/TT       29.98 ps (at most 60)
    drop/VDD           1.2779 % (at most 3), 8.94 mV
    drop/VSS           1.9253 % (at most 3), 13.5 mV
    total power        62.2 mW on the run test=workload, mode func, corner TT
    mutants all        29 of 30 caught; control 17 of 20 caught
    coverage           100 % of lines, 99.634 % of branches
    placed_cells       50,111 (taps and fillers not counted), utilisation 59.9 %

The power, and so the IR drop, rest on the macros' typical-only views and
the fixed macro powers (2.0 mW a tile bank, 2.5 mW for the weight macro),
so both are estimates. The DRC deck ran on 72 of the die's 360 windows, as
the sign-off command draws them. The rtl check proved all but 663 of 26,657
compare points, which rest on 20,000 random cycles (the blend's products).

The two survivors of this run's mutants (``rtl/hb_pkt_rx.sv:101`` and
``rtl/hb_tex_rx.sv:151``) are caught by the bench since the two rules added
to the interface on ``tex_ready`` within a set and the configuration rate.
The two left (``rtl/hb_blend.sv:50`` and ``rtl/hb_mlp.sv:209``) change only
latency that the interface leaves free or clock gating in idle slots, and no
port shows them.
