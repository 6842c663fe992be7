Release 1.3
===========

Release 1.3 is commit dc93d99. It adds the compact derivative
``hornbill_occ_compact`` (the 1.125 GHz design with functional ECO 1's tie
flag, laid out anew at 70% utilization at the floorplan in a die of
28,549.9 um2) as a fifth configuration beside release 1.2.1's four, whose
layouts and hand-off contents it keeps. The derivative's plan is the
specification's section on it, its floorplans and closure are in the
derivative's run record (``runs/compact.rst``), and the records of
releases 1.2.1, 1.2, 1.1 and 1.0 stay beside this one in ``runs/``.

``make signoff`` ran in a fresh clone of that commit, with an empty build
folder and an empty ``HOME`` (run ``release_1.3``). For each of the five
configurations in turn it built what the configuration needs (synthesis
and every layout stage for the released two and for the derivative, whose
synthesis reads the patched sources; the patched sources, the patched
synthesis, the ECO stages and the finish for the ECOs), the GDS and the
hand-off views with their checks, ran the whole sign-off once with the
release bars (``signoff run --release``, which runs every check and allows
nothing open), the project's own checks, the power split and the SRAM input
paths, and packed the hand-off. It checked both released final DEFs against
``runs/release_defs.sha256`` after the released configurations, and both
ECO final DEFs against ``runs/release_eco_defs.sha256`` after the ECOs. The
whole target took 8,214 s (137 minutes) on 15 cores and exited 0::

    hornbill_occ: project checks and sign-off: exit 0
    hornbill_occ_1250: project checks and sign-off: exit 0
    hornbill_occ_eco1: project checks and sign-off: exit 0
    hornbill_occ_1250_eco1: project checks and sign-off: exit 0
    hornbill_occ_compact: project checks and sign-off: exit 0
    all five configurations: exit 0

