Hand-off constraints and timing models
======================================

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

Since release 1.3.1 the signed-off shift mode leaves ``scan_en`` free
(Signed-off shift mode, below), and its reference register is the function
mode's, with the same arrivals; ``scan_en`` is then compared as well, so
522 port slacks are compared in shift mode (524 with ECO 1 and in the
compact derivative).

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

The NPU top has not read these files yet. Run ``handoff_1.2.1`` read them
with the block's timing models in place of its netlist, in a wrapper that
stands for a top (Timing models against flat timing, below).

Shift-mode coverage
-------------------

The integration notes said that OpenSTA leaves the registers behind a
clock gate untimed in shift mode "because the gate's test enable is held
at 1". A gate with its test enable at 1 passes the clock, so that gave no
cause. In run ``handoff_1.2.1`` we read the final netlist and SPEF of each
configuration in OpenSTA with the kit's libraries of one corner, as
``scripts/port_timing.tcl`` does, and its shift-mode hand-off SDC of that
corner. On the gate of tile buffer 0 in ``hornbill_occ`` at SS,
``report_edges`` from CLK to GCLK gives::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 37.36:40.95
      v -> v 38.53:42.04
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 39.09:42.67
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 38.53:42.04

``report_constant`` on the gate shows SE at 1 and CLK and ENA unknown. The
three arcs are the three timing groups of GCLK in ``ICGx2_ASAP7_75t_R`` (the
kit's SEQ libraries): a ``combinational_fall`` group under
``when : "(ENA) + (!ENA * SE)"``, another under ``"(!ENA * !SE)"``, and one
without a condition, the only one with ``cell_rise`` tables. OpenSTA takes
the unconditional group as the default of the conditional ones and disables
it when one of their conditions is constant true, which SE at 1 makes of
the first. Only the falling edge then reaches the gate's output and the
tile bank behind it::

    report_arrival u_buf0.u_clock_gate.u_icg/GCLK
    (core_clk v) r ---:--- f 5133.60:5159.18
    report_arrival u_buf0.u_bank0.u_macro/clk
    (core_clk v) r ---:--- f 5210.13:5246.52

In function mode SE is 0 and ENA unknown, so no condition is constant true
and the default arc stays. With ``scan_en`` free in shift mode, the same
bank clock reads::

    (core_clk ^) r 201.88:238.24 f ---:---
    (core_clk v) r ---:--- f 5210.13:5247.18

``scripts/shift_coverage.tcl`` counts what such a session leaves untimed.
For every flop, SRAM and clock gate it takes the setup checks of the cell's
arcs, and a data pin counts where case analysis leaves at least one of its
checks enabled. A register is untimed when its clock pin gets no arrival of
the checks' active edge, or when a data pin that counts has no setup or no
hold path. Each scan port needs a setup and a hold path. The session prints
the counts, lists each untimed register and port, and exits with 1 if there
is any. Before is under the shift-mode hand-off files of release 1.2,
after under the new ones (below), the same at SS and FF:

==========================  =======================  ===============  ==============
Configuration               Registers untimed        Scan ports       After: untimed
                            before (without a        untimed before   of all
                            clock, with a path
                            missing)
==========================  =======================  ===============  ==============
``hornbill_occ``            3,333 of 8,449           ``scan_en``      0 of 8,449
                            (3,081, 252)                              and 0 of 17
``hornbill_occ_1250``       3,333 of 8,449           ``scan_en``,     0 of 8,449
                            (3,081, 252)             ``scan_in[4]``   and 0 of 17
``hornbill_occ_eco1``       3,333 of 8,456           ``scan_en``      0 of 8,456
                            (3,081, 252)                              and 0 of 17
``hornbill_occ_1250_eco1``  3,333 of 8,456           ``scan_en``,     0 of 8,456
                            (3,081, 252)             ``scan_in[4]``   and 0 of 17
==========================  =======================  ===============  ==============

The 3,081 registers without a clock are the eight tile-bank SRAMs and 3,073
MLP flops (1,024 bias words, 512 in each of the two sum stages, 256 in each
lane group and the row, feature, hidden, tag and operand registers). The 252
flops with a path missing are clocked, but their scan input comes from an
unclocked flop. ``scan_en`` is counted as untimed because case analysis
holds it.

The fix is in ``scripts/write_handoff_sdc.py``: the shift-mode files keep
every budget and drop ``set_case_analysis 1 [get_ports scan_en]``, so
``scan_en`` is timed with the other reset and scan inputs (5 ns outside)
and the registers with either value of it. The signed-off constraints,
which the sign-off reads, were left unchanged in release 1.2.1, and so were
the function-mode files; release 1.3.1 made the same change to the
signed-off shift mode (below). Every register and scan port is then timed, at both corners of all
four configurations::

    SHIFT COVERAGE PASS hornbill_occ_shift_ss.sdc at SS: 0 of 8449 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed
    SHIFT COVERAGE PASS hornbill_occ_1250_shift_ff.sdc at FF: 0 of 8449 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed
    SHIFT COVERAGE PASS hornbill_occ_eco1_shift_ss.sdc at SS: 0 of 8456 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed
    SHIFT COVERAGE PASS hornbill_occ_1250_eco1_shift_ff.sdc at FF: 0 of 8456 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed

and likewise at the other corner of each. Freeing ``scan_en`` also times
the function paths at the 10 ns clock. Their setup is far from binding
there, and their hold is that of function mode, which sign-off covers.

The port comparison had to change with it. Every port that the signed-off
shift mode times kept its slack within 0.05 ps (520 slacks, 518 in the
grade, 522 with ECO 1), but ``scan_en``, and ``scan_in[4]`` in the grade,
now have slacks where the signed-off constraints have none.
``scripts/check_handoff_sdc.py`` accepts such a slack only for a scan port,
only in a file without case analysis on ``scan_en``, and only at zero or
above. The budget of those ports comes from the same ``set_input_delay``
line as ``rst_n`` and the other ``scan_in`` bits, whose slacks are
compared. In ``hornbill_occ_1250`` at SS::

    HANDOFF SDC PASS hornbill_occ_1250_shift_ss.sdc: 518 port slacks at slow equal the signed-off ones; 4 timed with scan_en free only (max scan_en, min scan_en, max scan_in[4], min scan_in[4])

``make handoff_sdc check_views`` passed in all four configurations, the
timing-model comparison included, which now finds ``scan_en`` among 198
timed inputs in shift mode. The new files were copied to
``constraints/handoff`` and its configuration folders. ``make
shift_coverage`` runs the count for one configuration and leaves
``shift_coverage_ss.txt`` and ``shift_coverage_ff.txt`` in the views folder.

``make shift_coverage_cases`` reads ``tests/cases/shift_scan_en_held.sdc``,
the release 1.2 shift-mode file of ``hornbill_occ`` at SS, and both checks
fail on it as they must. In ``hornbill_occ``::

    SHIFT COVERAGE FAIL shift_scan_en_held.sdc at SS: 3333 of 8449 registers untimed (3081 without a clock, 252 with a data pin without a path), 1 of 17 scan ports untimed
    untimed port scan_en: held at 1 by case analysis
    FAIL max scan_en: timed in one set of constraints only (signed-off None, hand-off 4620.04)
    FAIL min scan_en: timed in one set of constraints only (signed-off None, hand-off 55.33)
    HANDOFF SDC FAIL shift_scan_en_held.sdc: 2 problems

Not checked: a data pin counts as timed when any path reaches it, so a pin
with paths from both clocked and unclocked registers counted as timed under
the old files, and 3,333 is a lower bound. Run ``release_1.2.1`` then
rebuilt the views of all four configurations from a clean checkout, with
these checks inside ``make views``, and gave the same counts and settle
times.

Signed-off shift mode (release 1.3.1)
-------------------------------------

Up to release 1.3 the shift-mode SDC files that the sign-off reads,
``constraints/hornbill_occ_shift.sdc`` (``hornbill_occ``, the ECO
configuration on it and the compact derivative) and
``constraints/1250/hornbill_occ_1250_shift.sdc`` (the grade and its ECO),
still held ``scan_en`` at 1 by case analysis. The count above was run on
them unchanged, in the working folder on each configuration's release 1.3
layout (run ``shift_signoff_1.3.1``, ``make shift_coverage_signoff``), and
gave the same at SS and FF:

==========================  =======================  ===============  ==============
Configuration               Registers untimed        Scan ports       After: untimed
                            before (without a        untimed before   of all
                            clock, with a path
                            missing)
==========================  =======================  ===============  ==============
``hornbill_occ``            3,333 of 8,449           ``scan_en``      0 of 8,449
                            (3,081, 252)                              and 0 of 17
``hornbill_occ_1250``       3,333 of 8,449           ``scan_en``,     0 of 8,449
                            (3,081, 252)             ``scan_in[4]``   and 0 of 17
``hornbill_occ_eco1``       3,333 of 8,456           ``scan_en``      0 of 8,456
                            (3,081, 252)                              and 0 of 17
``hornbill_occ_1250_eco1``  3,333 of 8,456           ``scan_en``,     0 of 8,456
                            (3,081, 252)             ``scan_in[4]``   and 0 of 17
``hornbill_occ_compact``    3,314 of 8,456           ``scan_en``      0 of 8,456
                            (3,081, 233)                              and 0 of 17
==========================  =======================  ===============  ==============

The derivative's 233 flops with a path missing are another set than the
others' 252 (the lists differ flop by flop): its chains are stitched by
place in its own floorplan, so other clocked flops follow an unclocked one.

Both files now leave ``scan_en`` free, as the hand-off files have done
since release 1.2.1, and keep the budget that the common file gives it with
the reset and the other scan inputs (half the 10 ns shift period outside the
block). The other choice, holding only the scan flops' SE pins at 1, would
also keep the clock gates' rising edge, but it leaves ``scan_en``'s own tree
to the SE pins untimed, and the settle time below would then be the only
figure for it. Free, ``scan_en``'s setup and hold into every SE pin are
timed against that budget by the sign-off itself, and the settle figures
stay for a tester that switches it faster. Each file says so in a comment.
The after column above is the same count on the new files (``make
shift_coverage_signoff``, run ``shift_signoff_1.3.1``)::

    SHIFT COVERAGE PASS hornbill_occ_shift.sdc at SS: 0 of 8449 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed
    SHIFT COVERAGE PASS hornbill_occ_1250_shift.sdc at FF: 0 of 8456 registers untimed (0 without a clock, 0 with a data pin without a path), 0 of 17 scan ports untimed

``make project_checks`` now runs ``shift_coverage_signoff`` on the
signed-off shift-mode file at SS and FF, besides the count on the hand-off
files inside ``make views``, and fails when a single register or scan port
is untimed; ``make shift_coverage_cases`` shows it failing on the release
1.2 file with ``scan_en`` held (above).

The sign-off's timing checks (``signoff run --only timing``, working
folder, run ``shift_signoff_1.3.1``) passed, 8 of 8, on all five layouts.
Every function-mode item and every shift-mode hold item came out as before;
the setup of shift mode, in ns, before (release 1.3's report) and after:

==========================  ===============  ===============  ===============
Configuration               SS               TT               FF
==========================  ===============  ===============  ===============
``hornbill_occ``            4.7273 → 4.6169  4.8106 → 4.7117  4.8520 → 4.7639
``hornbill_occ_1250``       4.7227 → 4.4180  4.8081 → 4.5791  4.8539 → 4.6663
``hornbill_occ_eco1``       4.7273 → 4.6167  4.8106 → 4.7116  4.8523 → 4.7641
``hornbill_occ_1250_eco1``  4.7225 → 4.4176  4.8081 → 4.5793  4.8533 → 4.6657
``hornbill_occ_compact``    4.7215 → 4.6293  4.8025 → 4.7173  4.8485 → 4.7665
==========================  ===============  ===============  ===============

Before, the worst shift setup path was a ``scan_in`` bit into a flop's SI
pin; after, it is ``scan_en`` into a clock gate's SE pin everywhere
(``u_mlp.u_lane_two_gate`` in ``hornbill_occ`` and its ECO at all three
corners; in the grade and its ECO the sum-two gate at SS, the feature gate
at TT and tile buffer 0's gate at FF; in the derivative the sum-one gate at
SS and the sum-two gate at TT and FF). The shift hold, in ps at SS, TT and FF, is unchanged:
34.6, 21.9, 12.7 (``hornbill_occ``); 35.5, 22.8, 15.0 (grade); 34.65,
21.93, 12.65 (ECO 1); 31.7, 18.8, 12.2 (grade with ECO 1); 35.3, 22.0, 10.9
(derivative). The output setup of shift mode is unchanged too (+4.711 ns at
SS in ``hornbill_occ``). The sign-off now counts 44,976 timed endpoints in
``hornbill_occ`` (45,013 with ECO 1 and in the derivative) against 36,536
(36,566), and one exception where the held ``scan_en`` made two; its
record (``runs/signoff.csv``) was renewed with these figures.

``scan_en``'s own slacks in shift mode, from the same OpenSTA session as
the port comparison, in ps (setup / hold):

==========================  =================  =================
Configuration               SS                 FF
==========================  =================  =================
``hornbill_occ``            4618.25 / 55.46    4765.69 / 37.99
``hornbill_occ_1250``       4407.28 / 128.40   4664.15 / 72.05
``hornbill_occ_eco1``       4617.61 / 54.89    4765.03 / 37.38
``hornbill_occ_1250_eco1``  4408.06 / 128.63   4663.64 / 71.33
``hornbill_occ_compact``    4629.17 / 42.30    4769.18 / 25.64
==========================  =================  =================

The hand-off shift-mode files follow from the signed-off ones. With
``scan_en`` free on both sides the reference register is the function
mode's (``hornbill_occ`` at SS: 217.61 / 257.64 ps against 217.48 /
255.85 ps before), so the budgets moved by about 1.8 ps, and every port
slack, ``scan_en``'s and the grade's ``scan_in[4]`` included, equals the
signed-off one: 522 in shift mode (524 with ECO 1 and in the derivative),
and no port is timed on one side only. ``scripts/check_handoff_sdc.py``
therefore no longer accepts a scan port timed by the hand-off file alone,
and its failing case times the held release 1.2 file as a hand-off SDC
against the signed-off slacks::

    FAIL max scan_en: timed in one set of constraints only (signed-off 4618.25, hand-off None)
    FAIL min scan_en: timed in one set of constraints only (signed-off 55.46, hand-off None)
    HANDOFF SDC FAIL shift_scan_en_held.sdc: 522 problems

