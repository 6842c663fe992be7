Hornbill-OCC integration notes
==============================

Hornbill-OCC is delivered as one hard macro for the NPU top. This note lists
what the top needs to place it, connect it and time it. The behaviour at the
ports is in the interface document (Hornbill-OCC interface), and the figures
below come from the routed layout of the 1.125 GHz design, which is the
same in releases 1.0 and 1.1 (run ``release_1.0`` in ``runs/``). The
1.25 GHz speed grade fits the same slot; what differs for it is in its own
section, and what functional ECO 1 changes for the top is in the last.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/views``, and ``make signoff`` packs them with the constraints and
the reports of its own run into ``build/handoff/hornbill_occ_1.3.1``
(release 1.3, whose layout is release 1.0's), with a ``SHA256SUMS`` list
and the commit they were built from. ``SUMMARY.rst`` in each package is
written by the run that built it: the commit, the verdict lines, and the
main figures of its sign-off report. Beside the sign-off report, the
package's ``signoff`` folder holds the project's checks, the power split,
the SRAM input paths, the shift-mode coverage at SS and FF
(``shift_coverage_ss.txt``, ``shift_coverage_ff.txt``), the ``scan_en``
settle time (``scan_en_settle.txt``) and the comparison of the timing
models with flat timing (``model_correlation.txt``). The ``records``
folder holds the committed run records that explain the configuration
(power, and the grade's or the ECO's), which describe earlier runs.

=================================  ==========================================
File                               Contents
=================================  ==========================================
``hornbill_occ.gds``               Layout with the standard cells merged; the
                                   SRAM macros are the kit's, referenced by
                                   name
``hornbill_occ.lef``               Abstract, 237.114 x 149.850 um, signal
                                   pins on M4 and M5, supply pins on M9, M1
                                   to M9 blocked
``hornbill_occ_ss.lib``            Timing model at SS (0.63 V, 100 C)
``hornbill_occ_ff.lib``            Timing model at FF
``hornbill_occ.v``                 Final netlist, with scan
``hornbill_occ.spef``              Parasitics of the routed layout
``hornbill_occ_MODE_CORNER.sdc``   Constraints of the ``func`` and ``shift``
                                   modes at SS and FF, self-contained
=================================  ==========================================

The abstract and the two timing models are also committed (``tools/views``,
where they sit because the router stamps its name into them), and the four
SDC files in ``constraints/handoff``. Sign-off compares every build with
these copies, so the committed files are the ones that the sign-off record
describes.

Each timing model was written in a session with only its own corner loaded,
from constraints without the driving cells, so that the clock port's driver
is not counted into every arc. A top reads the SS model with the kit's slow
libraries and the FF model with the fast ones, one corner to a session.
The clock-to-output arcs hold no OCV derate, while the setup and hold arcs
already hold the block's 5%. So the top derates the block's cell delays as
the block's constraints derate every cell and leaves its checks at 1.0::

    set_timing_derate -early -cell_delay 0.95 [get_lib_cells hornbill_occ_ss/hornbill_occ]
    set_timing_derate -late -cell_delay 1.05 [get_lib_cells hornbill_occ_ss/hornbill_occ]
    set_timing_derate -early -cell_check 1.0 [get_lib_cells hornbill_occ_ss/hornbill_occ]
    set_timing_derate -late -cell_check 1.0 [get_lib_cells hornbill_occ_ss/hornbill_occ]

(``hornbill_occ_ff`` at FF). A top that left the block's cell out of its
derate would read 10 to 25 ps too much slack at every output.

Timed this way in a wrapper, under each hand-off SDC at its ports, the
models were compared with the flat netlist and SPEF in run
``handoff_1.2.1`` for all four configurations (Hand-off constraints and
timing models, section Timing models against flat timing). Every output came
within 0.8 ps of flat timing. At 25 to 35 inputs (``qry_data`` bits, ``res_ready``
and ``tex_valid``) the models read less slack than flat timing, by up to
11.0 ps of setup and 17.8 ps of hold at SS and 4.5 ps and 7.8 ps at FF,
and nowhere more than 0.2 ps above it. The router, which writes the
models, times the packet skid buffer's cells with two inputs on one net
differently from OpenSTA. Until the models are rewritten, a top that
closes hold at those inputs on the models keeps that much margin that flat
timing would not need, or times them flat. ``make views`` fails where a
model reads more than 1.0 ps more slack than flat timing at any port, or
more than 20 ps less, and ``model_correlation.txt`` in each views folder
and package lists every port.

To time the block alone from its views, read the kit's Liberty of one
corner (the LVT, RVT and SLVT libraries and the two SRAM views), the
netlist and the SPEF, then that corner's SDC. In OpenSTA this gives every
port the same setup and hold slack as the sign-off run; ``make views``
checks that for all four files.

Pins and supplies
-----------------

==========  =====  ==========================================================
Edge        Pins   Ports
==========  =====  ==========================================================
North       199    ``clk``, ``rst_n``, ``qry_*`` and ``tex_*``, in the middle
                   of the bank row
South       66     ``res_*``, under the MLP and argmax in the east half
West        17     ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
==========  =====  ==========================================================

The block's supply pins are its M9 straps, VDD and VSS, and the top must
join them from above M9 or by abutting straps on M9. Signals use M1 to M7
inside the block. The static drop inside the block is 1.28% on VDD and
1.93% on VSS of the 3% budget, fed over all its M9 pins as ideal sources,
so the top's own drop to those pins must stay within the rest. These drop
figures are estimates, because they rest on the fixed macro powers (2.0 mW a
tile bank and 2.5 mW for the weight memory) and typical-only SRAM views.

Clock and timing
----------------

``clk`` is the only clock, 889 ps in function mode and 10 ns in scan shift.
The block's clock tree has a mean insertion delay of 238 ps at SS and 146 ps
at FF, with 22.6 ps of skew at the registers, and every register on a port
path lies within 11.3 ps of the mean. The port budgets below count from that
mean arrival, so a launching or capturing register in the top should see
its clock at about the same time as the block's registers do.

The signed-off constraints refer each budget to the register nearest the
mean arrival. The hand-off SDC writes that arrival out as a number, which is
why there is one file per corner. Max budgets add the late arrival and min
budgets the early one (OCV derate included). In function mode:

======  ==================  =================  ===========================
Corner  Early arrival (ps)  Late arrival (ps)  Example: ``tex_*`` max/min
======  ==================  =================  ===========================
SS      217.61              257.64             702.64 / 217.61 ps
FF      135.12              157.69             602.69 / 135.12 ps
======  ==================  =================  ===========================

The shift-mode files carry their own arrivals, within 2 ps of these. An
output budget is written the other way round, as the outside delay less
the arrival (``res_*`` at SS: 400 - 257.64 = 142.36 ps max, -217.61 ps
min). The block's constraints have no path exceptions.

================  =================  =======================================
Ports             Budget outside     Meaning for the top
================  =================  =======================================
``tex_*``         445 ps             Texel stream from the feature memory
``qry_*``         355 ps             Query and configuration stream
``res_*``         400 ps             Result stream to the occupancy writer
``rst_n``         444.5 ps           Synchronous reset, any cycle
``scan_*``        444.5 ps, 5 ns     In function and shift mode
================  =================  =======================================

Reset is synchronous and passes two registers inside the block, so the top
needs no reset synchronizer for it. The minimum reset is one cycle, and
the ready and valid outputs are low during the internal reset, with the
exact edges given in the Reset section of the interface document.

Result latency
--------------

Under the conditions of the interface document's Latency section
(``res_ready`` held high, no WEIGHT, BIAS or SHIFT packet in flight, the
query's tile set closed, and no packet ahead of the query waiting for a
tile set or for room in the geometry queue), a query's result is offered
63 to 127 cycles after the query's transfer.
Into an empty block it takes exactly 64 cycles. In a sustained stream,
where the block holds ``qry_ready`` low between queries, it settles at
exactly 127 cycles with one result every 16 cycles, so eight queries are in
flight between the two ports. The exact rule, and what lengthens it, is in
the Latency section of the interface document. The bench checks every
result against that rule. While the top holds ``res_ready`` low, results
wait in the result register, its skid register and the argmax, and then the
MLP stalls, so no result is dropped.

Test
----

Scan is full, in eight chains of 1,049 or 1,050 flops from ``scan_in[k]``
to ``scan_out[k]``, shifted at up to 100 MHz on ``clk`` (the ``shift``
mode's 10 ns). The scan flops have only an inverting output, so each chain
inverts at every stage, and the chain order is written by the flow to
``build/flow/scan_chains.txt``. In function mode ``scan_en`` must be held at
0. The clock gates' test enable is ``scan_en``, so every register shifts.

The shift mode leaves ``scan_en`` free, in the signed-off constraints and
in the hand-off files alike, and gives it the 5 ns budget of the other
reset and scan inputs. Up to release 1.3 the signed-off shift mode held
``scan_en`` at 1 by case analysis, and with that OpenSTA passes no rising
edge through the block's 42 clock gates. The gate's Liberty cell
(``ICGx2_ASAP7_75t_R``) gives CLK to GCLK one arc without a condition, the
only one with a rising edge, and two falling-edge arcs under the conditions
``ENA+(!ENA*SE)`` and ``!ENA*!SE``. OpenSTA takes the unconditional arc as
the default of the conditional ones and disables it once one of their
conditions is constant true, as SE at 1 makes the first. The gated clocks
then carry only the falling edge, so the 3,073 MLP flops and the eight
tile-bank SRAMs behind the gates launch and capture nothing, and the flops
whose scan input comes from one of them have no path at that input. The
gate itself passes the clock with its test enable at 1, so only the timer
loses it.

With ``scan_en`` free, OpenSTA times every register at the 10 ns clock with
either value of ``scan_en``, which covers the shift paths as well as the
function paths at the shift clock, and times ``scan_en`` itself into every
SE pin against its budget. The hand-off shift-mode files follow from the
signed-off ones, and every port keeps its signed-off slack. Registers and
scan ports that OpenSTA leaves untimed, at SS and FF alike (the
project's count, runs ``handoff_1.2.1`` and ``shift_signoff_1.3.1``):

==========================  ====================  ============================
Configuration               ``scan_en`` held at   ``scan_en`` free: signed-off
                            1 (signed-off shift   and hand-off shift-mode
                            mode up to 1.3)       files from release 1.3.1
==========================  ====================  ============================
``hornbill_occ``            3,333 registers,      none of 8,449 registers and
                            ``scan_en``           17 scan ports
``hornbill_occ_eco1``       3,333 registers,      none of 8,456 registers and
                            ``scan_en``           17 scan ports
``hornbill_occ_1250``       3,333 registers,      none of 8,449 registers and
                            ``scan_en``,          17 scan ports
                            ``scan_in[4]``
``hornbill_occ_1250_eco1``  3,333 registers,      none of 8,456 registers and
                            ``scan_en``,          17 scan ports
                            ``scan_in[4]``
``hornbill_occ_compact``    3,314 registers,      none of 8,456 registers and
                            ``scan_en``           17 scan ports
==========================  ====================  ============================

The registers count the flops, the nine SRAMs and the clock gates. ``make
shift_coverage`` repeats the count on the hand-off files of one
configuration and ``make shift_coverage_signoff`` on its signed-off
shift-mode constraints, which ``make project_checks`` runs too; each fails
on one untimed register or scan port. The hand-off reports
(``shift_coverage_ss.txt`` and ``shift_coverage_ff.txt``) are in the views
folder. A top that times
the block flat in OpenSTA must not put its own case analysis on
``scan_en`` in shift mode, or it loses the same registers.

``scan_en`` reaches 8,440 SE pins (8,447 with ECO 1), those of the scan
flops and of the 42 clock gates, through a buffer tree. Its delay from the
pin, with the SDC's driving cell, OCV derates and parasitics, in run
``handoff_1.2.1``:

==========================  =====================  =====================
Configuration               Latest at SS (ps),     Earliest at FF (ps),
                            flop / clock gate SE   flop / clock gate SE
==========================  =====================  =====================
``hornbill_occ``            244.5 / 164.6          75.9 / 48.6
``hornbill_occ_eco1``       244.5 / 164.6          75.9 / 48.6
``hornbill_occ_1250``       452.5 / 342.3          109.9 / 112.9
``hornbill_occ_1250_eco1``  452.5 / 342.4          109.7 / 112.7
==========================  =====================  =====================

A tester must change ``scan_en`` at least the settle time before a rising
edge at ``clk``, and not sooner than the hold time after the edge before.
The settle time is the latest delay to an SE pin plus that pin's setup,
less the earliest clock arrival at its register, taken over every SE pin.
The hold time is the latest clock arrival plus the hold, less the earliest
delay. The clock gates' SE pins set the settle time, because the gates sit
early in the clock tree, and both figures are largest at SS. They leave out
the SDC's clock uncertainty (27 ps setup, 8 ps hold):

==========================  ======  ======  ===========  =================
Configuration               Settle  Hold    Window at    Window at the
                            (ps)    (ps)    10 ns (ps)   function period
                                                         (ps)
==========================  ======  ======  ===========  =================
``hornbill_occ``            97.1    154.1   9,748.8      637.8 of 889
``hornbill_occ_eco1``       97.1    154.2   9,748.7      637.7 of 889
``hornbill_occ_1250``       309.5   79.1    9,611.4      411.4 of 800
``hornbill_occ_1250_eco1``  309.6   79.9    9,610.5      410.5 of 800
==========================  ======  ======  ===========  =================

With shift and capture both at 100 MHz, the 10 ns window applies. Only a
tester that switches ``scan_en`` at speed, between the last shift and a
launch at the function clock, has the smaller window. ``make
scan_en_settle`` writes these figures for one configuration to
``scan_en_settle.txt`` in the views folder. From release 1.3.1 the
sign-off's shift mode times ``scan_en`` too, against its budget of 5 ns
outside the block and 0 ps of hold, and its worst setup path in shift mode
is now ``scan_en`` into a clock gate's SE pin (+4,616.9 ps at SS in
``hornbill_occ``, run ``shift_signoff_1.3.1``). The function mode holds it
at 0. The settle and hold times above stay the figures for a tester; the
sign-off's slacks count from the 5 ns budget and the SDC's uncertainty.

Power
-----

On the workload run (2,048 queries at one query per 16 cycles, at TT) the
block draws 62.2 mW, of which 35.9 mW are the SRAM macros: their Liberty
power and the fixed 2.0 mW a tile bank and 2.5 mW for the weight memory.
The figure is an estimate for the same reason as the drop. The split by
unit and the clock gates' duty are in the power record (``runs/power.rst``).
The workload's activity has no cell delays, and a timed run of the routed
netlist showed the lanes' and accumulators' nets toggling about 1.5 times
as often with delays, roughly 1.3 mW more.

Speed grade at 1.25 GHz
-----------------------

The grade ``hornbill_occ_1250`` is the same RTL closed at 800 ps. ``make
GRADE=1250 views`` builds its views into ``build/1250/views``, and ``make
signoff`` packs them into ``build/1250/handoff/hornbill_occ_1250_1.3.1``.
Its committed copies are in ``tools/views/1250`` and
``constraints/handoff/1250`` (``hornbill_occ_1250_MODE_CORNER.sdc``). The
figures here come from run ``grade_signoff`` (the grade's run record),
whose layout run ``release_1.1`` rebuilt unchanged; those of power and
drop are estimates for the reasons given above.

What stays the same: the die (237.114 x 149.850 um), the macro places and
orientations, and every pin's layer and rectangle. The grade's abstract
equals release 1.0's but for the router's stamp in its first line, and
``make GRADE=1250 views`` compares the two. The port names, supplies,
reset, scan chains' pins, result latency in cycles and the outside
budgets in ps are those of the 1.125 GHz design. The macro name is
``hornbill_occ`` in both, so a top holds one grade at a time.

What differs:

================================  ===================  ===================
Figure                            1.125 GHz            1.25 GHz
================================  ===================  ===================
Period in function mode           889 ps               800 ps
``rst_n``, ``scan_*`` outside     444.5 ps             400 ps (half the
budget in function mode                                period)
Clock insertion, mean, SS / FF    237.7 / 146.4 ps     235.9 / 146.3 ps
Register clock arrival of the     217.61 / 257.64 ps   215.52 / 256.27 ps
hand-off SDC at SS, early / late
The same at FF                    135.12 / 157.69 ps   135.53 / 157.05 ps
Clock skew at the registers, SS   21.6 ps              16.8 ps
Setup slack, SS                   +40.1 ps             +46.7 ps
Hold slack, FF                    +12.7 ps             +15.0 ps
Worst output setup slack, SS      +155.6 ps            +123.7 ps
                                  (``scan_out[1]``)    (``qry_ready``)
Worst output hold slack, FF       +49.5 ps             +56.8 ps
Power at TT on the workload       62.20 mW             68.57 mW
Static drop, VDD / VSS            1.28% / 1.93%        1.73% / 2.29%
Cells, SLVT share                 50,111, 6.27%        54,135, 14.91%
================================  ===================  ===================

The clock insertion and skew of both columns are those of the project's
clock report on the final layout (``build/flow/reports`` and
``build/1250/flow/reports``). In the timing models the grade's
clock-to-output arcs and input checks differ from release 1.0's, since
the logic behind each port was resized: at 20 ps transition and 10 fF,
``qry_ready`` is 514.3 ps from the clock pin at SS (494.5 ps in 1.0) and
``tex_valid``'s setup 28.3 ps (131.2 ps). A top that swaps grades must
read the grade's own models and SDC files. The drop stays within the
3% budget with 0.7% left on VSS.

Hold at FF keeps 15.0 ps inside the grade, so a top timed flat can lose
the 4 to 6 ps that flat timing has read worse than a block alone and still
pass. In the grade the first flop of chain 4 sits behind a clock gate, so
under the shift mode that held ``scan_en`` at 1 up to release 1.3 OpenSTA
found no path from ``scan_in[4]`` (see Test). The shift mode now leaves
``scan_en`` free and times both; ``scan_en`` keeps 4,407.3 ps of setup and
128.4 ps of hold slack at SS and 4,664.2 ps and 72.1 ps at FF (run
``shift_signoff_1.3.1``, OpenSTA on the views). The sign-off's shift-mode
hold at FF is +15.0 ps.

Functional ECO 1: tie flag
--------------------------

Functional ECO 1 makes bit 36 of ``res_data`` a tie flag, 1 when at least
one other class has exactly the winning logit (the Result paragraph of the
interface document). It is made on both signed-off layouts, and the two ECO
configurations are planned as release 1.2:

==========================  =========  ============================  ================
Configuration               Clock      Start layout                  ``make`` options
==========================  =========  ============================  ================
``hornbill_occ_eco1``       1.125 GHz  Release 1.0                   ``ECO=eco1``
``hornbill_occ_1250_eco1``  1.25 GHz   Release 1.1's 1.25 GHz grade  ``GRADE=1250
                                                                     ECO=eco1``
==========================  =========  ============================  ================

``make ECO=eco1 views`` builds the views into ``build/eco1/views``, and
``make signoff`` packs the hand-off package
``build/eco1/handoff/hornbill_occ_eco1_1.3.1``. For the grade the views are in
``build/1250/eco1/views`` and the package is
``build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.3.1``. The committed
copies are in ``tools/views/eco1`` and ``tools/views/1250/eco1``, and the
SDC files in ``constraints/handoff/eco1`` and
``constraints/handoff/1250/eco1`` (``hornbill_occ_eco1_MODE_CORNER.sdc`` and
``hornbill_occ_1250_eco1_MODE_CORNER.sdc``).

What changes for the NPU top:

* ``res_data[36]`` is no longer constant. It comes from the result port
  register ``out_tie`` through the same kind of output path as the other
  ``res_data`` bits (an inverter after the flop and the bit's existing
  output buffer). In the ECO configurations' Liberty views it has timing
  arcs like theirs. Bits 47:37 stay zero.
* A top that reads ``res_data[47:36]`` as zero must now read bit 36 as the
  tie flag.
* The scan chains change length, by up to five flops at 1.125 GHz, and the
  new chain order is written by the flow to ``build/eco1/flow/scan_chains.txt``
  (``build/1250/eco1/flow`` for the grade).

What stays the same: the die, the pins and their order, the macro places,
the macro name ``hornbill_occ``, the supplies, the reset, the result latency
and rate, and the outside budgets of each grade. A top holds one
configuration at a time and must read that configuration's own timing models
and SDC files. The timing figures of both ECO configurations are in the
ECO's run record.

Compact derivative
------------------

``hornbill_occ_compact`` is the 1.125 GHz design with the tie flag of
functional ECO 1, laid out anew in a smaller outline at 70% utilization. It
has the function, ports, port budgets, clock, modes, supplies and macro
name of ``hornbill_occ_eco1``, so a top can take either, but it does not fit
the slot of the other configurations. ``make VARIANT=compact views`` builds
its views into ``build/compact/views`` and ``make signoff`` packs them into
``build/compact/handoff/hornbill_occ_compact_1.3.1`` with the same contents
as the other packages. The committed copies are in ``tools/views/compact``
and ``constraints/handoff/compact`` (``hornbill_occ_compact_MODE_CORNER.sdc``).
The figures below come from run ``compact_signoff`` (the derivative's run
record), whose final DEF the release run ``release_1.3`` rebuilt unchanged
from a clean checkout, unless another is named.

What differs for the NPU top:

=============================  ======================  ======================
Figure                         ``hornbill_occ_eco1``   ``hornbill_occ_compact``
=============================  ======================  ======================
Die                            237.114 x 149.850 um,   206.928 x 137.970 um,
                               35,531.5 um2            28,549.9 um2
Core                           232.794 x 145.530 um    202.608 x 133.650 um
Rows' bounding box             the core                183.708 x 133.650 um
Cells, taps and macros over    59.90%                  74.66%
the core
Signal pins                    M4 and M5               M4 and M5
Supply pins                    M9                      M9
Static drop, VDD / VSS         1.28% / 1.93%           0.94% / 0.90%
(estimate)
Clock skew at the registers,   21.6 ps                 28.0 ps
SS
Setup at SS, hold at FF        +33.8 ps, +12.7 ps      +35.3 ps, +10.9 ps
Power at TT on the workload    62.25 mW                62.53 mW
(estimate)
=============================  ======================  ======================

The core is the floorplan's; its rows end 18.9 um short of the east edge,
where the east bank and the weight macro reach it, so the sign-off's own
utilization (82.34%) divides by the rows' bounding box. The skew comes from
the registers behind the MLP's clock gates, whose subtrees span the split
channels, and the tile banks lead the mean register arrival by 28.5 to
34.3 ps at SS, 30.5 and 32.6 ps on average for the two gates (the
derivative's run record, Clock tree: skew and SRAM lead). Neither touches a
port budget: the port registers lie within 11.6 ps of the mean.

The pins stay on the same edges and in the same order along each edge as in
release 1.0 (north: ``clk``, ``rst_n``, the query and texel streams; south:
the result stream; west: scan), at new positions, and 33 of the north pins
stand over the neighbouring tile banks. The top's routing to the block keeps
its shape but not its coordinates, so the top must take the pin positions
from the derivative's own LEF.

The supply pins are the M9 straps of the block's grid, 1.6 um wide at an
8.1 um pitch over the whole core (10.8 um in the other configurations),
alternating VDD and VSS as before. Below them the M8 mesh runs in VDD and
VSS pairs, one of which passes through the 2.83 um gap between the weight
macro and the east bank column. The top's M9 and bump grid joins the straps
as in the other configurations. The drop is the block's own, with ideal
supplies at its M9 pins, and the top's drop comes on top of it.

The timing models and SDC files are the derivative's own: its clock tree
and the logic behind each port differ, so a top must not reuse the ECO
configuration's. The same rules hold as for the other models: one corner to
a session, the derate on the block's cell delays and not on its checks, and
a shift mode that leaves ``scan_en`` free. In a rebuild of the derivative's
layout in the working folder (final DEF equal to run ``compact_signoff``'s),
the models came within 0.6 ps of flat timing at every output and read up to
15.2 ps less slack at inputs, for the cause given under Views. OpenSTA timed
all 8,456 registers and 17 scan ports under the shift-mode files at SS and
FF. ``scan_en`` needs 83.4 ps before a clock edge and 170.0 ps after one at
SS, which leaves 9,746.6 ps of the 10 ns shift period. The package holds
these reports as the run that built it gave them.
