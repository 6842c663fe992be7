Mutants: result latency and idle MLP loads
==========================================

Two mutants survived the bench of the frozen RTL. Both change timing or
internal state only, and both results stay bit-exact. We ran the bench and
mutants groups of sign-off on the bench before and after the latency check
was added::

    signoff run signoff/hornbill_occ.toml --only bench,mutants --out build/bench_latency/signoff_mutants_head
    signoff run signoff/hornbill_occ.toml --only bench,mutants --out build/bench_latency/signoff_mutants

The first ran on an export of the previous commit, the second on the
working tree with the new checks. The second still listed the bank queue
check among the bench files. The mutated design is flat, so that check was
bound to nothing there and cannot have changed the result.

Survivors before::

    PASS  mutants      2 of 2 items passed, 210 s
            note: survivor 2 (all): rtl/hb_blend.sv:50: '~sum_done' inverted, in the logic of u_blend.sum_free
            note: survivor 100 (control): rtl/hb_mlp.sv:209: u_mlp.row_layer_one_q stuck at 1

Survivors after::

    PASS  mutants      2 of 2 items passed, 215 s
            note: survivor 100 (control): rtl/hb_mlp.sv:209: u_mlp.row_layer_one_q stuck at 1

==========================================  ==================  ====================
Mutant                                      Before              After
==========================================  ==================  ====================
2, ``hb_blend.sv:50``, ``~sum_done``        survived            caught by
inverted in ``sum_free``                                        ``workload``
100, ``hb_mlp.sv:209``,                     survived            survived
``row_layer_one_q`` stuck at 1
All modules                                 29 of 30 caught     30 of 30 caught
Control logic                               19 of 20 caught     19 of 20 caught
==========================================  ==================  ====================

Blend ready term
----------------

With ``~sum_done`` inverted, the blend's accumulator stops whenever a
finished feature waits for the MLP, so the blend cannot hold a finished sum
behind the feature. Results and the query rate do not change, but in a
sustained stream one query fewer waits in front of the MLP, and the latency
settles at 112 cycles instead of 127. The latency was left free by the
interface specification, so no run could fail on it.

The interface specification now gives the latency (section Latency): 64
cycles into an empty block, the slot-grid rule behind another query, and 63
to 127 cycles in all, with 127 reached in a sustained stream. The bench
checks every result against the rule where ``res_ready`` was high and no
packet held the query up, checks the 63-cycle floor on every result, and
requires the ``workload`` run to settle at exactly 127. The new ``latency``
run sends queries with random gaps, so that results come alone, on the slot
grid and queued. The mutant now fails in the ``workload`` run::

    ERROR workload cycle 33827: sustained stream settles at a latency of 112 cycles, not 127

Row flag of layer one
---------------------

No test at the ports can show this mutant, because no output depends on
what it changes. With ``row_layer_one_q`` stuck at 1, ``product_layer_one_q``
follows it, so the layer-one lane clock and accumulator clock run in every
cycle without a stall, and ``hidden_due_q`` rises at every step 15 of the
slot counter, also in idle slots and in every cycle while the MLP is parked.
That changes three things:

* The layer-one lane products are recomputed in idle cycles. Their inputs
  (``row_one_q`` and the two operand registers) load only on the row-one
  gate, which the mutant leaves alone, so the products keep their values. At
  32 lanes the second operand is never selected.
* The layer-one accumulators keep adding between queries. A query's sum
  does not see this, because the accumulators restart from the bias at step
  0 of its slot.
* The hidden register loads requantized garbage between queries. Every such
  load falls on the slot phase at which a real load would fall, where layer
  two takes its step 0 operand from the requantizer and has already read all
  operands of the query before. While the MLP is parked, layer two is idle
  and its operand registers are gated off. A query's own hidden load happens
  at the same edge with and without the mutant.

Layer two, the logits, tags, handshakes and the weight macro port never read
these registers. The RTL's own assertion that the hidden register loads only
at layer two's step 0 catches the mutant while the MLP is parked, but the
mutants check leaves assertions out.

We looked for port-visible cases in weight reloads between queries and a
query right after a WEIGHT packet (``config``), idle gaps and the MLP parking
(``latency``, ``argmax``), resets in traffic (``reset``), back-to-back layer
switches (``workload``, ``stalls``) and random traffic (``backpressure``).
A copy of the RTL with the mutant, built without assertions, gave the same
``qry_ready``, ``tex_ready``, ``res_valid`` and ``res_data`` in every cycle
as the RTL over 60 runs (ten tests with seeds 1 to 6). The sign-off proof
that would replace the mutant as equivalent did not decide it in its time,
so it stays a survivor, within the bar of 14 of 20.

Not checked: the mutants were drawn with the default seed only.
