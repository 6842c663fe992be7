Release 1.3.1
=============

Release 1.3.1 is commit a9bd989. It keeps release 1.3's five
configurations, their RTL, limits and layouts, and corrects three things
found by reading release 1.3:

* The shift-mode SDC files that the sign-off reads no longer hold
  ``scan_en`` at 1 by case analysis, under which OpenSTA passed no rising
  edge through the 42 clock gates and left 3,333 registers untimed (3,314
  in the derivative). ``scan_en`` is timed against its 5 ns budget, the
  project's count finds every register and scan port timed at SS and FF in
  all five configurations, and ``make project_checks`` runs that count on
  the signed-off constraints (``runs/handoff_sdc.rst``, Signed-off shift
  mode). The hand-off shift-mode files follow from the signed-off ones.
* Each package's ``SUMMARY.rst`` gives the sign-off's utilization with the
  area it divides by (its ``core_area_um2``, the rows' bounding box) beside
  the floorplan's core and the routed utilization over it
  (``runs/compact.rst``, Utilization: what each figure divides by).
* The derivative's clock skew and SRAM lead have their cause on record, and
  the clock report names the sinks that set them (``runs/compact.rst``,
  Clock tree: skew and SRAM lead). No setting misses the specification's
  aim, so the layout is unchanged.

Release 1.3's record is ``runs/release_1.3.rst``; those of releases 1.2.1,
1.2, 1.1 and 1.0 stay beside it.

Runs
----

``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and an empty ``HOME`` (run ``release_1.3.1``). For each of the five
configurations in turn it built what the configuration needs, the GDS and
the hand-off views with their checks, ran the whole sign-off once with the
release bars (``signoff run --release``, which runs every check and allows
nothing open), the project's own checks, the power split and the SRAM input
paths, and packed the hand-off; it checked the final DEFs against
``runs/release_defs.sha256``, ``runs/release_eco_defs.sha256`` and
``runs/release_compact_defs.sha256``. The whole target took 7,897 s
(132 minutes) on 15 cores and exited 0::

    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    hornbill_occ_eco1: project checks and sign-off: exit 0
    hornbill_occ_1250_eco1: project checks and sign-off: exit 0
    hornbill_occ_compact: project checks and sign-off: exit 0
    all five configurations: exit 0

A first run of the same commit in another fresh clone stopped after
4,389 s with exit 2, because the disk filled: ``hornbill_occ`` and
``hornbill_occ_1250`` had passed (SIGNOFF PASS, 30 passed each, and their
DEFs matched), but the sign-off of ``hornbill_occ_eco1`` could not copy the
project for its six tie faults ("No space left on device", reported as an
error of ``faults``, 31 passed), and the grade's ECO and the derivative
stopped while writing files. Scratch folders of earlier runs were removed
and the run above started again from an empty build folder. CI
(``.ci/run`` in a clean clone of the same commit, run ``ci_1.3.1``) exited
0 in 650 s beside the first run.

Layouts
-------

All five final DEFs came out byte for byte as in release 1.3::

    build/flow/6_final.def: OK
    build/1250/flow/6_final.def: OK
    build/eco1/flow/6_final.def: OK
    build/1250/eco1/flow/6_final.def: OK
    build/compact/flow/6_final.def: OK

The flow lists the mode SDC files among the stages' inputs, so every stage
ran again after the shift-mode change, but it reads only the flow SDC, and
the layouts are the same. The derivative's layout was not changed (item
three above).

Sign-off verdicts
-----------------

Each configuration's one run with the release bars::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_1250_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Timing, from the same runs, in ps:

==========================  =========  ========  ==========  ==========  =========  ======================
Configuration               Setup, SS  Hold, FF  Shift       Shift       Power at   Timed endpoints,
                            (func)     (all)     setup, SS   hold, SS    TT (est.)  exceptions
==========================  =========  ========  ==========  ==========  =========  ======================
``hornbill_occ``            +40.1      +12.7     +4,616.9    +34.6       62.20 mW   44,976, 1
``hornbill_occ_1250``       +46.7      +15.0     +4,418.0    +35.5       68.57 mW   44,976, 1
``hornbill_occ_eco1``       +33.8      +12.7     +4,616.7    +34.7       62.25 mW   45,013, 1
``hornbill_occ_1250_eco1``  +23.8      +12.2     +4,417.6    +31.7       68.63 mW   45,013, 1
``hornbill_occ_compact``    +35.3      +10.9     +4,629.3    +35.3       62.53 mW   45,013, 1
==========================  =========  ========  ==========  ==========  =========  ======================

The shift-mode setup is now ``scan_en`` into a clock gate's SE pin in every
configuration; before, with ``scan_en`` held, it was a ``scan_in`` bit into
a flop's SI pin, 4,727.3 ps in ``hornbill_occ`` (``runs/handoff_sdc.rst``,
Signed-off shift mode). The function-mode figures equal release 1.3's.

