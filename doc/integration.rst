Hornbill-OCC integration notes
==============================

Hornbill-OCC is delivered as one hard macro for the NPU top. This note lists
what the top needs to place it, connect it and time it. The behaviour at the
ports is in the interface document (Hornbill-OCC interface), and the figures
below come from the routed layout of run ``signoff_pass`` in ``runs/``.

Views
-----

``make views`` builds the hand-off views from the routed layout into
``build/views``.

=============================  ==============================================
File                           Contents
=============================  ==============================================
``hornbill_occ.gds``           Layout with the standard cells merged; the
                               SRAM macros are the kit's, referenced by name
``hornbill_occ.lef``           Abstract, 237.114 x 149.850 um, signal pins on
                               M4 and M5, supply pins on M9, M1 to M9 blocked
``hornbill_occ_ss.lib``        Timing model at SS (0.63 V, 100 C)
``hornbill_occ_ff.lib``        Timing model at FF
``hornbill_occ.v``             Final netlist, with scan
``hornbill_occ.spef``          Parasitics of the routed layout
``hornbill_occ_*.sdc``         Constraints of the ``func`` and ``shift`` modes
=============================  ==============================================

Each timing model was written in a session with only its own corner loaded,
from constraints without the driving cells, so that the clock port's driver
is not counted into every arc. The arcs keep the 5% OCV derate of the
block's constraints, so the top should leave the block's cell out of its
own derate to avoid applying it twice.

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
mean arrival.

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

Test
----

Scan is full, in eight chains of 1,049 or 1,050 flops from ``scan_in[k]``
to ``scan_out[k]``. The scan flops have only an inverting output, so each
chain inverts at every stage, and the chain order is written by the flow to
``build/flow/scan_chains.txt``. In function mode ``scan_en`` must be held at
0. The clock gates' test enable is ``scan_en``, so every register shifts.

Power
-----

On the workload run (2,048 queries at one query per 16 cycles, at TT) the
block draws 62.2 mW, of which 35.9 mW are the macros' fixed figures. This
is an estimate for the same reason as the drop.
