Self-contained hand-off constraints
===================================

The SDC that ``make views`` used to copy into the views sourced the
sign-off command's SDC procedures from its installation and the project's
common file, and counted every port budget from the register nearest the
mean clock arrival (``-reference_pin``, found by those procedures at read
time). The NPU top can read neither.

We now write the constraints out from the routed layout. A timer session
(OpenSTA, ``scripts/port_timing.tcl``) reads the kit's Liberty of one
corner, the hand-off netlist and SPEF, and the signed-off SDC of one mode,
and reports the reference register with its early and late clock arrival
and the worst setup and hold slack of every port.
``scripts/write_handoff_sdc.py`` turns the arrivals into plain budgets, and
a second, fresh session reads the new file on the same views.
``scripts/check_handoff_sdc.py`` then wants every port slack equal within
0.05 ps, no warning after the SDC is read, and no ``source``, reference pin
or file access in it.

The arrival differs by about 100 ps between the corners, so one file per
mode could match the signed-off budgets at one corner only. With the late
SS arrival in the max budgets and the early FF arrival in the min budgets,
the input hold slack at SS would read 54.5 - 82.5 = -28 ps, and no single
pair of numbers matched at both corners. So there is one file per mode and
corner, like the timing models.

===============  ================  ===============  ======================
Mode and corner  Reference early   Reference late   Port slacks compared
===============  ================  ===============  ======================
func, SS         217.61 ps         257.64 ps        520, all equal
func, FF         135.12 ps         157.69 ps        520, all equal
shift, SS        217.48 ps         255.85 ps        520, all equal
shift, FF        135.61 ps         159.21 ps        520, all equal
===============  ================  ===============  ======================

Output of ``make views`` on the layout of run ``signoff_pass``::

    HANDOFF SDC PASS hornbill_occ_func_ss.sdc: 520 port slacks at slow equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_func_ff.sdc: 520 port slacks at fast equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_shift_ss.sdc: 520 port slacks at slow equal the signed-off ones
    HANDOFF SDC PASS hornbill_occ_shift_ff.sdc: 520 port slacks at fast equal the signed-off ones

The 21 ports that no path times in function mode (the twelve constant
result bits, the eight unread query bits and ``scan_en`` under case
analysis) are untimed under both files, which the check compares too.

``make check_views_cases`` reads a copy of the SS function-mode file without
the two ``tex_ready`` lines, and the check fails as it must::

    FAIL max tex_ready: timed in one set of constraints only (signed-off 194.4, hand-off None)
    FAIL min tex_ready: timed in one set of constraints only (signed-off 155.05, hand-off None)
    HANDOFF SDC FAIL budget_removed.sdc: 2 problems

Given the project's common SDC in place of a hand-off file, it fails on the
``source`` line and the ``at_mean_arrival`` call.

A clean clone of commit 0b8ddaf, built to the views in its own folder, gave
a LEF, both timing models, the netlist and the SPEF equal byte for byte to
this build's, so the committed views can stand under sign-off's ``rebuilt``
check.

Not done: the SDC was not read by a top or with the block's timing models
in place of its netlist.
