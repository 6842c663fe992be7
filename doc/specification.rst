Hornbill-OCC specification
==========================

Hornbill-OCC is the occupancy decoder of the perception NPU. For each voxel
query it samples three feature planes bilinearly, sums the samples into a
16-channel INT8 feature, runs a 16-16-16 MLP on it and returns the class with
the highest logit. It is hardened as one flat ASAP7 macro running at
1.125 GHz (889 ps), with nine SRAM macros and about 50,000 placed cells. The
ports, packet formats, arithmetic and reset behaviour are given in the
interface document (Hornbill-OCC interface), which is the reference for
verification. This document explains how the block is built and why it is
sized the way it is.

Data flow
---------

Queries and configuration packets arrive on the 64-bit query stream, texels
on the 128-bit texel stream, and results leave on the 64-bit result stream.

.. code-block:: text

     qry_* ──► hb_pkt_rx ──► hb_gather ──► hb_blend ──► hb_mlp ──► hb_argmax ──► hb_res_tx ──► res_*
                 │    │          ▲ 8 x 128-bit read buses        ▲ 256-bit row
                 │    └─ config ─┼───────────────────────────────┘
     tex_* ──► hb_tex_rx ──► hb_tile_buf x 2 (4 banks each)

============  ================  ====================================================  ========
Unit          Module            Job                                                   Planned
                                                                                      cells
============  ================  ====================================================  ========
Packet RX     ``hb_pkt_rx``     Query-stream skid buffer, decode, configuration        2,000
                                writes, TILE and GEOMETRY hand-off, drain before a
                                configuration change
Texel loader  ``hb_tex_rx``     Texel registers, geometry queue, texel addressing,     1,000
                                buffer state
Tile buffer   ``hb_tile_buf``   Four ``hb_sram_256x128`` banks, clock gate, own        1,500
(two)                           copy of the geometry                                  (both)
Gather        ``hb_gather``     Corner unit, 16-entry window, one-cycle grant with     7,000
                                merge, word capture
Blend         ``hb_blend``      One corner a cycle on 16 channels, exact sum,          7,000
                                scaling, rounding and saturation
MLP           ``hb_mlp``,       LANES MAC lanes in two groups, weight-row fetch,       16,000
              ``hb_mac_lane``   biases, layer-one requantization, lane clock gates
Argmax        ``hb_argmax``     Highest of 16 INT32 logits, ties to the lowest class   1,500
Result TX     ``hb_res_tx``     Result packing and output skid buffer                  300
Top           ``hornbill_occ``  Wiring, reset pipeline, scan ports
============  ================  ====================================================  ========

The planned total is about 37,000 cells after synthesis. Scan flops, the
clock tree and hold and repair buffers bring the placed count near 50,000.

Throughput and sizing
---------------------

The MLP sets the rate. With ``L = LANES / 2`` lanes in each group, a layer
of 256 MACs takes ``T = ceil(256 / L) = ceil(512 / LANES)`` cycles, and the
two layers of successive queries overlap, so the block returns one result
every ``T`` cycles.

======  =====  ====================  ==========================
LANES   T      Queries per second    Share of the need (46.1 M)
======  =====  ====================  ==========================
32      16     70.3 M                153 %
28      19     59.2 M                128 %
24      22     51.1 M                111 %
======  =====  ====================  ==========================

The need comes from the grid: 400 x 400 x 24 voxels at 12 frames per second
is 46.1 M queries per second. The gather needs 12 reads a query against four
banks a cycle, and the blend 12 cycles a query, so both have slack at any
lane count. Tile loads are hidden behind the ping-pong buffers: a 12 x 12 x
24 tile set is 819 texels with its halo, against 55,296 cycles of queries
(3,456 voxels at 16 cycles).

``LANES`` is set in ``hb_pkg``. It is 32, the most that a 256-bit weight row
can feed (16 layer-one and 16 layer-two weights of 8 bits).

Gather
------

The corner unit takes one query at a time and forms its corners plane by
plane. For plane ``p`` with coordinates ``(a, b)`` it splits each coordinate
into an integer part and a 6-bit fraction, clamps at the far edge (for
``u >= U_p - 1`` we use ``u = U_p - 2`` and ``fu = 64``), and forms the four
corners ``(u, v)``, ``(u+1, v)``, ``(u, v+1)`` and ``(u+1, v+1)``. Because
the bank is ``{v[0], u[0]}``, the four corners of one plane always land in
four different banks. Without the clamp, a coordinate at the last texel
would put two corners in one bank (design review DR-5). The weights are the
exact 13-bit products of the two factors.

