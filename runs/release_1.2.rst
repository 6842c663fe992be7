Release 1.2
===========

Release 1.2 is commit 2b494cc. It adds functional ECO 1 (the tie flag in
``res_data[36]``) as two sign-off configurations on the released layouts,
``hornbill_occ_eco1`` on release 1.0's and ``hornbill_occ_1250_eco1`` on
release 1.1's grade, and keeps both released configurations as they were.
``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and an empty ``HOME`` (run ``release_1.2``). For each of the four
configurations in turn it built what the configuration needs (synthesis
and every layout stage for the released two; the patched sources, the
patched synthesis, the ECO stages and the finish for the ECOs), the GDS
and the hand-off views, ran the whole sign-off, the project's own checks,
the power split and the SRAM input paths, the release bars
(``signoff run ... --release``), and packed the hand-off. Between the
released configurations and the ECOs it checked both released final DEFs
against ``runs/release_defs.sha256``. The whole target took 7,148 s (119 minutes) on 15
cores and exited 2::

    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    hornbill_occ_eco1: project checks and sign-off: exit 1
    hornbill_occ_1250_eco1: project checks and sign-off: exit 1
    all four configurations: exit 1

Every whole sign-off and every release-bar run gave SIGNOFF PASS, and the
project's checks passed on all four (``project checks: exit 0``).

Both released layouts came out byte for byte as released::

    build/flow/6_final.def: OK
    build/1250/flow/6_final.def: OK

The exit status came from the power split, not from a check: for both ECO
configurations ``make power_by_unit`` stopped on the ECO's top-level cells,
whose names (``eco1_4289``) it did not know::

    power_by_unit: eco1_4289 (INVx2_ASAP7_75t_L) has a name of no known kind

Commit b49f2f8 attributes such cells by their connections, as it does the
top-level glue. In the same clone, moved to that commit, ``make ECO=eco1
power_by_unit`` and ``make GRADE=1250 ECO=eco1 power_by_unit`` then passed
against the sign-off's totals, and ``handoff`` packed both ECO packages
again with the new power split::

    total: 62.246856 mW matches the sign-off's 62.246856 mW
    POWER BY UNIT PASS
    total: 68.632808 mW matches the sign-off's 68.632808 mW
    POWER BY UNIT PASS

Sign-off verdicts
-----------------

The released configurations gave what release 1.1 gave, in the whole run
and under the release bars::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults

ECO 1 at 1.125 GHz (``signoff/hornbill_occ_eco1.toml``), whose ``frozen``
check now applies::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  placement    4 of 4 items passed, 53 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  crossings    2 of 2 items passed, 109 s
    PASS  macros       11 of 11 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  bench        15 of 15 items passed, 168 s
    PASS  design       14 of 14 items passed, 168 s
    PASS  corners      11 of 11 items passed, 169 s
    PASS  frozen       5 of 5 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  lvs          7 of 7 items passed, 323 s
    PASS  routing      6 of 6 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 366 s
    PASS  clocks       10 of 10 items passed, 367 s
    PASS  constrained  19 of 19 items passed, 367 s
    PASS  sdc          20 of 20 items passed, 367 s
    PASS  gatesim      24 of 24 items passed, 529 s
    PASS  power        3 of 3 items passed, 573 s
    PASS  drc          3 of 3 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 643 s
    PASS  ir           2 of 2 items passed, 684 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

ECO 1 at 1.25 GHz (``signoff/hornbill_occ_1250_eco1.toml``), in short::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  bench        15 of 15 items passed, 182 s
    PASS  frozen       5 of 5 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  gatesim      24 of 24 items passed, 529 s
    PASS  mutants      2 of 2 items passed, 653 s
    PASS  rtl          7 of 7 items passed, 686 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hornbill_occ_1250_eco1: 31 passed; not applicable: antenna, levels, faults



Main figures
------------

=================================  ============  ============  ============  ============
Figure                             1.125 GHz     1.25 GHz      ECO 1,        ECO 1,
                                                               1.125 GHz     1.25 GHz
=================================  ============  ============  ============  ============
Setup slack, func, SS              +40.1 ps      +46.7 ps      +33.8 ps      +23.8 ps
Hold slack, FF                     +12.7 ps      +15.0 ps      +12.7 ps      +12.2 ps
Cell area                          7,370.5 um2   7,664.0 um2   7,393.2 um2   7,689.3 um2
Cells added, moved, resized        -             -             207, 0, 0     237, 0, 0
Nets routed again                  -             -             653           733
Power at TT (estimate)             62.20 mW      68.57 mW      62.25 mW      68.63 mW
SLVT share of the final netlist    6.27%         14.91%        6.43%         15.07%
=================================  ============  ============  ============  ============

The ECO figures equal those of the working-folder runs ``eco1_signoff`` and
``eco1_1250_signoff`` in the ECO's run record, whose final DEFs they share
(SHA-256 7ec8761bc67a80d6... at 1.125 GHz and 2286d691ba8d5eec... at
1.25 GHz). The ECO's SLVT shares are from ``scripts/vt_share.py`` on the
final netlists.

Notes the sign-off printed, in short: the SRAM paths, power and IR drop
are estimates (typical-only views, fixed macro powers); the DRC deck ran
on 72 of the die's 360 windows; equivalence with the RTL is not a full
proof for the blend's products, which rest on random cycles; the mutant at
``rtl/hb_mlp.sv:209`` survives in every configuration.

The hand-off packages (release 1.2) are ``build/handoff/hornbill_occ_1.2``,
``build/1250/handoff/hornbill_occ_1250_1.2``,
``build/eco1/handoff/hornbill_occ_eco1_1.2`` and
``build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.2``. They carry the run
records as they stood at the release commit, so the first packing carried
release 1.1's record and the second this one.