(the other 520 are the 1.8 ps of the old reference). The ten hand-off
shift-mode files under ``constraints/handoff`` were written again by
``make views``; the function-mode files, the timing models, LEF, netlist
and SPEF are unchanged, since ``flow/views.tcl`` writes the models under
its own SDC (``flow/views_sdc.tcl``). The model comparison and the
``scan_en`` settle figures passed and came out as before.

The layout flow does not read the mode SDC files: synthesis and every
layout stage read the flow SDC (``constraints/hornbill_occ_flow.sdc``,
``constraints/1250/hornbill_occ_1250_flow.sdc``). The stages list every
file of the constraints folder among their inputs, so they run again, and
release 1.3.1's ``make signoff`` (``runs/release.rst``) checks that each
final DEF comes out byte for byte as released.

scan_en settle time
-------------------

Up to release 1.3 both signed-off modes held ``scan_en`` by case analysis,
so no sign-off run timed its tree to the 8,440 SE pins (8,447 with ECO 1);
since release 1.3.1 the shift mode times it against its 5 ns budget (above),
and the settle figures below stay for testers.
``scripts/scan_en_settle.tcl`` reads each configuration's views at one
corner with the new shift-mode hand-off SDC, which leaves ``scan_en`` free
and keeps the 5% derates, and takes one late and one early path to every SE
pin of the scan flops and clock gates. The delay counts from the input delay
at the pin, so it holds the BUFx2 driving cell (9.7 ps on the worst SS
path). The settle time is the largest, over the SE pins, of the delay plus
setup less the early clock arrival at the pin's register, and the hold time
the largest late clock arrival plus hold less the delay. Neither holds the
SDC's clock uncertainty. In ``hornbill_occ`` at SS the settle time comes from the MLP's
lane gate::

    5255.85 5255.85 ^ input external delay
       9.74 5265.59 ^ scan_en (in)
    ...
       0.19 5408.94 ^ u_mlp.u_lane_two_gate.u_icg/SE (ICGx2_ASAP7_75t_R)
    ...
       3.81 10121.09 ^ u_mlp.u_lane_two_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)
     -27.00 10094.09   clock uncertainty
     -65.11 10028.98   library setup time
            4620.04   slack (MET)

