Release 1.2.1
=============

Release 1.2.1 is commit 09c3830. It keeps release 1.2's four configurations
and their layouts, and corrects the hand-off: the shift-mode hand-off SDC
files leave ``scan_en`` free, so that a top timing the block flat in
OpenSTA times every register and scan port; ``make views`` times each
timing model in a wrapper that stands for a top and compares every port's
slack with flat timing; the integration notes give the ``scan_en`` settle
time and the top's derate rule for the models; each package carries a
summary written by the run that built it; and both ECO configurations plant
six tie mutants as ``[[fault]]`` entries at every sign-off. The records of
releases 1.2 and 1.1 stay beside this one in ``runs/``.

``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and an empty ``HOME`` (run ``release_1.2.1``). For each of the four
configurations in turn it built what the configuration needs (synthesis
and every layout stage for the released two; the patched sources, the
patched synthesis, the ECO stages and the finish for the ECOs), the GDS and
the hand-off views with their checks, ran the whole sign-off once with the
release bars (``signoff run --release``, which runs every check and allows
nothing open), the project's own checks, the power split and the SRAM input
paths, and packed the hand-off. It checked both released final DEFs against
``runs/release_defs.sha256`` after the released configurations, and both
ECO final DEFs against ``runs/release_eco_defs.sha256`` at the end. The
whole target took 5,755 s (96 minutes) on 15 cores and exited 0::

    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    hornbill_occ_eco1: project checks and sign-off: exit 0
    hornbill_occ_1250_eco1: project checks and sign-off: exit 0
    all four configurations: exit 0

Layouts
-------

All four final DEFs came out byte for byte as in release 1.2::

    build/flow/6_final.def: OK
    build/1250/flow/6_final.def: OK
    build/eco1/flow/6_final.def: OK
    build/1250/eco1/flow/6_final.def: OK

The released two are also release 1.0's and 1.1's, so every figure of
the sign-off equals release 1.2's: setup +40.1, +46.7, +33.8 and +23.8 ps
at SS, hold +12.7, +15.0, +12.7 and +12.2 ps at FF.

Sign-off verdicts
-----------------

Each configuration's one run with the release bars::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_1250_eco1: 32 passed; not applicable: antenna, levels

The released configurations have 30 checks that apply (``frozen`` and
``faults`` have nothing to judge there). In the ECO configurations
``faults`` now applies: it planted the six tie mutants of the ECO record and
each failed the bench's argmax run.

Project checks and hand-off reports
-----------------------------------

Every configuration's project checks exited 0: scan shift through every
chain, the four-state reset check on the RTL and on the final netlist, the
SLVT share, the floorplan check, the views' and hand-off constraints'
failure cases (a pin removed, a port budget removed, a model arc made 2 ps
optimistic, release 1.2's shift-mode file with ``scan_en`` held, and for
the grade and the ECOs a moved pin), and the clock reports. From the
packages:

==========================  =======  ===========  =========================  ==================
Configuration               SLVT     Shift-mode   ``scan_en`` settle /       Models against
                            share    coverage     hold at SS                 flat timing
==========================  =======  ===========  =========================  ==================
``hornbill_occ``            6.27%    0 untimed    97.1 / 154.1 ps            pass
``hornbill_occ_1250``       14.91%   0 untimed    309.5 / 79.1 ps            pass
``hornbill_occ_eco1``       6.43%    0 untimed    97.1 / 154.2 ps            pass
``hornbill_occ_1250_eco1``  15.07%   0 untimed    309.6 / 79.9 ps            pass
==========================  =======  ===========  =========================  ==================

"0 untimed" is of 8,449 registers (8,456 with ECO 1) and 17 scan ports, at
SS and FF. The power split matched the sign-off's totals (62.20, 68.57,
62.25 and 68.63 mW, estimates).

Each package (``build/handoff/hornbill_occ_1.2.1`` and the three others)
holds ``SUMMARY.rst``, written by this run, which names the commit and gives
the verdict lines and main figures. The summary of ``hornbill_occ``::

    ========================================  ================
    Figure                                    Value
    ========================================  ================
    Period in function mode                   0.889 ns
    Worst setup slack, every mode and corner  +40.1 ps
    Worst hold slack, every mode and corner   +12.7 ps
    Clock insertion delay, mean at SS         240.2 ps
    Clock skew at the registers               22.6 ps
    Die width                                 237.114 um
    Die height                                149.850 um
    Die area                                  35,531.5 um2
    Core utilization, final                   59.90 %
    Placed cells                              50,111
    Registers                                 8,398
    Power at TT on the workload (estimate)    62.20 mW
    Query interval on the workload            16 cycles
    Static drop on VDD (estimate)             1.2779 %
    Static drop on VSS (estimate)             1.9253 %
    ========================================  ================

What changed since release 1.2
------------------------------

* Hand-off shift-mode SDC files: no case analysis on ``scan_en`` (run
  ``handoff_1.2.1``, in the record Hand-off constraints and timing models). The signed-off constraints
  are unchanged.
* ``make views`` runs the model comparison, the shift-mode coverage and the
  ``scan_en`` settle report, and the project checks their failing cases.
* ``make signoff`` runs one whole sign-off with the release bars per
  configuration, in place of a whole run and a separate release-bar run,
  and also checks the ECO layouts.
* Packages: ``SUMMARY.rst`` of the run, the new reports, and the committed
  records that explain the configuration under ``records/``; the committed
  release record is no longer packed.
* ECO configurations: six ``[[fault]]`` entries (run ``faults_1.2.1``).

Not run: the hand-off files have not been read by the NPU top.