The window holds 16 pending reads as four per-bank queues of four entries,
organized as four plane slots. A plane's four corners enter together, one
in each queue. Each entry keeps its word, weight, a pending bit, a captured
word and its same-word bits, which are set when the entry is allocated
against every pending entry of the same bank, buffer and word. The buffer
and the tag are kept once for each plane slot.

Each cycle every bank grants its oldest pending entry. The granted word
retires the winner and every entry in its same-word row, and the pending
mask is updated for the next cycle. This is the loop that sets the clock:
an oldest-first pick over four entries, an OR of one row and a mask update,
followed by the bank address mux and the wire to the SRAM. The SRAM's read
is registered, so the word returns in the next cycle. It passes the pair's
2:1 buffer mux and is captured into every entry that the grant retired.
The blend takes one entry a cycle in query order (plane 0, 1, 2 and banks 0
to 3 within a plane). A plane slot is freed when its last corner moves to
the gather's output register.

Note that the merge does not fire in this design. The corner unit enters
one plane a cycle, so each bank queue gets at most one new entry a cycle,
and every bank grants every cycle, so no bank ever holds two pending
entries. The merge logic is kept as specified, and it would serve if a later
change let reads wait (design review G-1).

The gather tells the loader which buffers are still in use. A buffer counts
as busy while any query bound to it, from the moment the corner unit accepts
it, still has a read that has not been granted. The same signal enables the
buffer's clock gate.

Blend
-----

The blend multiplies each of the 16 signed channels of a corner by its
unsigned weight and adds the product into a 22-bit signed accumulator per
channel. The largest sum is 3 x 4096 x 128 = 1,572,864, which fits in 22
bits. After the twelfth corner the sum is divided by 4096 with round half to
even and saturated to INT8. That takes 12 cycles a query, and the result
waits in an output register so that the next query's corners can start at
once.

MLP
---

The lanes form two groups of ``L`` lanes. The first group runs layer one of
query ``n`` while the second runs layer two of query ``n - 1``, in slots of
``T`` cycles. Each layer keeps 16 INT32 accumulators, which start from the
bias. The lanes take the MACs in input-major order, so at 32 lanes lane
``j`` multiplies input ``i`` by ``W[j][i]`` in cycle ``i`` of the slot. Below
32 lanes the products are rotated onto the accumulators.

Each cycle one 256-bit row is read from the weight macro, registered, and
sent to every lane. A row holds ``L`` layer-one and ``L`` layer-two weights.
Layer one's sums are shifted right by the configured shift with round half
to even, then ReLU and saturation give the hidden vector, which is
registered. That step does not fit in the cycle of a MAC (design review
DR-2), so layer two runs two cycles behind layer one, and the row layout
carries the offset. The layout is given in the interface document.

When a finished query's logits cannot be handed to the argmax, the MLP
stalls. The slot counter, the captured row and the accumulators freeze, and
the weight macro reads the row on its output again, because its read is
registered and a frozen address alone would lose a row (design review
DR-3).

