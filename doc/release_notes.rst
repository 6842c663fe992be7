Release notes
=============

Hornbill-OCC is released as one commit per release. Each release was
signed off by one ``make signoff`` run in a clean checkout of its commit,
with an empty build folder and an empty ``HOME``, which rebuilt every
configuration to the GDS and the hand-off views and ran the sign-off and
the project's own checks on each. The newest release comes first. The run
named in each section is that clean-checkout run, and its record in
``runs/`` holds its report lines. Where a later run rebuilt the same final
DEF and gave the same figure, the newer run is named.

Release 1.3.1
-------------

Commit a9bd989, run ``release_1.3.1`` (exit 0 after 132 minutes on 15
cores), record ``runs/release.rst``. It keeps release 1.3's five
configurations, their RTL, limits and layouts, and all five final DEFs
are equal byte for byte to release 1.3's. It corrects three things found
by reading release 1.3.

* **Shift mode in the sign-off.** The signed-off shift-mode SDC files
  (``constraints/hornbill_occ_shift.sdc`` and
  ``constraints/1250/hornbill_occ_1250_shift.sdc``) no longer hold
  ``scan_en`` at 1 by case analysis. Under it OpenSTA passed no rising
  edge through the 42 clock gates, and the project's shift coverage count
  found 3,333 of 8,449 registers untimed at SS and FF (3,314 of 8,456 in
  the derivative), with ``scan_en`` and, in the grade, ``scan_in[4]``.
  With ``scan_en`` free and its 5 ns budget, the count finds 0 registers
  and 0 of 17 scan ports untimed in all five configurations, and ``make
  project_checks`` runs it on the signed-off constraints. The shift-mode
  setup at SS is now ``scan_en`` into a clock gate's SE pin, +4.6169 ns in
  ``hornbill_occ`` (+4.7273 ns before) and +4.418 ns in the grade
  (+4.7227 ns before). Shift hold and the function mode are unchanged.
  The hand-off shift-mode files follow from the signed-off ones, and every
  port slack equals the signed-off one (522 ports, 524 with ECO 1 and in
  the derivative). The layout flow does not read these files
  (``runs/handoff_sdc.rst``, Signed-off shift mode).
* **Utilization by what it divides by.** The sign-off's utilization
  divides by its ``core_area_um2``, the rows' bounding box, which in the
  derivative leaves out the 18.9 um strip east of the last row where two
  macros reach the core's edge. Each package's ``SUMMARY.rst`` now gives
  that figure with its area beside the routed utilization over the
  floorplan's core. In the derivative these are 82.34% of 24,552.6 um2 and
  74.66% of 27,078.6 um2, and in release 1.0's outline 59.90% both ways
  (``runs/compact.rst``, Utilization: what each figure divides by).
* **The derivative's clock tree on record.** Its 28.0 ps register skew
  comes from gated registers whose subtrees span the split channels. The
  latest, bias word 11 of layer 1, arrives at 256.5 ps against a free flop
  of the packet receiver at 228.5 ps. Its SRAM lead of up to 34.3 ps
  against the 30 ps aim comes from the order of the tree script's steps,
  which sets the aim from the register mean and then moves the tile-bank
  gates onto the trunk, delaying every register by 8.1 ps. No setting
  misses the aim, so the layout is unchanged (``runs/compact.rst``, Clock
  tree: skew and SRAM lead). ``scripts/clock_report.tcl`` now names the
  sinks that set the skew and the lead, with the tree above each.

A first run of the same commit stopped with exit 2 after 4,389 s because
the disk filled (run ``release_1.3.1_nospace``). Package names carry
``_1.3.1``.

Release 1.3
-----------

Commit dc93d99, run ``release_1.3`` (exit 0 after 137 minutes), record
``runs/release_1.3.rst``. It adds the compact derivative beside release
1.2.1's four configurations, whose layouts and hand-off contents it keeps.

