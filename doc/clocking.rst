Clocking
========

Hornbill-OCC has one clock, ``core_clk``, which enters on the ``clk`` pin in
the middle of the north edge. It runs at 889 ps in the function mode and at
10 ns in scan shift, over the same tree. Every register, clock gate and SRAM
hangs on that one tree, and the reset is synchronous, so there is no other
clock network to build or balance.

Tree structure
--------------

The tree is built once the cells are placed (``flow/cts.tcl``). It uses LVT
buffers from ``BUFx4`` to ``BUFx16f`` with a ``BUFx24`` at the root, and each
leaf buffer drives at most 24 clock pins within 40 um. Trunk nets are routed
on M4 to M7 and leaf nets on M2 to M7. We estimate clock wires with M5's
values (19 ohm/um) rather than the platform's clock average (51 ohm/um),
because the trunks are routed on M5 and above, and the average would make
them look slower than they are.

Clock gates
-----------

Every gated clock comes from an ``hb_clock_gate``, an ICG whose test enable
is ``scan_en``, so every gate is open during shift. The tree builder treats
the gates as part of the tree and balances the branch behind each one
against the free registers.

==============================================  ==============================================
Gate                                            Drives
==============================================  ==============================================
``u_buf0.u_clock_gate``                         the four banks of tile buffer 0, nothing else
``u_buf1.u_clock_gate``                         the four banks of tile buffer 1, nothing else
``u_mlp.u_row_one_gate``, ``u_row_two_gate``    the captured weight row of each layer
``u_mlp.u_lane_one_gate``, ``u_lane_two_gate``  the MAC lanes of each group
``u_mlp.u_sum_one_gate``, ``u_sum_two_gate``    the accumulators of each layer
``u_mlp.u_feature_gate``                        the feature register
``u_mlp.u_hidden_gate``                         the hidden vector register
``u_mlp.bias_layer[*].bias_word[*].u_gate``     one bias word each, 32 in all
==============================================  ==============================================

SRAM clocks
-----------

The SRAM clock pins are sinks of the register tree. Left alone, the builder
would clock an SRAM that shares its net with registers well before them, as
a branch of its own, so the weight SRAM's pin is taken off the tree before
it is built. Once the tree stands, the pin gets a buffer of its own (its pin
loads 25 fF, as much as sixty flops), hung on the net that feeds the nearest
leaf buffer or on a net further up that path. The script tries each such net
with each buffer size and keeps the pair whose edge lands closest to the
aim. Pairs that leave more than 45 ps of slew on the pin at the slow corner
are passed over, because a BUFx4 can hit the aim while driving the pin at
66 ps, far above the leaves and too close to the sign-off limit below.

The tile banks sit behind gates that drive nothing but SRAMs, so they stay
on their nets while the tree is built, and each gate gets a subtree of its
own. Afterwards the gate's clock pin is moved up the tree, one buffer level
at a time (some 30 ps a level), to where its four banks land closest to the
aim on average.

The aim is 30 ps ahead of the mean register arrival at the slow corner, on
purpose. Every SRAM input asks 50 ps of hold at every corner, and there are
about 1,370 of them (eight banks of 138 inputs and 264 on the weight SRAM).
A scan flop's clock to output at the fast corner is about 40 ps, so with the
8 ps hold uncertainty an input fed straight from a flop falls some 17 ps
short when the clocks are level. Clocking the SRAM early closes part of
that gap with no buffer on the input, and hold repair buffers the rest in
the channels beside the banks. The lead shrinks to roughly half at the fast
corner, where the whole tree is faster. The tile banks' lead depends on
where the builder put their gate, because the gate moves in whole levels
and only while its enables keep their margin. On the released layout the
banks of buffer 0 lead the mean by 12.8 to 17.6 ps and those of buffer 1 by
11.6 to 17.6 ps at the slow corner (Measured tree), 12.4 to 18.4 ps short
of the aim.

The lead comes out of the paths into the SRAMs. The longest of them takes
about 615 ps at the slow corner, so with the SRAM's 50 ps setup, 27 ps of
setup uncertainty and the lead it still keeps about 140 ps in hand. The
read paths out of the SRAMs gain the lead and keep over 250 ps.

Timing after the tree
---------------------

The port budgets count from the mean clock arrival at the registers, so once
the tree stands the flow SDC is read again with ``::clock_tree_built`` set,
and every port delay then refers to the register closest to that mean. Setup
and hold are then repaired at the slow and fast corners together, with 5%
OCV and the 27 ps setup and 8 ps hold uncertainty from the SDC.

The estimates before routing read hold optimistically, so the hold margin
shrinks from stage to stage as the wires become real.

==========================  =============  ============
Stage                       Setup margin   Hold margin
==========================  =============  ============
After the tree (placed)     10 ps          15 ps
On global routes            5 ps           10 ps
ECO on extracted wires      0 ps           8 ps, run when hold is under 5 ps
==========================  =============  ============

Limits on the tree
------------------

Sign-off holds each register on a port path to within 44 ps of the mean
arrival (5% of 889 ps, which is more than the 30 ps floor) at every corner,
and the clock slew at register pins to 60 ps at the typical corner. We keep
the register skew well inside the first limit, so that the port registers
need no placement of their own. The builder aims the leaves at about 38 ps
of slew at the slow corner, which leaves room at the typical one.

``scripts/clock_report.tcl`` measures a saved stage. For the slow and fast
corners it gives the insertion delay (least, mean and largest arrival at the
register clock pins), the register skew, how far the farthest port register
lies from the mean, and each SRAM's arrival against the mean. Clock gates
and SRAMs are left out of the register figures, as they are in the port
budgets. The script stops with an error when a clock pin has no arrival, an
SRAM is not on the clock, or the report cannot be written.

The SRAMs have only a typical Liberty view, which the SDC derates by 10% on
both sides. Every figure on an SRAM path is therefore an estimate.

Measured tree
-------------

These figures come from ``scripts/clock_report.tcl`` on the routed and
extracted layout of release 1.3.1 (stage ``6_final``, whose DEF equals the
release's byte for byte), as run ``docs_1.3.1`` wrote it to
``build/flow/reports/6_final_clock.rpt``.

=====================================  ================  ==============
Figure                                 Slow corner       Fast corner
=====================================  ================  ==============
Insertion delay, least to largest      227.7-249.3 ps    135.8-155.9 ps
Mean insertion delay                   237.7 ps          146.4 ps
Register skew                          21.6 ps           20.1 ps
Farthest port register from the mean   10.0 ps           9.5 ps
Tile banks against the mean            -11.6..-17.6 ps   -3.8..-6.3 ps
Weight SRAM against the mean           -29.7 ps          -19.1 ps
=====================================  ================  ==============

The SRAM rows rest on the SRAMs' typical-only views and are estimates. The
largest clock slew at a register or SRAM pin is 44.4 ps, the largest over
the corners, and none of the 481 port registers lies more than 10.0 ps from
the mean at either corner. The sign-off's clock check, with its own
extraction and count of 496 port registers, finds the farthest 9.9 ps from
the mean at SS and 11.3 ps at FF in function mode, against its limit of
44.45 ps, so a top should budget the block's port registers at 11.3 ps.