Project checks and hand-off reports
-----------------------------------

Every configuration's project checks exited 0: scan shift through every
chain, the four-state reset check on the RTL and on the final netlist, the
SLVT share, the floorplan check, the shift coverage of the signed-off
shift mode, the views' and hand-off constraints' failure cases (the
release 1.2 shift-mode file with ``scan_en`` held fails both the coverage
count and the hand-off comparison in each), and the clock reports. From
the packages and the project checks:

==========================  =======  ============  ============  ===============  ==============
Configuration               SLVT     Coverage,     Coverage,     ``scan_en``      Models against
                            share    signed-off    hand-off      settle / hold    flat timing
                                     shift mode    shift files   at SS
==========================  =======  ============  ============  ===============  ==============
``hornbill_occ``            6.27%    0 untimed     0 untimed     97.1 / 154.1 ps  pass
``hornbill_occ_1250``       14.91%   0 untimed     0 untimed     309.5 / 79.1 ps  pass
``hornbill_occ_eco1``       6.43%    0 untimed     0 untimed     97.1 / 154.2 ps  pass
``hornbill_occ_1250_eco1``  15.07%   0 untimed     0 untimed     309.6 / 79.9 ps  pass
``hornbill_occ_compact``    4.58%    0 untimed     0 untimed     83.4 / 170.0 ps  pass
==========================  =======  ============  ============  ===============  ==============

"0 untimed" is of 8,449 registers (8,456 with the tie flag) and 17 scan
ports, at SS and FF alike. The hand-off SDC check found every port slack
equal to the signed-off one: 520 in function mode and 522 in shift mode
(522 and 524 with ECO 1 and in the derivative). No package's shift-mode
file holds ``scan_en`` by case analysis; the function-mode files hold it
at 0. The ``scan_en`` settle figures equal release 1.3's. The power split
matched the sign-off's totals.

Each package (``build/handoff/hornbill_occ_1.3.1``,
``build/1250/handoff/hornbill_occ_1250_1.3.1``,
``build/eco1/handoff/hornbill_occ_eco1_1.3.1``,
``build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.3.1`` and
``build/compact/handoff/hornbill_occ_compact_1.3.1``; 24, 25, 25, 26 and
25 files, each with ``COMMIT`` reading ``a9bd9898252a``) holds ``SUMMARY.rst``, written by this run. The
derivative's::

    =================================
    
    This package was built by ``make signoff`` on commit a9bd9898252a and packed on
    2026-12-24 18:19 UTC. Every line below comes from that run's own
    reports. The power and drop rest on the SRAMs' typical-only views and
    fixed macro powers, so they are estimates.
    
    Verdicts::
    
        whole sign-off with the release bars:  SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults
        project checks:  hornbill_occ_compact: project checks: exit 0
        PASS: SLVT share 4.58% is within 32%
        FIGURE clock_insertion_slow_ps 240.4
        FIGURE clock_skew_slow_ps 28.0
        FIGURE clock_port_offset_slow_ps 11.6
        FIGURE clock_sram_offset_slow_ps -34.3
        FIGURE clock_insertion_fast_ps 145.6
        FIGURE clock_skew_fast_ps 16.8
        FIGURE clock_port_offset_fast_ps 5.1
        FIGURE clock_sram_offset_fast_ps -19.1
        FIGURE clock_slew_ps 45.5
    
    ==========================================================================  ================
    Figure                                                                      Value
    ==========================================================================  ================
    Period in function mode                                                     0.889 ns
    Worst setup slack, every mode and corner                                    +35.3 ps
    Worst hold slack, every mode and corner                                     +10.9 ps
    Clock insertion delay, mean at SS                                           243.3 ps
    Clock skew at the registers                                                 27.1 ps
    Die width                                                                   206.928 um
    Die height                                                                  137.970 um
    Die area                                                                    28,549.9 um2
    Utilization by the sign-off: cells, taps and macros over its core_area_um2  82.34 %
    Sign-off's core_area_um2: the rows' bounding box                            24,552.6 um2
    Placed cells                                                                49,207
    Registers                                                                   8,405
    Power at TT on the workload (estimate)                                      62.53 mW
    Query interval on the workload                                              16 cycles
    Floorplan's core: the die less the core margin                              27,078.6 um2
    Utilization on the floorplan's core: cells, taps and macros                 74.66 %
    Static drop on VDD (estimate)                                               0.93714 %
    Static drop on VSS (estimate)                                               0.89929 %
    ==========================================================================  ================