``hornbill_occ_compact`` is the 1.125 GHz design with the tie flag, laid
out anew from a full synthesis of the patched RTL at 70% utilization at
the floorplan. Its die of 206.928 x 137.970 um (28,549.9 um2) is 19.6% or
6,981.6 um2 smaller than release 1.0's, within the goal of 28,700 um2. It
keeps release 1.0's data flow (bank row along the north edge in facing
pairs, front ends in an 18.4 um middle channel, weight macro in the
south-east corner under the east bank column) and its pins' edges and
order, at new positions. The plan is the specification's section on the
derivative and design review DR-17 to DR-21. The runs that decided it are
in ``runs/compact.rst``: ten floorplans judged at global route, and a power
grid redrawn so that the east column joins the rest through the 2.83 um
gap between the macros. Its picture is in that record.

===================================================================  ===================================
Figure of ``hornbill_occ_compact`` (run ``release_1.3.1``)           Value
===================================================================  ===================================
Die                                                                  28,549.9 um2, 19.6% less than 35,531.5 um2
Utilization at floorplan, synthesized cells and macros over the      70.1%
floorplan's core
Utilization routed, cells, taps and macros over the floorplan's      74.66% of 27,078.6 um2
core
Utilization routed by the sign-off, over its ``core_area_um2``       82.34% of 24,552.6 um2
Setup at SS, hold at FF                                              +35.3 ps, +10.9 ps
Placed cells                                                         49,207
SLVT share                                                           4.58%
Power at TT (estimate)                                               62.53 mW
Static IR drop, VDD and VSS (estimate)                               0.94% and 0.90%
Clock skew at the registers at SS (``scripts/clock_report.tcl``)     28.0 ps
SRAM clock lead on the register mean at SS (aim 30 ps)               tile banks 28.5 to 34.3 ps, weight
                                                                     SRAM 27.7 ps
===================================================================  ===================================

In release 1.0's layout the tile banks lead by 11.6 to 17.6 ps and the
weight SRAM by 29.7 ps. ``make VARIANT=compact ...`` builds the derivative
in ``build/compact``, and CI runs its flow through detailed placement, the
equivalence proof of its placed netlist, its early sign-off and its
floorplan check.

Release 1.2.1
-------------

Commit 09c3830, run ``release_1.2.1`` (exit 0 after 96 minutes), record
``runs/release_1.2.1.rst``. It keeps release 1.2's four configurations and
their layouts. The shift-mode hand-off SDC files no longer hold
``scan_en`` by case analysis, under which OpenSTA passed no rising edge
through the clock gates and left 3,333 registers untimed in a flat top.
``make views`` compares each timing model, timed in a wrapper as a top
would, with flat timing at every port. The integration notes give the
``scan_en`` settle time and the top's derate rule for the models. The ECO
configurations plant six tie mutants at every sign-off, and ``make
signoff`` runs one whole sign-off with the release bars per configuration
(run ``handoff_1.2.1``, ``runs/handoff_sdc.rst``). Each package carries a
summary written by the run that built it.

Release 1.2
-----------

Commit 2b494cc, run ``release_1.2`` (119 minutes), record
``runs/release_1.2.rst``. Every sign-off of that run passed, but the power
split stopped on the ECO configurations' new cell names. Commit b49f2f8
fixed it, and the power split passed in the same clone.

Release 1.2 adds functional ECO 1 on both signed-off layouts. Bit 36 of
``res_data``, zero until then, becomes ``tie``, which is 1 when another
class has exactly the winning logit (interface document, Argmax and
Result). The ECO is a script on each grade's routed database, as make
rebuilds it, so either grade keeps its slot with the same function. The
released RTL, testbench, model and vectors stay as they are. The changes
are patches in ``eco/``, which make applies to a copy in
``build/eco1/src``.

==================================  ==================================  ==================================
Configuration                       Start layout                        Build
==================================  ==================================  ==================================
``hornbill_occ_eco1``, 1.125 GHz    release 1.0's final database        ``make ECO=eco1 ...``, in
                                                                        ``build/eco1``