that is 5408.94 - 5255.85 + 65.11 - 121.09 = 97.1 ps. Figures of run
``handoff_1.2.1`` in ps:

==========================  ======  =============  =============  ======  =====
Configuration               Corner  Latest delay,  Earliest       Settle  Hold
                                    flop / gate    delay, flop /
                                    SE             gate SE
==========================  ======  =============  =============  ======  =====
``hornbill_occ``            SS      244.5 / 164.6  120.2 / 77.8   97.1    154.1
``hornbill_occ``            FF      150.9 / 98.1   75.9 / 48.6    49.6    89.1
``hornbill_occ_1250``       SS      452.5 / 342.3  188.4 / 191.3  309.5   79.1
``hornbill_occ_1250``       FF      218.3 / 185.5  109.9 / 112.9  151.8   55.5
``hornbill_occ_eco1``       SS      244.5 / 164.6  120.2 / 77.8   97.1    154.2
``hornbill_occ_eco1``       FF      150.9 / 98.1   75.9 / 48.6    49.7    89.1
``hornbill_occ_1250_eco1``  SS      452.5 / 342.4  188.1 / 191.0  309.6   79.9
``hornbill_occ_1250_eco1``  FF      218.3 / 185.6  109.7 / 112.7  151.7   55.7
==========================  ======  =============  =============  ======  =====

