Run docs_1.3.1: release 1.3.1's layouts after the grade's flow SDC comment
==========================================================================

Commit 3e5eaed rewrote the written reason above the grade's relaxation of
``scan_en`` in ``constraints/1250/hornbill_occ_1250_flow.sdc``. The old
comment said that both sign-off modes hold ``scan_en`` by case analysis,
which has been false since release 1.3.1: the signed-off shift mode leaves
``scan_en`` free and times it against its 5 ns budget. The new comment
gives the true reason (the function mode holds ``scan_en`` at 0, and the
shift mode times its paths to the SE pins at 10 ns), and the constraint
itself is unchanged. The layout flow hashes its constraint files, so every
stage of the grade and of its ECO configuration runs again, and their
final DEFs must still equal the release's.

Commits 90277d5 and b72d040 changed only documents (the interface, the
integration notes, the clocking document and the README), which the
hand-off packages carry.

Run
---

``make signoff`` ran in a fresh clone of commit b72d040, with an empty
build folder and an empty ``HOME`` (run ``docs_1.3.1``). It took
12,225 s (204 minutes) on 15 cores and exited 0::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_1250_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    hornbill_occ_eco1: project checks and sign-off: exit 0
    hornbill_occ_1250_eco1: project checks and sign-off: exit 0
    hornbill_occ_compact: project checks and sign-off: exit 0
    all five configurations: exit 0

All five final DEFs came out byte for byte as in release 1.3.1::

    build/flow/6_final.def: OK
    build/1250/flow/6_final.def: OK
    build/eco1/flow/6_final.def: OK
    build/1250/eco1/flow/6_final.def: OK
    build/compact/flow/6_final.def: OK

A first run of commit 3e5eaed, in another clone, was stopped after
``hornbill_occ``'s sign-off, so that the hand-off packages would carry the
corrected documents. In that clone the sign-off found no locked limits to
compare, so its lock item was not applicable and it read 29 passed. The
run above compared them and read 30. That first run's final DEF of
``hornbill_occ`` and its clock report were the same as this run's.

Figures
-------

All 75 figures that ``runs/signoff.csv`` records from run
``release_1.3.1`` came out the same in this run's sign-off reports. The
figures below, in ps, were read from this run's reports and equal those
of ``runs/release.rst``:

==========================  =========  ========  ============  ==============  ============
Configuration               Setup, SS  Hold, FF  Register      Port registers  SRAM lead at
                                                 skew at SS,   off the mean,   SS, clock
                                                 clock report  sign-off, func  report
==========================  =========  ========  ============  ==============  ============
``hornbill_occ``            +40.1      +12.7     21.6          11.3            29.7
``hornbill_occ_1250``       +46.7      +15.0     16.8          8.1             27.6
``hornbill_occ_eco1``       +33.8      +12.7     21.5          11.3            29.6
``hornbill_occ_1250_eco1``  +23.8      +12.2     16.8          8.1             27.7
``hornbill_occ_compact``    +35.3      +10.9     28.0          10.6            34.3
==========================  =========  ========  ============  ==============  ============

Each configuration's project checks passed, with 0 untimed registers in
the signed-off shift mode at SS and FF. Each package's ``COMMIT`` reads
``b72d040e8268``, and its ``interface.rst`` and ``integration.rst`` are
those of that commit. The packages keep the name 1.3.1, because no view,
timing constraint or layout changed.

The clocking document's Measured tree now gives this run's clock report
of ``hornbill_occ`` (``build/flow/reports/6_final_clock.rpt``) and the
sign-off's port register figures from its ``clocks`` check.

CI (``.ci/run`` in a clean clone of b72d040, empty ``HOME``) exited 0 in
771 s beside this run.

Not run: no top has read the packages.