The sign-off's 82.34% divides by its ``core_area_um2``, the rows' bounding
box (24,552.6 um2); over the floorplan's core (27,078.6 um2) the same
routed cells, taps and macros fill 74.66%. In ``hornbill_occ``'s summary
both read 59.90% over 33,878.5 um2. The derivative's clock report gives
28.0 ps of register skew at SS and SRAM clocks up to 34.3 ps ahead of the
mean, as in release 1.3; the cause is in ``runs/compact.rst``.

Figures by configuration
------------------------

These figures were read from the same run's reports: the sign-off report
of each configuration (hold, shift output setup, port registers, drop,
coverage, mutants and the ``rtl`` check's note), its ``SUMMARY.rst``
(register skew, placed cells), the clock report, the floorplan stage's log
and the floorplan check, the scan shift check, ``make sram_paths`` and the
views' model correlation. The columns name the configurations after the
``hornbill_occ`` prefix. The ECO configurations keep their base's
floorplan and have no floorplan stage of their own. The model figures are
the largest differences of model slack less flat slack, in ps, over both
modes and corners. The RTL figures count the ``rtl`` check's compare
points that rest on 20,000 random cycles instead of a proof.

=====================================  ================  =============  =============  ==============  =============
Figure                                 ``hornbill_occ``  ``_1250``      ``_eco1``      ``_1250_eco1``  ``_compact``
=====================================  ================  =============  =============  ==============  =============
Hold at SS, function mode              +34.6 ps          +35.5 ps       +34.7 ps       +31.7 ps        +35.3 ps
Shift output setup at SS               +4,711.0 ps       +4,731.8 ps    +4,711.1 ps    +4,731.9 ps     +4,716.3 ps
Clock skew at the registers, sign-off  22.6 ps           17.5 ps        22.4 ps        17.2 ps         27.1 ps
Clock skew at SS, clock report         21.6 ps           16.8 ps        21.5 ps        16.8 ps         28.0 ps
Port registers off the mean, func      11.3 ps           8.1 ps         11.3 ps        8.1 ps          10.6 ps
Largest SRAM clock lead at SS          29.7 ps           27.6 ps        29.6 ps        27.7 ps         34.3 ps
Placed cells                           50,111            54,135         50,318         54,372          49,207
Utilization at floorplan, stage        56.0%             56.3%          -              -               70.1%
Utilization at floorplan, check        56.4%             56.6%          56.4%          56.6%           70.5%
Scan chain lengths (flops)             1049 to 1050      1049 to 1050   1049 to 1054   1049 to 1055    1050 to 1051
Static drop, VDD / VSS (estimate)      1.28 / 1.93%      1.73 / 2.29%   1.28 / 1.93%   1.73 / 2.29%    0.94 / 0.90%
Lines, branches covered                100%, 99.6%       100%, 99.6%    100%, 99.6%    100%, 99.6%     100%, 99.6%
Mutants caught, all and control        30/30, 19/20      30/30, 19/20   30/30, 19/20   30/30, 19/20    30/30, 19/20
SRAM setup SS, hold FF, ps (est.)      +158.8, +14.4     +92.9, +23.2   +157.7, +14.4  +92.9, +23.2    +119.5, +16.3
Models less flat, inputs, outputs, ps  -16.94, -0.79     -17.83, -0.59  -16.94, -0.78  -17.83, -0.59   -15.18, -0.55
RTL points on random cycles            663 of 26,657     664 of 26,657  663 of 26,678  663 of 26,678   664 of 26,678
=====================================  ================  =============  =============  ==============  =============

What changed since release 1.3
------------------------------

* ``constraints/hornbill_occ_shift.sdc`` and
  ``constraints/1250/hornbill_occ_1250_shift.sdc`` leave ``scan_en`` free,
  with the reason in a comment; the ten hand-off shift-mode files were
  written again from them, and ``scripts/write_handoff_sdc.py`` and
  ``scripts/check_handoff_sdc.py`` no longer need a case for scan ports
  timed on one side only.
* ``make shift_coverage_signoff`` counts the signed-off shift mode at SS and
  FF and is part of ``make project_checks``; ``make shift_coverage_cases``
  shows it failing on the release 1.2 file with ``scan_en`` held.
* ``runs/signoff.csv`` holds the sign-off's figures with the new timed
  endpoints (44,976 in ``hornbill_occ``, 45,013 with ECO 1 and in the
  derivative, against 36,536 and 36,566) and one exception where there
  were two.
* ``scripts/package_summary.py`` writes the utilization rows;
  ``scripts/clock_report.tcl`` lists the free and gated registers' spread
  and the sinks that set the skew and the SRAM lead.
* The integration notes give ``scan_en``'s shift-mode slacks and the
  derivative's core and utilization; package names carry ``_1.3.1``.

Not run: the hand-off files have not been read by the NPU top.
