Hornbill-OCC interface
======================

Hornbill-OCC answers voxel occupancy queries. The host loads a tile set of
three feature planes over the texel stream, writes the MLP configuration
and the tile geometry over the query stream, and then sends queries on the
same stream. For each query the block samples the top, front and side planes
bilinearly, sums the samples, runs a 16-16-16 MLP and returns the class with
the highest logit on the result stream. Everything that a testbench needs to
predict the block's outputs is given here. The internal structure is in the
specification.

There is one clock. ``LANES`` is 32 in this release, so a query takes
``T = ceil(512 / LANES) = 16`` cycles of the MLP.

Ports
-----

===============  ===  =====  ===========================================================
Port             Dir  Width  Meaning
===============  ===  =====  ===========================================================
``clk``          in   1      Core clock, 1.125 GHz in function mode, 100 MHz in scan shift
``rst_n``        in   1      Synchronous reset, active low
``qry_valid``    in   1      Query stream valid
``qry_ready``    out  1      Query stream ready
``qry_data``     in   64     Query or configuration packet
``tex_valid``    in   1      Texel stream valid
``tex_ready``    out  1      Texel stream ready
``tex_data``     in   128    One texel, channel 0 in bits 7:0, channel 15 in bits 127:120
``tex_last``     in   1      Last texel of a tile set
``res_valid``    out  1      Result stream valid
``res_ready``    in   1      Result stream ready
``res_data``     out  64     Result
``scan_en``      in   1      Scan shift enable, 0 in function mode
``scan_in``      in   8      Scan chain inputs
``scan_out``     out  8      Scan chain outputs
===============  ===  =====  ===========================================================

All three streams use the same handshake. A transfer takes place at a rising
edge of ``clk`` at which both valid and ready are high. The block's ready
outputs may fall without a transfer, and the host may drop its valid or
change its data without a transfer. Once ``res_valid`` is high it stays
high, with ``res_data`` unchanged, until the result is taken, unless a reset
starts. While ``res_valid`` is low, ``res_data`` keeps the last result
offered, except from a reset until the first result after it (Reset).

Query stream packets
--------------------

Bits 63:60 of ``qry_data`` hold the packet kind. Bits that the table does not
name are ignored.

=====  ============  ==============================================================
Kind   Name          Fields
=====  ============  ==============================================================
1      QUERY         tag 51:36, z 35:24, y 23:12, x 11:0
2      WEIGHT        row 41:36, part 34:32, data 31:0
3      BIAS          layer 36 (0 for layer one), output 35:32, value 31:0
4      SHIFT         shift 4:0
5      GEOMETRY      U0 6:0, V0 13:7, U1 20:14, V1 27:21, U2 34:28, V2 41:35
6      TILE          none
other  (unknown)     none; the packet is taken and dropped
=====  ============  ==============================================================

Coordinates are unsigned with 6 fractional bits, so x = 0x0A0 is 2.5 texels.
Plane 0 (top) is sampled at (x, y), plane 1 (front) at (x, z) and plane 2
(side) at (y, z). In the formulas below a plane's first coordinate is ``a``
and its extent ``U_p``, its second ``b`` and ``V_p``.

Packets are handled strictly in arrival order. A packet that has to wait
is still taken. The port takes one more packet behind it and then holds
``qry_ready`` low until the waiting packet has been handled, and every
later packet waits. ``qry_ready`` is low only then.

============  ==================================================================
Packet        Waits until
============  ==================================================================
QUERY         the current read buffer holds a closed tile set, and the gather
              can take a query
WEIGHT        every earlier query has left the MLP
BIAS          every earlier query has left the MLP
SHIFT         every earlier query has left the MLP
GEOMETRY      the two-entry geometry queue has room
TILE          the current read buffer holds a closed tile set
unknown       nothing
============  ==================================================================

A query that has left the MLP has its logits computed, so every query before
a WEIGHT, BIAS or SHIFT packet uses the old configuration and every query
after it the new one.

**WEIGHT.** A weight row is 256 bits, sent as eight 32-bit parts, part ``k``
holding row bits ``32k+31:32k``. The parts are collected in a staging
register, with a flag for each part that has arrived since the last row
write. The packet that sets the last missing flag writes the whole staging
register to the row that this packet names, and clears every flag. A part
that arrives twice replaces its earlier data. Parts may come in any order,
and the host should not interleave the parts of two rows.

**BIAS.** Sets ``B1[output]`` (layer 0) or ``B2[output]`` (layer 1), signed
32 bits.

**SHIFT.** Sets the layer-one shift ``s``, 0 to 31.

**GEOMETRY.** Gives the extents of the three planes of one tile set,
including the halo. Every extent must be 2 to 64. The tile geometry of set
``n`` is the ``n``-th GEOMETRY packet after reset.