The latest flop SE is ``core_rst_n``'s in the 1.125 GHz layouts and
``u_blend.product[15][16]``'s in the grade's. The grade's tree is almost
twice as slow because its layout constraints give ``scan_en`` the whole
800 ps period, where the 1.125 GHz layout's give it half the period. SS
sets both figures. A tester therefore has 9,748.8 ps of the 10 ns shift
period in which to switch ``scan_en`` in ``hornbill_occ`` (9,611.4 ps in
the grade), and 637.8 of 889 ps (411.4 of 800 ps) if it switches at speed.
``make scan_en_settle`` writes the figures of one configuration to
``scan_en_settle.txt`` in the views folder and fails when a session or a
figure is missing::

    SCAN_EN SETTLE hornbill_occ: settle 97.1 ps before a clock edge (SS), hold 154.1 ps after one (SS), window 9748.8 ps of the 10000 ps shift period and 637.8 ps of the 889 ps function period
    SCAN_EN SETTLE hornbill_occ_1250: settle 309.5 ps before a clock edge (SS), hold 79.1 ps after one (SS), window 9611.4 ps of the 10000 ps shift period and 411.4 ps of the 800 ps function period

Not checked: the figures are the block's alone, from its pin. The top's
own ``scan_en`` and clock paths to the block's pins come on top.

