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
the sign-off record into ``build/handoff/hornbill_occ_1.2`` (release
1.2, whose layout is release 1.0's), with a
``SHA256SUMS`` list and the commit they were built from.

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
is not counted into every arc. The arcs keep the 5% OCV derate of the
block's constraints, so the top should leave the block's cell out of its
own derate to avoid applying it twice.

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

With ``res_ready`` held high and no WEIGHT, BIAS or SHIFT packet in flight,
a query's result is offered 63 to 127 cycles after the query's transfer.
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
signoff`` packs them into ``build/1250/handoff/hornbill_occ_1250_1.2``.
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
pass. In scan shift mode OpenSTA leaves registers behind a clock gate
untimed, because the gate's test enable is held at 1; in the grade the
first flop of chain 4 is such a register, so the shift-mode SDC files time
517 of the 518 ports of the function mode's list, and ``scan_in[4]`` has
no path in OpenSTA there. The sign-off times those registers, and its
shift-mode hold at FF is +15.0 ps.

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
``build/eco1/handoff/hornbill_occ_eco1_1.2``. For the grade the views are in
``build/1250/eco1/views`` and the package is
``build/1250/eco1/handoff/hornbill_occ_1250_eco1_1.2``. The committed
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