**TILE.** Ends the current tile set on the read side. When the current read
buffer holds a closed set, the TILE packet is taken, that buffer stops taking
new queries, and later queries read the other buffer. The old buffer returns
to the loader once every read of the queries already bound to it has been
granted.

Texel stream and tile sets
--------------------------

A tile set is the texels of plane 0, then plane 1, then plane 2, each plane
row by row (``v`` from 0 to ``V_p - 1``) and within a row by ``u`` from 0 to
``U_p - 1``. The set is closed by ``tex_last`` on its last texel, whatever
the count. Texels past ``U_0 V_0 + U_1 V_1 + U_2 V_2`` are discarded, and
words that a short set does not reach keep their old contents. A query
that reads a bank word never written since power-up (a corner of weight 0
counts as read), or a weight row never written, still returns a result in
its turn, but its class and logit are undefined.

The loader fills the two tile buffers alternately, buffer 0 first after
reset. At the first texel of a set it takes the oldest entry of the
geometry queue. Outside a set it holds ``tex_ready`` low while that queue
is empty or while the next buffer is not free, and high otherwise. Once the
first texel of a set is taken, ``tex_ready`` stays high until the texel
with ``tex_last`` is taken. A buffer is free after reset and after a TILE
packet has released it as described above.

The host sends the GEOMETRY packet of set ``n`` after the TILE packet that
starts set ``n - 1`` and before the TILE packet that starts set ``n``. Set 0
starts at reset, so its GEOMETRY packet comes before the first QUERY. With
this order the ``n``-th GEOMETRY always belongs to the ``n``-th set,
however the two streams are timed against each other.

Texel ``(u, v)`` of plane ``p`` is stored in bank ``2 (v mod 2) + (u mod 2)``
at word

    ``word = (base_p + floor(v / 2) * pitch_p + floor(u / 2)) mod 256``

with ``pitch_p = ceil(U_p / 2)``, ``base_0 = 0``,
``base_1 = ceil(U_0 / 2) ceil(V_0 / 2)`` and
``base_2 = base_1 + ceil(U_1 / 2) ceil(V_1 / 2)``. A set must fit in the 256
words of a bank (``base_2 + ceil(U_2 / 2) ceil(V_2 / 2) <= 256``). A 12 x 12 x
24 tile with its halo has extents 13 x 13, 13 x 25 and 13 x 25, and uses 231
words.

Arithmetic
----------

**Corners and weights.** For each plane, with ``a`` and ``b`` its two
coordinates:

    ``u = floor(a / 64)``, ``fu = a mod 64``, and if ``u >= U_p - 1`` then
    ``u = U_p - 2`` and ``fu = 64``.

``v`` and ``fv`` follow from ``b`` and ``V_p`` in the same way. The clamp
samples the edge texel exactly and keeps the four corners in four banks.
The corners ``(u + du, v + dv)`` for ``du, dv`` in {0, 1} have the weights

    ``w = (du ? fu : 64 - fu) * (dv ? fv : 64 - fv)``

which are unsigned, 0 to 4096.

**Blend.** For each channel ``c`` the exact sum over the three planes and
their four corners

    ``S[c] = sum of w * texel[c]``  (texels are signed INT8)

lies within +-1,572,864. The feature is

    ``x[c] = sat8(rne(S[c] / 4096))``

where ``rne`` rounds to the nearest integer with ties to even and ``sat8``
clamps to -128..127. For example ``S = 6144`` (1.5) gives 2, ``S = 10240``
(2.5) gives 2 and ``S = -6144`` gives -2.

**Layer one.** For each output ``o``, in 32-bit two's complement arithmetic
that wraps,

    ``A1[o] = B1[o] + sum over i of x[i] * W1[o][i]``

and the hidden value is

    ``h[o] = min(127, max(0, rne(A1[o] / 2^s)))``

with ``rne`` as above. A shift of 0 takes ``A1[o]`` unchanged. ``W1`` and
``W2`` are signed INT8.

**Layer two.** ``A2[o] = B2[o] + sum over i of h[i] * W2[o][i]``, wrapping in
32 bits.

**Argmax.** The class is the lowest ``o`` whose ``A2[o]`` is the largest as a
signed number, and the winning logit is that ``A2[o]``. The tie flag is 1
when at least one other class has exactly the winning logit (all 32 bits
equal), and 0 otherwise. Equal logits below the winning one do not set it.

**Result.** Results leave in query order, in this format:

=====  =========  ============================================================
Bits   Field      Value
=====  =========  ============================================================
63:48  ``tag``    Tag of the query
47:37             Zero
36     ``tie``    Tie flag in the ECO 1 configurations, zero in releases 1.0
                  and 1.1