Timing models against flat timing
---------------------------------

Run ``handoff_1.2.1`` read the SS and FF timing models of all four
configurations as a top would, on the rebuilt layouts, which are byte for
byte those of release 1.2. ``scripts/model_timing.tcl`` reads the kit's
Liberty of one corner and the model of that corner, writes a wrapper
(``hornbill_occ_wrapper``, beside its report) that instantiates
``hornbill_occ`` with every pin on a top port of the same name, and reads
the hand-off SDC of one mode and corner at those ports. It reports every
port's worst setup and hold slack in the format of
``scripts/port_timing.tcl``. ``scripts/check_model_correlation.py`` compares
these with the flat netlist and SPEF under the same SDC (the reports of
``check_handoff_sdc``) and writes ``model_correlation.txt`` into the views
folder. ``make check_model_timing`` runs the four sessions and the
comparison, and ``check_views``, so ``make views``, runs it for every
configuration.

Derates
~~~~~~~

The integration notes said that the arcs keep the block's 5% OCV derate
and that a top should leave the block's cell out of its own derate. The
reports say otherwise for the clock-to-output arcs. At SS the late
``qry_ready`` arc reads 499.04 ps at the top's 25.7 ps clock transition and
11.12 fF, where flat timing has 523.48 ps from the clock pin to the port,
1.05 times as much within 0.5 ps. The setup and hold arcs do hold the derate,
and no ``-cell_delay`` derate reaches them. So the top derates the block's
cell delays by 0.95 and 1.05 and never its checks, and the model session
does exactly that on the model's lib cell. The same path then reads::

    11.12   67.26  523.99  534.62 v u_block/qry_ready (hornbill_occ)
                            230.02   slack (MET)