By the packages' time stamps the configurations took about 23, 25, 31, 34
and 23 minutes in that order (the derivative's flow runs at six threads).

Layouts
-------

The four released final DEFs came out byte for byte as in release 1.2.1::

    build/flow/6_final.def: OK
    build/1250/flow/6_final.def: OK
    build/eco1/flow/6_final.def: OK
    build/1250/eco1/flow/6_final.def: OK

The derivative's final DEF has SHA-256
``dffd685c8824bd8c7581d82a36fbf5bdaf32b7cd342ddaf5a331b69fba5c3ea6``, the
same as the working-folder runs ``compact_signoff`` and ``compact_package``
gave, so the derivative's figures in its run record stand for this run.
It was compared by hand here; ``runs/release_compact_defs.sha256`` holds it
for later releases' ``make signoff`` to check.

Sign-off verdicts
-----------------

Each configuration's one run with the release bars::

    SIGNOFF PASS hornbill_occ: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS hornbill_occ_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_1250_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative is a new layout, not an ECO, so ``frozen`` has nothing to
judge; it plants no ``[[fault]]`` entries of its own (the tie mutants are
the ECO configurations'), so ``faults`` does not apply either.

Project checks and hand-off reports
-----------------------------------

Every configuration's project checks exited 0: scan shift through every
chain, the four-state reset check on the RTL and on the final netlist, the
SLVT share, the floorplan check (for the derivative with its utilization,
core ratio, pin edges and order, macro orientations, chains and layers,
and its three failing cases), the views' and hand-off constraints' failure
cases, and the clock reports. From the packages:

==========================  =======  ===========  =========================  ==================
Configuration               SLVT     Shift-mode   ``scan_en`` settle /       Models against
                            share    coverage     hold at SS                 flat timing
==========================  =======  ===========  =========================  ==================
``hornbill_occ``            6.27%    0 untimed    97.1 / 154.1 ps            pass
``hornbill_occ_1250``       14.91%   0 untimed    309.5 / 79.1 ps            pass
``hornbill_occ_eco1``       6.43%    0 untimed    97.1 / 154.2 ps            pass
``hornbill_occ_1250_eco1``  15.07%   0 untimed    309.6 / 79.9 ps            pass
``hornbill_occ_compact``    4.58%    0 untimed    83.4 / 170.0 ps            pass
==========================  =======  ===========  =========================  ==================

"0 untimed" is of 8,449 registers (8,456 with the tie flag) and 17 scan
ports, at SS and FF, under the hand-off shift-mode files. The signed-off
shift-mode files still held ``scan_en`` at 1 and were not counted here;
counted in release 1.3.1, they left 3,333 registers untimed (3,314 in the
derivative) until they were corrected (``runs/handoff_sdc.rst``, Signed-off
shift mode). The derivative's models came within 0.56 ps of flat
timing at every output and read up to 15.18 ps less slack at inputs
(``qry_data[40]``, hold at SS). The power split matched the sign-off's
totals (62.20, 68.57, 62.25, 68.63 and 62.53 mW, estimates).

Each package (``build/handoff/hornbill_occ_1.3``,
``build/1250/handoff/hornbill_occ_1250_1.3``,
``build/eco1/handoff/hornbill_occ_eco1_1.3``,
``build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.3`` and
``build/compact/handoff/hornbill_occ_compact_1.3``; 24, 25, 25, 26 and 25
files) holds ``SUMMARY.rst``, written by this run. The derivative's::

    ========================================  ================
    Figure                                    Value
    ========================================  ================
    Period in function mode                   0.889 ns
    Worst setup slack, every mode and corner  +35.3 ps
    Worst hold slack, every mode and corner   +10.9 ps
    Clock insertion delay, mean at SS         243.3 ps
    Clock skew at the registers               27.1 ps
    Die width                                 206.928 um
    Die height                                137.970 um
    Die area                                  28,549.9 um2
    Core utilization, final                   82.34 %
    Placed cells                              49,207
    Registers                                 8,405
    Power at TT on the workload (estimate)    62.53 mW
    Query interval on the workload            16 cycles
    Static drop on VDD (estimate)             0.93714 %
    Static drop on VSS (estimate)             0.89929 %
    ========================================  ================

The final utilization is the sign-off's figure for the routed layout; the
70% of the derivative's name is the floorplan stage's count of the patched
synthesis, as the specification's section on the derivative sets it
(release 1.2.1's ``hornbill_occ`` reads 59.90% final at 56.0% at the
floorplan). Correction, release 1.3.1: the sign-off divides by its
``core_area_um2``, the rows' bounding box, which is the whole core
(33,878.5 um2) in release 1.0's outline but 24,552.6 um2 in the
derivative, whose core is 27,078.6 um2. Over that core the derivative's
routed cells, taps and macros fill 74.66%, so 82.34% and 59.90% are not
alike (``runs/compact.rst``, Utilization: what each figure divides by). The project's own clock
report gives 28.0 ps of skew at SS, the sign-off's report 27.1 ps.

Against ``hornbill_occ_eco1`` (same function, release 1.0's outline): die
28,549.9 against 35,531.5 um2 (6,981.6 um2 or 19.6% less), setup +35.3
against +33.8 ps, hold +10.9 against +12.7 ps, 49,207 against 50,318
cells, SLVT 4.58 against 6.43%, power 62.53 against 62.25 mW (estimates).

What changed since release 1.2.1
--------------------------------

* The configuration ``hornbill_occ_compact`` with its limits, design
  description, flow settings (``flow/settings_compact.tcl``, read last),
  committed views and hand-off SDC files, and its run record.
* ``make signoff`` builds five configurations, the derivative last.
* CI runs the derivative's flow through detailed placement, its early
  sign-off and its floorplan check with failing cases, beside the grade's
  part, and shares the ECO's function checks.
* Package names carry the release (``_1.3``); their contents are release
  1.2.1's.

The four released configurations' stage scripts and settings are
unchanged in effect: their DEFs equal release 1.2.1's.

Not run: the hand-off files have not been read by the NPU top.