35:32  ``class``  Winning class
31:0   ``logit``  Winning logit, signed
=====  =========  ============================================================

The ECO 1 configurations are ``hornbill_occ_eco1`` (1.125 GHz) and
``hornbill_occ_1250_eco1`` (1.25 GHz), which release 1.2 carries. In them
``res_data = {tag[15:0], 11'b0, tie, class[3:0], logit[31:0]}``. The flag
travels with its result, so the latency, the rate, the handshakes and the
reset are the same in every configuration.

In the examples below every class that is not named has a logit below the
winning one.

==========================================  =====  ===
Logits                                      Class  Tie
==========================================  =====  ===
Every class at -2^31                        0      1
Classes 5 and 12 at 2^31 - 1                5      1
Classes 6 and 7 at 40                       6      1
Classes 2 and 6 at -3                       2      1
Class 9 at 30, classes 3 and 4 at 20        9      0
Class 0 at 100, classes 2 and 3 at 50       0      0
Class 0 at 100, classes 4 and 6 at 50       0      0
Class 0 at 0, class 1 at -2^31              0      0
==========================================  =====  ===

Weight rows
-----------

The MLP has two groups of ``L = LANES / 2`` lanes and reads one row each
cycle, so a layer takes ``T = ceil(256 / L)`` rows. MAC ``m`` of a layer (0
to 255) is input ``i = floor(m / 16)`` times weight ``W[o][i]`` with
``o = m mod 16``. It is taken in step ``floor(m / L)`` by lane ``m mod L``.

* Layer one, step ``t``, lane ``j``: row ``t``, bits ``8j+7:8j``.
* Layer two, step ``t``, lane ``j``: row ``(t + 2) mod T``, bits
  ``128+8j+7:128+8j``.

Layer two runs two cycles behind layer one, because the hidden vector is
requantized and registered between them, and the row layout carries that
offset. At 32 lanes this gives, for rows 0 to 15,

    ``row r = {W2[15][(r-2) mod 16], ..., W2[0][(r-2) mod 16], W1[15][r], ..., W1[0][r]}``

Rows from ``T`` to 63, and the bits of a row beyond its lanes, are not read.

Where requests meet
-------------------

=====================================  ==============================================
Case                                   Outcome
=====================================  ==============================================
Corners of queries in flight that      The gather reads the word once and serves
share a bank word                      every waiting corner. Results are the same
                                       as without the merge, and the order of
                                       grants is free.
TILE while queries of the current      The TILE is taken once the buffer holds a
buffer still have reads pending        closed set. The buffer goes back to the
                                       loader only after those reads are granted,
                                       so they read the old set.
TILE before the current set has        The TILE waits until the set is closed, so
closed (an empty set, or texels late)  a set without queries still takes its turn.
Two TILE packets with no QUERY         The second waits until the other buffer
between them                           holds a closed set.
WEIGHT, BIAS or SHIFT with queries     The packet waits until the earlier queries
in flight                              have left the MLP.
GEOMETRY against the texel stream      A set takes the oldest queued GEOMETRY at
                                       its first texel; texels wait while the queue
                                       is empty.
Loader and reader on one buffer        Never at once: the loader fills only a free
                                       buffer, and queries read only a closed one
                                       or one still draining after a TILE.
Coordinates at or past a plane's       Clamped as above, which samples the edge
last texel                             texel exactly.
Unknown packet kind                    Taken and dropped.
Texels past the geometry's count       Discarded.
=====================================  ==============================================

Throughput
----------

With queries and texels streaming and ``res_ready`` high, the block returns
one result every ``T`` cycles (16 at 32 lanes). Tile loads into the idle
buffer are hidden behind queries to the other one. A WEIGHT, BIAS or SHIFT
packet drains the MLP, which costs the pipeline's latency once. Under the
Latency section's other conditions, the first query after such a packet is
offered its result no later than 64 cycles after its own transfer or after
the previous result's offer, whichever is later. With no query in flight,
WEIGHT, BIAS and SHIFT packets are taken at one a cycle.

Latency
-------

Latency is counted in rising edges, from the edge at which a QUERY packet is
transferred to the first edge at which its result is offered (``res_valid``
high). With ``res_ready`` high the result is transferred at that edge. A
query is in flight from its transfer until its result is offered, and a
WEIGHT, BIAS or SHIFT packet from its transfer until the result of the
query before it has been offered. The figures below are for 32 lanes. They
hold with ``res_ready`` high, with no WEIGHT, BIAS or SHIFT packet in
flight, with the query's tile set closed (from the edge after its
``tex_last`` transfer), and with no packet ahead of the query waiting for a
tile set or for room in the geometry queue.

A query that finds the block empty is offered its result exactly 64 cycles
after its transfer. That is the depth of the pipeline:

=================  ==============================================================
Edge after         Step
transfer
=================  ==============================================================
1                  The packet leaves the skid buffer and the corner unit takes
                   the query
2 to 4             The three planes issue, one a cycle
5                  Plane 0 leaves the corner unit's four stages
6 to 8             Plane 0 enters the bank queues, its words are read and then
                   captured
9 to 20            The twelve corners go to the blend, one a cycle
21 to 23           Last product, last sum, feature register
24                 The idle MLP leaves its parked step and starts a slot
25 to 42           Layer one: sixteen rows, then the last product and sum
43                 Hidden register
43 to 60           Layer two: sixteen rows, then the last product and sum
61 and 62          Argmax, two stages
63                 Result register, ``res_valid`` rises
64                 Result offered
=================  ==============================================================

Behind another query the MLP may still be running. It works in slots of
``T`` cycles and parks at the end of the slot in which the previous result
is offered, unless a feature is waiting by then. A query whose feature
arrives in time joins the running slot grid, and it does not wait for the
MLP to leave its parked step, which saves one cycle. At the ports, let
``A`` be the edge of the query's transfer and ``P`` the edge at which the
previous result was offered. If ``A + 64 > P + 3T`` (``P + 48``), the MLP
has parked and the result comes at ``A + 64``. Otherwise it comes at the
first edge ``P + kT``, with ``k`` at least 1, that is not before ``A + 63``.
For example, with ``P = 1000``, a query transferred at 960 gets its result
at 1032 (72 cycles), one transferred at 969 also at 1032 (63 cycles), one
transferred at 980 at 1048 (68 cycles) and one transferred at 990 at 1054
(64 cycles).

Under these conditions the latency lies between 63 and 127 cycles, and
under any conditions it is never below 63 cycles. It is longest in a
sustained stream, where a query always waits at the port. Then every buffer
in front of the MLP is full, and five queries are ahead of a new one (in the
skid buffer's output register, the corner unit, the gather window, the
blend's accumulator and the feature register). The new query reaches the
MLP 63 cycles later than in an empty block, and the latency settles at
exactly 127 cycles, with one result every ``T`` cycles.

When the conditions do not hold, the latency grows as follows.

* With ``res_ready`` low, results wait in the result register and its skid
  register and then in the argmax. The MLP then freezes until its finished
  logits can move on, which shifts the slot grid. Every query in flight is
  delayed, and the delay has no bound beyond the host's own.
* A WEIGHT, BIAS or SHIFT packet waits until every earlier query has left
  the MLP, and the queries behind it wait too. The first query after it
  then starts into an empty MLP.
* A QUERY whose read buffer holds no closed set, a TILE before the current
  set has closed, and a GEOMETRY while the queue holds two entries wait, and
  every later packet waits behind them. The wait adds to the latency of a
  query that waits and of every query transferred behind it.
* A reset drops every query in flight, and no result comes for them.

The time that a query waits at the port with ``qry_ready`` low is not part
of its latency, so a host that sends faster than one query every ``T``
cycles sees the stream slowed at ``qry_ready``.

Reset
-----

``rst_n`` passes through two registers before it reaches the logic. When
``rst_n`` is low at rising edges ``a`` to ``b`` and high at edge ``b + 1``,
the logic is in reset from just after edge ``a + 1`` to just after edge
``b + 2``, and its registers are cleared at edges ``a + 2`` to ``b + 2``.
In that interval ``qry_ready``, ``tex_ready`` and ``res_valid`` are low.
``res_data`` may show a result at edge ``a + 2`` that is never offered, and
it is zero from edge ``a + 3`` until the first result after the reset.
Transfers at edges ``a`` and ``a + 1`` still take place. A texel taken there
is still written to its bank word, and the contents of the other transfers
are lost. ``qry_ready`` is high from edge ``b + 3``, so the first packet
after reset can be taken there.

The minimum reset length is one rising edge with ``rst_n`` low. Every clock
gate is forced open while the logic is in reset, so a single cycle of
internal reset clears every register, and there is no other clock.

Reset empties every stream buffer, the geometry queue, the gather window,
the blend, the MLP pipeline and the argmax. It marks both tile buffers free,
points the loader and the read side at buffer 0, clears the weight staging
flags, and sets every bias and the shift to zero. The SRAMs keep their
contents, so tile texels and weight rows written before a reset are still
there after it, but a tile set must be loaded again before queries are
served, because both buffers are free.

Scan
----

With ``scan_en`` high the eight chains shift from ``scan_in[k]`` to
``scan_out[k]`` at up to 100 MHz. Chain order follows placement and is
written by the flow. In function mode ``scan_en`` is held low, and
``scan_out`` carries no function.