against 230.29 ps flat. Largest output slack differences (model less flat),
function mode:

=========================  =============================  ============================
Configuration, corner      Block's cell at 1.0            Cell delays at 0.95 / 1.05
=========================  =============================  ============================
``hornbill_occ``, SS       setup +24.68, hold +23.35 ps   setup -0.79, hold -0.23 ps
``hornbill_occ``, FF       setup +13.52, hold +13.00 ps   setup -0.48, hold -0.12 ps
``hornbill_occ_1250``, SS  setup +25.32, hold +21.80 ps   setup -0.59, hold -0.21 ps
``hornbill_occ_1250``, FF  setup +14.56, hold +12.76 ps   setup -0.43, hold -0.11 ps
=========================  =============================  ============================

The ECO configurations gave the same figures within 0.2 ps. With the old
rule a top would have read 10 to 25 ps too much slack at every output.

Results
~~~~~~~

The largest difference of every check (model slack less flat slack, in
ps), over 197 inputs and 63 outputs (64 with ECO 1), and below it the
number of ports over the tolerance of 1.0 ps:

==========================  =====  ======  =======  =======  =======  =======
Configuration               Mode   Corner  Setup,   Setup,   Hold,    Hold,
                                           inputs   outputs  inputs   outputs
==========================  =====  ======  =======  =======  =======  =======
``hornbill_occ``            func   SS      -10.25   -0.79    -16.94   -0.23
``hornbill_occ``            func   FF      -4.54    -0.48    -6.57    -0.12
``hornbill_occ``            shift  SS      -10.25   -0.79    -16.94   -0.23
``hornbill_occ``            shift  FF      -4.55    -0.48    -6.57    -0.12
``hornbill_occ_1250``       func   SS      -10.96   -0.59    -17.83   -0.21
``hornbill_occ_1250``       func   FF      -3.14    -0.43    -7.81    -0.11
``hornbill_occ_1250``       shift  SS      -10.96   -0.59    -17.83   -0.21
``hornbill_occ_1250``       shift  FF      -3.13    -0.43    -7.81    -0.11
``hornbill_occ_eco1``       func   SS      -10.25   -0.78    -16.94   -0.23
``hornbill_occ_eco1``       func   FF      -2.82    -0.47    -6.57    -0.12
``hornbill_occ_eco1``       shift  SS      -10.25   -0.78    -16.94   -0.23
``hornbill_occ_eco1``       shift  FF      -2.82    -0.48    -6.57    -0.12
``hornbill_occ_1250_eco1``  func   SS      -10.95   -0.59    -17.83   -0.21
``hornbill_occ_1250_eco1``  func   FF      -3.14    -0.43    -7.81    +0.11
``hornbill_occ_1250_eco1``  shift  SS      -10.96   -0.59    -17.83   -0.21
``hornbill_occ_1250_eco1``  shift  FF      -3.14    -0.43    -7.81    +0.11
==========================  =====  ======  =======  =======  =======  =======

===========================  =======  =======  ========  ========
Ports over the tolerance     func SS  func FF  shift SS  shift FF
===========================  =======  =======  ========  ========
``hornbill_occ``             28       25       28        25
``hornbill_occ_1250``        34       35       35        36
``hornbill_occ_eco1``        27       25       27        25
``hornbill_occ_1250_eco1``   34       35       35        36
===========================  =======  =======  ========  ========

Every output is within 0.79 ps. The ports over 1.0 ps are inputs, all of
them ``qry_data`` bits, ``res_ready`` and ``tex_valid``, and the model is
pessimistic at every one of them: no input reads more than 0.16 ps above
flat timing. The largest pessimism is 17.83 ps, on the hold of
``qry_data`` bits at SS in the 1.25 GHz configurations. The table above
was taken under the shift-mode files of release 1.2, where flat timing left
``scan_in[4]`` untimed in the grade and the model did not; under the new
shift-mode files (Shift-mode coverage, above) flat timing times it too and
the comparison passes in all four configurations, with ``scan_en`` among 198
timed inputs in shift mode.