The INT32 accumulators and the argmax compares are the widest carry chains
in the block. Their structures were chosen with "Lecture 4: Adders"
(Stanford Computer Systems Laboratory). The accumulators add through a
Han-Carlson prefix adder (sections "Sparse Trees" and "Full vs. Sparse
Trees"), which halves the wires and cells of a full Kogge-Stone tree for
one more level. The argmax compare needs only the carry out of a
subtraction, so it is the generate and propagate tree alone, without the
carry-down tree (sections "Tree Logic For Logarithm Time Adders" and "Tree
Adders: Radix 2"). The glitch activity that unbalanced arrival
times cause in the lanes is discussed in "An Active Glitch Elimination
Technique for FPGAs" (Lamoureux, Lemieux and Wilton), and is the reason the
products are registered before they enter the accumulators.

Argmax and result
-----------------

The argmax compares the 16 signed logits and keeps the lowest class on a
tie. The result sender packs ``{tag, 12 zero bits, class, logit}`` and keeps
``res_valid`` and ``res_data`` in registers behind a skid buffer. In the
ECO 1 configurations the lowest of the zero bits carries a tie flag (see
Functional ECO 1 below).

Memories
--------

=====================  ===================  =====  ==============  ==========================
Instance               Macro                Count  Size (um)       Use
=====================  ===================  =====  ==============  ==========================
``u_buf0.u_bank*``,    ``fakeram_256x128``  8      16.72 x 84.0    Tile banks, one texel
``u_buf1.u_bank*``                                                 (16 INT8 channels) a word
``u_mlp.u_weights``    ``fakeram7_64x256``  1      33.25 x 46.8    MLP weight rows
=====================  ===================  =====  ==============  ==========================

Both macros are single-port with a registered read. Their only Liberty view
is typical, with 218 ps from clock to output, so timing adds a 10% derate
and counts 240 ps. All their pins are on the left edge on M4. The kit has no
usable model of either (the tile bank's ORs writes and the weight macro's is
empty), so the project has its own behavioural models. Like the kit's, they
drive X on the read data after a cycle without an access, and no logic
relies on the output holding. The bank wrapper asserts that a read and a
write never meet.

Each bank holds ``base_p + ceil(U_p / 2) ceil(V_p / 2)`` words of each plane.
A 12 x 12 x 24 tile needs 13 x 13, 13 x 25 and 13 x 25 texels, which is 49 +
91 + 91 = 231 of the 256 words in the fullest bank.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, named ``core_clk`` in the constraints. The
modes are ``func`` (``scan_en`` held at 0, 889 ps) and ``shift`` (10 ns,
``scan_en`` free with half the period outside; held at 1 up to release
1.3, under which the timer left the registers behind the clock gates
unclocked). Scan is full, with eight chains stitched by location
after global placement.

The reset is synchronous. ``rst_n`` passes two registers before it reaches
the logic, which gives the reset net a whole cycle to fan out to about 7,500
flops. Every clock gate's enable is forced on while the logic is in reset,
so one cycle of internal reset clears every register, and the minimum reset
length is one cycle of ``rst_n``. The ready and valid outputs are ANDed with
the internal reset, so they are low whenever the logic behind them is in
reset.

Every gated clock comes from ``hb_clock_gate``, an ICG cell whose test
enable is ``scan_en``. Each tile buffer is gated off when it is neither
loading nor read, each lane group when its slot holds no query, and the
accumulators and row register when the MLP stalls.

Timing budget
-------------

At the SS corner (0.63 V, 100 C) a cycle is 889 ps, less 27 ps of setup
uncertainty and 5% OCV. The paths we expect to bind are listed below.

====================================  =============================================
Path                                  Budget
====================================  =============================================
Grant to bank address                 About 450 ps: pick, mux, wire to the bank
                                      channel and the SRAM's setup
Bank read to capture                  240 ps clock to output, the 128-bit bus
                                      from the channel and the 2:1 mux
Weight row to lanes                   Registered row, fanned out to 32 lanes
Texel and query inputs                445 and 355 ps arrive outside, so inputs go
                                      straight into registers (the query stream's
                                      skid buffer, the loader's write registers)
Result outputs                        400 ps outside, so ``res_*`` come from
                                      registers
====================================  =============================================

Floorplan and power
-------------------

The outline is a rectangle of about 1.6:1 with the long side east-west, at
56% utilization at floorplan (standard cells and macros over the core area).
The macros take 8 x 16.72 x 84.0 + 33.25 x 46.8 = 12,792 um2. With about
7,500 um2 of cells the core is near 240 x 150 um. The outline was frozen at
RTL freeze: the frozen netlist's 6,301 um2 of cells and taps with the
macros at 56% give a core of 232.794 x 145.530 um and, with a 2.16 um
margin, a die of 237.114 x 149.850 um (1.58:1). The channels between the
banks of a pair are about 19 um wide and the middle channel about 22.8 um.

The eight tile banks stand in a row along the north edge as four facing
pairs: bank ``k`` of buffer 0 mirrored, a channel, and bank ``k`` of buffer
1, so that their pins face the channel. Each channel holds its pair's hold
buffers and 2:1 read mux and sends one 128-bit bus south. A channel in the
middle of the bank row takes the query and texel pins and holds the packet
front end and the loader. The gather and blend lie in the logic strip under
the middle of the bank row, where the read buses meet. The MLP lies east of
them, with the weight macro in the south-east corner at R0 or MX (never MY,
which would turn its pins to the core edge; design review DR-7), and a
pin-access channel on its west side. The argmax and result sender sit on
the south edge under the MLP beside the result pins. The scan pins are on
the west edge.

Signals use M1 to M7. The supply straps are on M8 and M9 over the
standard-cell rails, with via stacks down to the rails and to the macros'
M4 supply pins, and the block's supply pins are its M9 straps. For IR
analysis each tile bank draws 2.0 mW and the weight macro 2.5 mW, and the
static drop must stay within 3% per rail.

Speed grade at 1.25 GHz
-----------------------

The same RTL, testbench, floorplan, die, macro places and pins are closed a
second time at 800 ps at SS for a faster NPU top, with the same 27 ps setup
and 8 ps hold uncertainty, 5% OCV and port budgets in absolute ps. The grade
is its own sign-off configuration (``signoff/hornbill_occ_1250.toml``), with
its own mode SDC files in ``constraints/1250`` and its settings, by stage,
in ``flow/settings_1250.tcl``, which is read after the 1.125 GHz settings.
``make GRADE=1250`` builds it in ``build/1250``.

Where the 89 ps come from. At 889 ps the worst path, from the gather's
corner register into a blend product, kept 40 ps through LVT logic and RVT
scan flops, and SLVT was 6.3% of the cells against a cap of 32%. Taking
89 ps off every path, the plan was judged on trial placements at 800 ps,
whose worst paths name the classes that bind (the grade's run record,
Trial placements at 800 ps):

======================================  =======================================================
Trial at 800 ps                          Worst paths at placement (SS, ideal clock)
======================================  =======================================================
Release 1.0's settings: synthesis       -43.6 ps: the lanes' 8 x 8 multipliers, from the
120 ps inside the clock, the router's   operand register through a 20-load LVT buffer and a
default price of speed                  ripple of MAJx2 cells into ``product[14]``; -20.8 ps:
                                        ``tex_valid`` into the loader's word registers. The
                                        repair stopped with 152% of the cells' area still free,
                                        pricing 1% of the period at 2.5% of area.
Price of speed 20 (1% of the period     -2.0 ps, on the blend's products.
worth up to 20% of area)
The grade's own flow, ``scan_en``       The ``scan_en`` tree into 8,400 SE pins missed by
given half the period in the flow SDC   104 ps, and the repair took the whole clock as out of
                                        reach, leaving the loader's geometry arithmetic
                                        (``queue_head`` to ``geom_load_data[63]``) at -37 ps.
``scan_en`` given the whole period      +5.5 ps (``tex_valid`` into ``u_tex_rx.v``), +13.3 ps
in the flow SDC                         between registers (the blend's products).
======================================  =======================================================

The plan that follows, part by part:

- Synthesis aims at the new period with the same 120 ps inside it and the
  same leakage price. Its estimate misses 800 ps by 51 ps on the reset
  register's path to ``tex_ready``, as at 889 ps, and it puts 21.4% of the
  cells on SLVT (16.6% at 889 ps). Layout's repair then moves cells back
  to LVT and RVT wherever slack allows.
- Threshold assignment under the cap. Setup repair in every stage may swap
  any cell to any threshold but the scan flops (which keep synthesis'
  flavour) and the SRAM launch flops (LVT, below), and the SLVT share is
  measured on the final netlist by ``scripts/vt_share.py``.
- Sizing. The repair's price of speed is raised from the router's default
  to 20 in every stage that repairs (``repair_area_per_period``), with the
  ends within reach closed as well (``repair_close_reachable``). The flow
  SDC gives ``scan_en`` the whole period: sign-off holds it at 0 in the
  function mode, so its path to the SE pins is timed only in the shift mode
  at 10 ns (from release 1.3.1; both modes held it up to release 1.3), and
  with half the period it made the repair give up on the clock.
- SRAM paths and their early clock. The SRAM clocks keep their 30 ps lead
  on the mean register arrival. In release 1.0 the worst SRAM input kept
  158.8 ps of setup at SS, so about 70 ps were left at 800 ps, and the plan
  took about 50 ps on the bank write side. The launch flops of the SRAM address, data and enable paths are
  LVT (``sram_launch_flavour``), since an SLVT flop launches earlier and
  needs more hold time (design review DR-11), and every hold buffer in
  front of an SRAM input is the smallest SLVT buffer, which costs the
  least setup per ps of hold (``sram_hold_buffer``).
- Port paths. Every stream port goes straight into or out of a register,
  and the budgets count from the mean clock arrival at the registers, so
  an output has 328 ps (``tex_ready``), 373 ps (``res_*``) or 418 ps
  (``qry_ready``) and an input 328 ps (texel stream) or 418 ps (query
  stream), setup included (design review DR-9). Release 1.0's outputs took
  about 200 to 245 ps, so ``tex_ready`` has the least in hand.
- Hold at FF. SLVT flops launch earlier and need more hold time, so a pair
  of swapped flops loses about 18 ps. Hold is repaired after the tree, on
  global routes and in the ECO, whose floor rises from 5 to 10 ps
  (``eco_hold_floor``), because a top timed flat can read a block's hold
  4 to 6 ps worse than the block alone, and sign-off read 4.8 ps with the
  floor of 5 ps.

At sign-off (run ``grade_signoff``) the classes that bind are the blend's
products between registers (setup +46.7 ps at SS, from the gather's corner
register), ``qry_ready`` among the outputs (+123.7 ps of its 418 ps) and
the texel input among the inputs (+51.0 ps of 328 ps), the bank address
path among the SRAM inputs (+92.9 ps at SS, an estimate), and hold at FF
between neighbouring scan flops (+15.0 ps). SLVT is 14.9% of the final
netlist's cells.

Functional ECO 1: tie flag
--------------------------

ECO 1 puts a tie flag in bit 36 of the result. The bit is 1 when at least
one other class has exactly the winning logit, as the interface document
gives it. The class, the logit, the latency, the rate, the handshakes and
the reset stay as they were, and bits 47:37 stay zero. Releases 1.0 and 1.1
drive bit 36 at 0.

The change is made as a functional ECO on the signed-off layout of each
grade, so that both keep their die, pins and macro places:

==========================  =========  ============================================
Configuration               Clock      Start layout
==========================  =========  ============================================
``hornbill_occ_eco1``       1.125 GHz  Release 1.0 (``hornbill_occ``)
``hornbill_occ_1250_eco1``  1.25 GHz   Release 1.1's grade (``hornbill_occ_1250``)
==========================  =========  ============================================

Both are planned as release 1.2. The released RTL, testbench, model and
vectors are not touched, so releases 1.0 and 1.1 still rebuild as they
were. The changes are patches in ``eco/``, which make applies to a copy in
``build/eco1/src`` (``make ECO=eco1`` and ``make GRADE=1250 ECO=eco1``).
Each configuration has the limits of its base, a [frozen] table that keeps
the start layout's placement, ports, pins, pin order and outline, and the
ECO's own goals (no start cell moved or resized, at most 1,500 cells added).

**Tie logic.** The tie flag is formed in the argmax tree. Each of the 15
compares now also reports whether its two inputs are equal, and each node
passes on

    ``tie = equal | (upper ? tie of the upper side : tie of the lower side)``

where ``upper`` is the compare's greater output. At a pair both sides' ties
are 0. Two classes that share the maximum meet at one node with equal
inputs, and every node above keeps that side, so the flag reaches the
output. A tie on a side that loses is dropped with it. With class 0 at 100
and classes 2 and 3 at 50, pair 1 sees equal inputs, but the level-2 node
keeps class 0's side and the flag ends at 0.

**Equality from the compare.** ``hb_compare`` finds greater-than as the
carry out of a radix-2 prefix tree ("Lecture 4: Adders", Stanford Computer
Systems Laboratory, sections "Tree Logic For Logarithm Time Adders" and
"Tree Adders: Radix 2"). Its operands are
``augend = {~candidate[31], candidate[30:0]}`` and
``addend = {incumbent[31], ~incumbent[30:0]}``, with the bit propagate
``p_i = augend_i | addend_i`` and generate ``g_i = augend_i & addend_i``.
Exactly one operand is inverted at every bit, so the two words agree at
bit ``i`` when ``p_i & ~g_i``. If every bit propagates, any generate carries
out to the top, so the words are equal exactly when all 32 propagates are 1
and greater is 0. The tree already holds the group propagates, and the
equality takes them with a few more gates:

    ``equal = propagate_16 & propagate_8[1] & propagate_4[1] & propagate_2[1] & propagate_1[1] & p_0 & ~greater``

Each node's equal arrives one gate after its greater. The tie into the
candidate register ends two gates after the level-2 compare's select, the
same depth as the class bits, and ``arg_tie`` ends two gates after the
final compare.

**New registers.** Each tie flop shares its partner's load enable, which
keeps the flag aligned with its result through the candidate, output and
skid registers. The partner also gives the flop its leaf clock and its place
in the scan chain.

=================  =====  ==========================  ==============================  =============
Register           Flops  Partner                     Load enable                     Reset
=================  =====  ==========================  ==============================  =============
``quad_tie[3:0]``  4      ``quad_class``,             ``logit_valid && logit_ready``  None
                          ``quad_logit``
``arg_tie``        1      ``arg_class``,              ``arg_load``                    None
                          ``arg_logit``
``out_tie``        1      ``out_result``              That of ``out_result``          Cleared
``skid_tie``       1      ``skid_result``             That of ``skid_result``         None
=================  =====  ==========================  ==============================  =============

``out_tie`` drives ``res_data[36]`` through an inverter and the bit's
existing output buffer, so it is a port register like ``out_result``. The
full synthesis of the patched RTL at 1.125 GHz has 43,494 cells (run
``eco1_signoff``, figure ``synth_cells``) against the released RTL's
43,360 (134 more).

**Why not an XNOR detector at each node.** Our first form compared the two
inputs of every node with a 32-bit XNOR detector. A trial ECO built from it
(run ``eco1_trial_xnor``, on the 1.125 GHz layout) needed 868 logic cells
and tapped 1,536 existing nets. Many of those are flop outputs with an x1
driver. The added pin and wire (up to about 7 fF) took existing argmax
paths from about +60 ps to -49 ps at SS, and the new ``arg_tie`` path ended
at -99.9 ps. The equality from the propagate tree taps far fewer nets, most
of them inside the compare trees. The figures below are the flow's timing
after the ECO route and after the repair. The sign-off figures of both
configurations are in the ECO's run record.

===================  =========  =========  ===========  ===============  ================  ==========
Run                  Layout     Form       Logic cells  Setup at SS      Setup at SS       Hold at FF
                                                        after the route  after the repair
===================  =========  =========  ===========  ===============  ================  ==========
``eco1_trial_xnor``  1.125 GHz  XNOR       868          -99.9 ps
``eco1_trial``       1.125 GHz  Propagate  200          -33.9 ps         +20.8 ps          13.0 ps
``eco1_1250_trial``  1.25 GHz   Propagate  230          -14.4 ps         +15.2 ps          12.7 ps
===================  =========  =========  ===========  ===============  ================  ==========

Both propagate-tree patches add 7 flops. In run ``eco1_trial`` the patch
taps 390 start nets, and its one failing endpoint after the route was
``quad_tie[1]``, at the end of a long wire from a new AO32x1. The repair
closed it by sizing new cells alone.

**How the ECO is made.** The ECO is a script on the routed database of the
base, in four steps:

1. ``scripts/eco_patch.py`` compares the full synthesis of the patched RTL
   with the signed-off netlist by simulating both on the same register
   values. The logit words are drawn from small pools, so that equal words
   are common. It walks back from each new register and keeps only the
   logic that the signed-off netlist lacks.
2. ``flow/eco1.tcl`` removes the fill cells (the finish stage puts them
   back) and places the new cells in free sites next to their nets, with
   every start cell locked. Each new flop is clocked from the leaf clock net
   of the nearest flop of its partner register (``out_result`` for
   ``out_tie``) and goes into that flop's scan chain just ahead of it.
   ``res_data[36]`` keeps its output buffer, whose input moves from the
   tie-low cell to the new logic. In both layouts that tie-low cell also
   drives bits 47:37, so it stays (design review DR-16).
3. Only the nets that the edits touched are routed again.
4. ``flow/eco1_repair.tcl`` sets every start cell dont_touch and repairs
   setup by sizing the new cells. It adds hold buffers only if hold fails.

Both scripts check that no start cell moved or was resized, and sign-off
checks it again with the goals ``cells_moved`` and ``cells_resized`` at 0.
With seven more flops the chains of the 1.125 GHz ECO layout hold 1050,
1050, 1050, 1049, 1051, 1054, 1050 and 1051 flops, against 1049 or 1050 in
the base (the ECO's run record, Sign-off of the ECO layouts).

Compact derivative at 70% utilization
-------------------------------------

``hornbill_occ_compact`` is the 1.125 GHz design with release 1.2's function
(the tie flag of ECO 1) laid out anew in a smaller outline, to cut die cost.
It is a new layout, not an ECO: a full synthesis of the patched RTL (the
patches in ``eco/`` applied to ``build/eco1/src``, as the ECO configurations
build it) goes through every stage of the flow on its own floorplan. The
clock, modes, uncertainties, OCV, port budgets, layers, IR-drop limit, SLVT
cap, lane count and throughput are those of the 1.125 GHz design, so the
derivative reads its mode SDC files. Its limits (``hornbill_occ_compact``)
are those of ``hornbill_occ_eco1`` with a die of at most 28,700 um2.
``make VARIANT=compact`` builds it in ``build/compact``, with its settings in
``flow/settings_compact.tcl``, read after ``flow/settings.tcl`` as a grade's
are. Every flow change it needs is a setting whose default leaves the four
released layouts as they were.

**Outline.** The core is sized at 70% by the floorplan stage's own count
(standard cells and macros over the core area), from the patched netlist's
area, not release 1.0's:

=========================================  ===============  ===============
Figure                                     Release 1.0      Derivative
=========================================  ===============  ===============
Cells of the synthesized netlist           6,171.5 um2      6,178.6 um2
Macros (8 x 16.72 x 84.0 + 33.25 x 46.8)   12,791.9 um2     12,791.9 um2
Core (um)                                  232.794 x        202.608 x
                                           145.530          133.650
Core ratio                                 1.60             1.516
Utilization at floorplan                   56.0%            70.1%
Die (um, 2.16 um margin)                   237.114 x        206.928 x
                                           149.850          137.970
Die area                                   35,531.5 um2     28,549.9 um2
=========================================  ===============  ===============

(6,178.6 + 12,791.9) / 0.70 gives a core of 27,101 um2, and the ratio of
1.515 then gives 202.608 x 133.650 um on the site and row grid, 70.1%. The
die is 19.6% smaller than release 1.0's and 150 um2 inside the goal. The
height is set by the macros: the weight macro (46.8 um) fits under the east
bank column (84.0 um) only when the core is at least 130.8 um tall plus the
gap between them. At a core ratio of 1.55 that gap is 1.5 um, at 1.50 it is
3.7 um, and at 1.515 it is 2.83 um (design review DR-21). The floorplan
stage fails a core ratio outside 1.50 to 1.55, and the floorplan check holds
it again.

**Macros and channels.** The bank row keeps release 1.0's order along the
north edge, four facing pairs with the outer banks flush with the core's
sides. The 133.76 um of banks leave 68.74 um of the width. The middle
channel is 18.40 um (``middle_channel_width``), at least the 18.3 um that a
14 um row and two halos need, because the packet front end and the loader
belong beside the stream pins (DR-19). Each pair channel gets the rest,
12.59 um, with rows of 8.26 um. Every channel keeps its rows, the east
pair's too, since the weight macro lies wholly under that channel (DR-18).
Rows that short get no tap from the tap spacing, but the end caps of every
row are tap cells, so each channel row has a tap at both ends. The weight
macro stands in the south-east corner at R0 with its pins facing west
across its 5.4 um pin-access channel (DR-7, DR-21).

**Pins.** Every edge keeps release 1.0's pins in their order and at their
spacing (``pin_order_reference``), at new places, so the top's routing to
the slot keeps its shape:

- North: the 199 stream pins on M5, centred on the middle channel, from
  92.12 to 114.78 um. The span of 22.7 um is wider than the channel, so 33
  pins stand over the two neighbouring banks (10 west, 23 east), which block
  only M1 to M4.
- South: the 66 result pins on M5, centred between the die's middle and the
  weight macro's pin-access channel, under the MLP and argmax.
- West: the 17 scan pins on M4 between the core's bottom and the bank row,
  their spacing scaled by 0.804 to fit the lower strip.

**Where the cells go.** About 6,800 um2 of cells at global placement share
11,671 um2 of free rows, 3,945 um2 of them in the channels. Global
placement's target density is set from this count: the cells' share of the
free rows (58.2%) plus 0.05 for what repair and the tree add later (about
9% of the area), 0.63 in all, against release 1.0's 0.60 on 39% (DR-20). The
plan put the units by data flow: the front ends in the middle channel, each
bank queue of the gather with its word capture beside the pair that it
reads, the gather and blend under the middle of the bank row, the MLP east
of them and the argmax and result sender on the south edge. Placement
regions that hold units to those places were judged at global route and
made congestion worse (the derivative's run record, Floorplans at 70%):
the bank queues in their channels drew long wires from the narrow channels
to the blend and the corner unit (1,966 edges over capacity), the front
ends in the middle channel crowded the pin entry (1,450 over and -120 ps),
and the blend under the middle of the bank row gave 26 over. The layout
therefore leaves the units to timing-driven placement at that density,
with only the read muxes held in their channels. Run ``compact_route``
placed them as below:

======================  ============================  ============================
Unit                    Planned place                 Placed (run ``compact_route``)
======================  ============================  ============================
Read muxes              Their pair's channel          Their pair's channel (all
                                                      512 cells)
Bank queues             Beside their pair channels    Queues 0 and 1 under pair 1
                                                      and in its channel, queues 2
                                                      and 3 in and under the middle
                                                      channel
Gather corner unit      Under the middle              Upper middle channel and
                                                      strip
Blend                   Under the middle              West end of the strip and
                                                      pair 0's channel
MLP                     East of gather and blend      Along the south of the strip,
                                                      layer two east by the weight
                                                      macro
Argmax, result sender   South edge under the MLP      South edge, x 130 to 142 um,
                                                      over the result pins
Front ends              Middle channel                Texel loader at the top of
                                                      pair 2's channel, packet
                                                      front end east in the strip
======================  ============================  ============================

The channels' rows end up 55% to 62% full, against 39% on average in
release 1.0.

**Power grid.** The grid keeps release 1.0's form (M1 and M2 rails, M9
straps as the block's supply pins with two-column stacks, an M8 mesh), with
the strap pitch tightened from 10.8 to 8.1 um across the core, because the
same logic power now runs on about 60% of the row area of the logic strip
and channels. The plan
expected the drop on VSS to rise from 1.93% to about 2.6% at the old pitch,
and the rail drop falls with the square of the distance between stacks. The
gap of 2.83 um between the weight macro and the east bank column is too
small for rows, so nothing joined that column to the rest of the grid: the
M8 mesh stops at the macros, and pdngen's connectivity check failed on VSS
(PSM-0069) with the column cut off. The mesh's VDD and VSS straps therefore
run as a pair four rows apart, and one pair lies in the middle of that gap,
found from the two macros (``mesh_gap_rows``). The macro grids keep no halo
on the edges that face the gap, so that pair crosses the whole core. M8
carries no signals, so the paired straps cost no routing. The sign-off's
static drop (run ``compact_signoff``) is 0.94% on VDD and 0.90% on VSS,
against release 1.0's 1.28% and 1.93% (estimates, on the SRAMs' fixed
powers).

**Routing.** Over the banks M6 is the only horizontal signal layer, and the
macro grids' stack pads on every supply bar are already out of its
capacity there, so the global route's 0.20 reserve counted them twice at
the banks' corners. M6 keeps a reserve of 0.15 (``route_layer_adjustments``).
Where the channel rows are full, the legaliser pushed two returned read-mux
cells just below their channel, so the placement stage returns the cells
astray a second time, 3 um up the channel, and legalises again. The
released layouts have no cell astray and are unchanged.

Verification
------------

A Python reference model (``model/hornbill_occ_model.py``) implements the
interface document at the level of the streams and writes the vectors in
``tests/cases``. The self-checking testbench (``tb/``) has its own model,
written from the interface document, and runs the workload and the directed
cases listed in the design review table. The workload run measures the query
interval and gives the activity for power. The ECO 1 configurations run the
same bench from the patched copy, in which both models have the tie rule and
the bench adds directed tie cases.