``hornbill_occ_1250_eco1``,         release 1.1's grade                 ``make GRADE=1250 ECO=eco1 ...``,
1.25 GHz                                                                in ``build/1250/eco1``
==================================  ==================================  ==================================

Each compare node of the argmax flags equal operands from the group
propagates of its own prefix tree, so the new logic is 200 cells (230 in
the grade) and 7 scan flops, where 32-bit equality detectors took 868 and
failed timing by loading start nets (specification, Functional ECO 1: tie
flag; ``runs/eco1.rst``).

=========================================================  ====================  ====================
Figure (run ``release_1.3.1`` unless named)                1.125 GHz ECO         1.25 GHz ECO
=========================================================  ====================  ====================
Setup at SS (the new ``arg_tie`` path), hold at FF          +33.8 ps, +12.7 ps    +23.8 ps, +12.2 ps
Cells added, moved, resized                                207, 0, 0             237, 0, 0
Nets routed again (run ``release_1.2``)                    653                   733
Placed cells                                               50,318                54,372
Power at TT (estimate)                                     62.25 mW              68.63 mW
Static IR drop on VSS (estimate)                           1.93%                 2.29%
SLVT share of the final netlist                            6.43%                 15.07%
Scan chain lengths                                         1049 to 1054          1049 to 1055
=========================================================  ====================  ====================

Release 1.1
-----------

Commit 40d727b, run ``release_1.1`` (exit 0 after 51 minutes), record
``runs/release_1.1.rst``. It adds the 1.25 GHz grade ``hornbill_occ_1250``
(800 ps), built from the same RTL, testbench, floorplan, die, macro places
and pins as the 1.125 GHz design, so that it fits the same slot. The
1.125 GHz design's final DEF is equal byte for byte to release 1.0's.

The grade is ``signoff/hornbill_occ_1250.toml``, which includes the locked
``signoff/hornbill_occ_1250.limits.toml`` (the 1.125 GHz limits with the
function period at 0.800 ns). Its mode SDC files are in
``constraints/1250`` (only the period differs, and the stream budgets are
the same in ps), its settings by stage in ``flow/settings_1250.tcl``, read
after ``flow/settings.tcl``, and its build in ``build/1250``. The closure
plan is in the specification (Speed grade at 1.25 GHz), the review
findings DR-9 to DR-11 in the design review, and the runs that decided it
in ``runs/grade_1250.rst``, with its picture. In short, the repair's price
of speed rises to 20, ``scan_en`` gets the whole period in the flow SDC,
the floorplan takes release 1.0's pins, the read-mux cells stay in their
channels, the SRAM launch flops are LVT, every hold buffer on an SRAM input
path is the smallest SLVT buffer, and the ECO's hold floor is 10 ps.
``scripts/compare_lef_pins.py`` holds the grade's abstract to release
1.0's size and pins, and fails on a moved pin in
``tests/cases/lef_pin_moved.sh``.

Release 1.0
-----------

Commit 937bf4f, run ``release_1.0`` (16 minutes), record
``runs/release_1.0.rst``. It is the first sign-off of ``hornbill_occ`` at
1.125 GHz, with SIGNOFF PASS and the project's checks, and the hand-off
package ``build/handoff/hornbill_occ_1.0``.

The RTL was frozen at commit a872eb0 and serves every configuration
without ECO 1. One assertion (``a_single_pending``, design review G-1) was
added since, and synthesis gives the same netlist byte for byte. The
outline that 56% utilization gave is fixed in ``flow/settings.tcl`` and is
a goal of both locked limits.

=======  ==========  ===========  ==========
Outline  Width (um)  Height (um)  Area (um2)
=======  ==========  ===========  ==========
Die      237.114     149.850      35,531.5
Core     232.794     145.530      33,878.5
=======  ==========  ===========  ==========