Cause of the input differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router wrote the models with its own timer. Timed flat by that timer,
with the same netlist, SPEF and SDC, every port came within 0.14 ps of the
model at the inputs (0.59 ps at the outputs), so the models do represent
their writer. The two timers disagree on the AO32 cells of the packet
skid buffer (``u_pkt_rx.u_skid``), whose A2 and A3 pins synthesis tied to
one net. On the hold path of ``qry_data[3]`` at SS::

    OpenSTA  0.86   17.25   41.76  354.92 v u_pkt_rx.u_skid._262_/Y (AO32x1_ASAP7_75t_R)
    router   0.86   14.12   26.09  339.24 v u_pkt_rx.u_skid._262_/Y (AO32x1_ASAP7_75t_R)

The Liberty's fastest A2 arc of that cell gives 41.35 to 41.80 ps, derated,
at the two timers' input transitions and that load, and the router's own ``report_dcalc`` of the arc agrees with
OpenSTA's, so only its path timing is off. On setup paths the same cells
read later in the router (``_349_``, 108.45 against 98.23 ps on
``qry_data[32]``). Of the 31 checks over the tolerance in the base
configuration's function mode at SS, the router's worst path of every one
passes such a cell, 29 of them through one of the two tied pins. The base
netlist holds 9,146 cells with one net on two inputs, mostly AO32x1. The
fault lies in the models, not in the check, so ``flow/views.tcl`` was left
as it is.

Tolerance
~~~~~~~~~

The tolerance covers what a table model cannot carry over from flat timing
with a correct writer:

================================  ========  ===============================
Source                            Bound     Measured on
================================  ========  ===============================
Rounding of tables and reports    0.02 ps   0.01 ps steps in the Liberty
                                            values and both reports
Derate                            0         the rule above scales the arcs
                                            as flat timing scales the cells
Driving cell on the lumped pin    0.28 ps   clock driver 10.63 against
load of the model                           10.87 ps (SS), 5.38 against
                                            5.66 ps (FF)
Table interpolation, merged       0.59 ps   model against the writer's own
paths and the driving cell                  flat timing, 16 cases (0.29 ps
together                                    hold at outputs, 0.14 ps at
                                            inputs)
Delay calculation of OpenSTA      0.21 ps   the two timers' flat timing at
against the writer on paths                 the outputs
without tied inputs
================================  ========  ===============================

The clock-to-output tables are sampled at clock transitions of 0, 40 and
80 ps and at four to eight loads, and the top reads them at 11 to 26 ps
and 11 to 14 fF, which is why the outputs show most of the 0.59 ps. The
check tables step by 5 to 20 ps and add less. The worst case adds up to 0.59 + 0.21 + 0.02 =
0.82 ps, and the worst port measured is 0.79 ps (``scan_out[1]``, setup at
SS). We set the tolerance at 1.0 ps where the model reads more slack than
flat timing, for setup and hold alike, which leaves 0.2 ps for a rebuilt
layout that moves a port within the same table cells. That side matters,
because a top would then pass a path that fails.

On the other side the model's writer reads up to 17.83 ps less slack at
inputs whose paths cross the tied AO32 pins (above). That is a fault of the
models that stays open, and it only costs a top margin it does not need.
The check allows it up to 20 ps: the worst seen in the four configurations,
plus the 1.0 ps of the tables and 1 ps, so that a model that grows worse
than the ones released still fails. An arc that is 2 ps optimistic fails at
any port, as the case below shows.

The check also fails on a missing report or log, an unparsed line, a port in
one report only, a port timed in one report only, a session that did not
finish, and any warning or error after the SDC is read.

Failing case
~~~~~~~~~~~~

``make check_views_cases`` copies the SS model with the late
clock-to-``qry_ready`` arc 2 ps faster in both its delay tables
(``tests/cases/model_arc_changed.sh``), times it in the wrapper under the
function-mode SS file and compares it with flat timing. It first checks
that the unchanged model passes on ``qry_ready``, so that the failure is the
arc's. In the base configuration::

    FAIL func SS: setup qry_ready: model 232.12 ps, flat 230.29 ps, difference +1.83 ps
    model_arc_changed: rejected as expected

The same arc made 2 ps slower read -2.37 ps, which the check allows as
pessimism. The router's flat timing was a scratch session and is not part
of the build.
