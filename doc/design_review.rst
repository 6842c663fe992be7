Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults they could show. A second reading of the plan
and the requirements added case R2-1, and building the gather added G-1.
Each fault below has its fix and the test or run that covers it. The bench
runs are named by their ``+test`` argument (``design.json``).

========  ========  =============================================  ==============================================  ==============================
ID        Severity  Failing case                                   Fix                                             Covered by
========  ========  =============================================  ==============================================  ==============================
DR-1      serious   The query interval was locked at 16 cycles,    16 holds at the planned 32 lanes. The bench     ``workload`` run (prints
                    but LANES may be 24 to 32. At 28 lanes a       prints ``FIGURE lanes``, and a move of LANES    ``query_interval_cycles``,
                    query takes 19 cycles, which meets the         restates the interval as ceil(512/LANES).       ``workload_queries``,
                    requirement and fails the lock.                LANES stayed at 32 after trial synthesis.       ``lanes``); the goals check
DR-2      serious   Layer two needs ``h[0]`` in the cycle after    The hidden vector is registered and layer two   Bench bit-exact in every run,
                    layer one's last MAC, which leaves one cycle   runs two cycles behind layer one. The row       cross-checked by ``vectors``
                    for shift, rounding, ReLU, saturation and a    layout carries the offset.                      against the reference model;
                    MAC.                                                                                           placed timing at SS
DR-3      serious   On a stall the frozen address makes the        On a stall the macro reads the row on its       ``stalls`` run (``res_ready``
                    registered macro read the next row again, so   output again. The macro models drive X after    low 1 to 3 cycles at every
                    one row is lost.                               a cycle without access.                         offset of the 16-cycle slot,
                                                                                                                   distinct weights in every row)
DR-4      serious   A TILE released the old buffer while a query   The buffer returns only when no query bound     ``tiles`` run (TILE after 3,
                    had planes still to enter the window, and a    to it has a read left to grant, counted from    6, 10 and 24 queries with
                    read and a write could meet on one bank. Two   acceptance by the corner unit. TILE clears the  ``res_ready`` low for 1,000
                    TILEs in a row pointed queries at a stale      closed state. The bank wrapper asserts that a   cycles; two TILEs in a row);
                    set.                                           read and a write never meet.                    bank wrapper assertion
DR-5      serious   Corners clamped at the far edge fell two to a  The coordinate is clamped before the corners    ``coords`` run (every plane and
                    bank.                                          are formed (``u = U_p - 2``, ``fu = 64``).      axis at (U_p - 1) x 64 + f
                                                                                                                   for f = 0, 1, 32, 63, and
                                                                                                                   4095)
DR-6      serious   The loader took whichever geometry was         Each set has its own GEOMETRY in a two-entry    ``geometry`` run (texels lead
                    current, so a set's geometry depended on the   queue, taken at the set's first texel.          GEOMETRY by 0, 2 and 200
                    timing between the two streams.                ``tex_ready`` is low while the queue is empty.  cycles; alternating 13-wide
                                                                                                                   and 5-wide sets)
DR-7      minor     The weight macro mirrored about the vertical   The weight macro stands at R0 or MX with a      Floorplan check
                    axis turns its pins to the core edge.          pin-access channel on its west side.            (``make check_floorplan``),
                                                                                                                   with a mirrored case that
                                                                                                                   must fail
DR-8      minor     The case analysis on ``scan_en`` is an         Each mode's case analysis has its reason        Early sign-off on the placed
                    exception that needs a written reason.         beside it.                                      design, exceptions check
R2-1      serious   A TILE sent before the current set had         A TILE waits until the current buffer holds a   ``tiles`` run (sets without
                    closed (a set with no queries, texels late)    closed set, then switches. An empty set still   queries, texels 300 cycles
                    left the buffer that the loader later closed   takes its turn.                                 late, behind back-to-back
                    marked ready, so every later set read the                                                      TILEs); ``backpressure`` runs
                    wrong data.
G-1       minor     The same-word merge can never fire: the        None. The merge logic is kept as the            Assertion ``a_single_pending``
                    corner unit enters one plane a cycle, one      requirements describe it. Results do not        in ``hb_bank_queue``, checked
                    entry in each bank queue, and every bank       depend on it.                                   in every bench run; coverage
                    grants every cycle, so no bank ever holds two                                                  reaches the merge lines but no
                    pending entries.                                                                               run sees a merge
========  ========  =============================================  ==============================================  ==============================

Budgets recomputed without a fault: macro area 12,792 um2, 231 of 256 words
in the fullest bank, the 22-bit blend sum (largest 1,572,864), 70.3 and
51.1 M queries per second against 46.1 M, and the SRAM clock to output of
240 ps with its derate.

Speed grade at 1.25 GHz
-----------------------

The plan's section on the 800 ps grade was reviewed against the budgets,
with the kit's Liberty for the cell figures. The runs named below are those
of the grade's configuration, ``signoff/hornbill_occ_1250.toml``; their
figures are in the grade's run record (Speed grade at 1.25 GHz: run
record), run ``grade_signoff``.

========  ==========  ===========================================  ==============================================  ==============================
ID        Severity    Failing case                                 Fix                                             Covered by
========  ==========  ===========================================  ==============================================  ==============================
DR-9      minor       Each port's inside budget was given as the   The budgets are restated from the mean          Grade sign-off: ``slack``
          (raised as  period less the outside delay, without the   arrival, less the uncertainty: outputs 328 ps   output items at SS and
          serious)    27 ps uncertainty and the clock-to-output,   (``tex_ready``), 373 (``res_*``) and 418        ``clocks`` port-register
                      and the whole clock insertion (about 250     (``qry_ready``); inputs 328 (texel stream) and  offsets; the hand-off SDC
                      ps) was charged to the outputs. The second   418 (query stream).                             check of the grade in
                      part does not hold: sign-off counts port                                                     ``make GRADE=1250 views``
                      budgets from the mean clock arrival at the
                      registers, so the insertion cancels.
DR-10     minor (not  With 0 ps minimum input delay each input     None beyond DR-9's restatement.                 Grade sign-off: input hold
          a fault as  bit was said to need about 158 ps of hold                                                    items at FF
          stated)     padding at FF. That again counted the
                      insertion; from the mean arrival the pad
                      covers only the capture clock's OCV spread,
                      the 8 ps uncertainty and the hold time.
DR-11     serious     SLVT flops launch earlier at FF and need     The launch flops of the SRAM address, data and  Grade sign-off: hold at FF and
                      more hold time, so a 1.0 path with 12.7 ps   enable paths are LVT (``sram_launch_flavour``   setup at SS into the SRAM
                      of hold between two swapped flops ends near  in the grade's settings). Every hold buffer in  pins; ``make GRADE=1250
                      -5 ps. The SRAM inputs need 55 ps of hold    the fan-in of an SRAM input is the smallest     sram_paths`` (worst SRAM-input
                      with the derate and keep little setup, less  SLVT buffer (``sram_hold_buffer``). Hold is     paths, quoted in the grade's
                      than one RVT hold buffer costs at SS.        repaired after the tree, on global routes and   run record)
                                                                   after extraction, with FF at or above zero.
========  ==========  ===========================================  ==============================================  ==============================

Recomputed for the grade without a fault: SRAM margins of about 51 ps on the
write side and 161 ps on the read side at 800 ps, the worst path's 49 ps,
the grant loop at about 320 ps against 773 ps, power up 11.1% with the
clock, the static drop, the die of 35,531.5 um2 and the scan shift at 10 ns.

Functional ECO 1: tie flag
--------------------------

The plan's section on functional ECO 1 was reviewed with the sign-off
command's help on the frozen, equivalence and lock checks, and no serious
fault was found. The tie rule was worked through every arrangement of the
16 logits, and the flag stays aligned with its result when each tie flop
shares its partner's enable. Building the trial ECO added E-1. The runs named below are those of the ECO configurations,
``hornbill_occ_eco1`` and ``hornbill_occ_1250_eco1``, and their figures are
in the ECO's run record.

========  ==========  ===========================================  ==============================================  ==============================
ID        Severity    Failing case                                 Fix                                             Covered by
========  ==========  ===========================================  ==============================================  ==============================
DR-12     minor       Class 0 at 100 with classes 2 and 3 at 50    Directed cases for a tie dropped at levels 2,   ECO bench runs ``argmax``
                      must give ``tie`` = 0. A node that ORs the   3 and 4 and for logits that differ only in bit  and ``vectors``. Six tie
                      ties of both sides, instead of the side it   31, in the model and the bench.                 mutants (both sides' ties
                      keeps, sets the flag at level 2. The                                                         ORed at level 2, 3 or 4 alone,
                      level-3 case (classes 4 and 6 at 50) and a                                                   bit 31 ignored, the skid
                      detector that ignores bit 31 (class 0 at 0,                                                  register's tie bypassed, the
                      class 1 at -2^31) also passed every case                                                     output tie flop without reset)
                      first planned, and random logits almost                                                      are ``[[fault]]`` entries of
                      never tie.                                                                                   both ECO configurations, and
                                                                                                                   each fails ``argmax`` (run
                                                                                                                   ``faults_1.2.1``). The
                                                                                                                   sign-off's drawn mutants hit
                                                                                                                   none of the tie logic.
DR-13     minor       The frozen ``placement`` item checks only    Goals ``cells_moved`` and ``cells_resized`` at  ECO sign-off: ``goals``
                      that no start cell moved or was removed. A   0 in each ECO configuration. The repair keeps   (``cells_moved`` and
                      repair that upsizes a logit flop to carry    every start cell dont_touch.                    ``cells_resized``) and
                      the new loads passes it.                                                                     ``frozen``
DR-14     minor       ``out_tie`` drives ``res_data[36]``, so it   Each new flop is clocked from its partner's     ECO sign-off: ``clocks``
                      is a port register. Clocked from the         leaf clock net, ``out_tie`` from that of        port-register offset, hold at
                      argmax's leaf, its arrival would differ      ``out_result``.                                 FF, and the output items of
                      from the other result port registers by                                                      ``res_data``
                      the skew between leaves. Seven more sinks
                      on one leaf would also delay the registers
                      it drives, with 12.7 ps of hold left at FF
                      in release 1.0.
DR-15     minor       New logic cells go into gaps held by fill,   The target counts logic cells, and the goal's   Trial ECO in the run record;
                      and the fill put back around them could      bound is 1,500. The trial ECO's                 ECO sign-off ``goals``
                      double the count, so ``cells_added`` could   ``cells_added`` figure is given in the ECO run
                      pass 1,500 if it counts fill.                record.
DR-16     minor       Bit 36 is driven by a tie-low cell, and the  In both layouts the tie-low cell of             ECO sign-off: ``frozen`` and
                      plan allowed only fill and decap to be       ``res_data[36]`` also drives bits 47:37, so it  ``structure`` (no undriven or
                      removed, so that cell would either stay      stays and only loses that load.                 multiply driven net)
                      dead or fail the ``placement`` item.
E-1       serious     The planned 32-bit XNOR detector at every    Equality comes from the compare's own           Runs ``eco1_trial`` and
                      node, built as a trial ECO (run              propagate tree, as all 32 propagates set with   ``eco1_1250_trial``; ECO
                      ``eco1_trial_xnor``), needed 868 logic       no carry out. The patch of run ``eco1_trial``   sign-off setup at SS in both
                      cells and tapped 1,536 existing nets, many   taps 390 start nets, mostly inside the compare  configurations
                      of them flop outputs with an x1 driver. The  trees, and its one failing endpoint is
                      added pin and wire took existing argmax      repaired by sizing new cells only.
                      paths from about +60 ps to -49 ps at SS,
                      and ``arg_tie`` ended at -99.9 ps.
========  ==========  ===========================================  ==============================================  ==============================

Recomputed without a fault: the path depth in each stage, the [frozen] keep
list (placement, ports, pins, pin order and outline, without the netlist and
the clock tree, which new sinks and the scan stitching change), the
equivalence of the ECO netlist with a full synthesis of the patched RTL, and
the shift time with seven more flops.

Compact derivative at 70% utilization
-------------------------------------

The plan's section on the compact derivative was reviewed with its draft
limits, working the outline, channel, density, pin, routing, drop and
port-budget figures through it. Building the power grid added C-1. The
runs named below are those of ``hornbill_occ_compact``, and their figures
are in the derivative's run record.

========  ==========  ===========================================  ==============================================  ==============================
ID        Severity    Failing case                                 Fix                                             Covered by
========  ==========  ===========================================  ==============================================  ==============================
DR-17     serious     The plan's core of 27,130 um2 left the       The outline comes from the patched              Floorplan stage of run
          (as         patched synthesis 27.6 um2 more than         synthesis's own area at 70%: 6,178.6 um2 of     ``compact_route`` (cells,
          raised)     release 1.0's. At the 700 to 900 cells       cells by the floorplan stage's count, a core    utilization 70.1%); floorplan
                      first planned for the ECO, the die at 70%    of 202.608 x 133.650 um and a die of            check (70.5% with the taps);
                      would be 28,730 to 28,790 um2, so 70% and    28,549.9 um2, 150 um2 inside the goal.          sign-off ``goals``
                      the 28,700 um2 goal could not both hold.                                                     (``die_area_um2``) of run
                                                                                                                   ``compact_signoff``
DR-18     minor       The east pair's channel lies wholly over     Every channel keeps its rows, the east pair's   Floorplan check (each pair
                      the weight macro, so a routing-only          too, each row with a tap cell at both ends.     channel: 311 rows of 8.26 um,
                      channel there would leave the pair's read                                                    none without a tap; read muxes
                      mux and hold buffers nowhere to go.                                                          in their channels); sign-off
                                                                                                                   ``placement``
DR-19     minor       At release 1.0's share the middle channel    The middle channel is 18.40 um and the pair     Floorplan check (pin edges,
                      is about 16.6 um, with rows under the 14 um  channels 12.59 um. The north pins keep          order against release 1.0's
                      tap span, and it cannot become a routing     release 1.0's order and spacing, centred on     abstract, 4 um overhang);
                      channel, since the front ends stay beside    the middle channel, and 33 of them stand over   sign-off ``placement`` and
                      the stream pins.                             the neighbouring banks on M5.                   ``routing``
DR-20     minor       The average density of 61% counted the       Global placement's density is set from the      Global route of each floorplan
                      channels' rows; without them the logic       count at 0.63 (the cells' 58.2% share of the    in the run record (runs
                      strip would be 81% to 83% full.              free rows plus 0.05). Regions by data flow      ``compact_fp_free`` to
                                                                   were tried and made congestion worse, so the    ``compact_fp_reserve``); run
                                                                   placer fills the channel rows, 55% to 62%.      ``compact_route``: no overflow
DR-21     minor       A ratio of 1.5 to 1.6 was allowed, quoting   The core's ratio lies between 1.50 and 1.55;    Floorplan stage (fails outside
                      release 1.0's die ratio of 1.58. A core      at 1.516 the gap is 2.83 um. The weight macro   the bounds); floorplan check
                      above about 1.55 leaves no gap under the     stands at R0.                                   (core ratio, orientation and
                      east bank, and a 1.50 core is a 1.48 die.                                                    pin edge of every macro)
C-1       serious     With no rows between the weight macro and    The M8 mesh runs in VDD and VSS pairs four      Power grid stage
                      the east bank column, the M8 mesh stopped    rows apart, one pair through the middle of the  (``check_power_grid``);
                      at both macros and the column was cut off    gap, and the macro grids keep no halo on the    sign-off ``grid`` and ``ir``
                      from the grid (PSM-0069 on VSS). Straps      edges that face it.                             of run ``compact_signoff``
                      over both macros joined it only through
                      the macros' own M4 bars.
========  ==========  ===========================================  ==============================================  ==============================

Recomputed without a fault: the core of about 205 x 132 um at 1.55 with a
1.5 um gap, the 71 um of channels, a strip about 46 um tall, the track
counts of a 13 um pair channel and over the banks, the port budgets (417 ps
for a texel input), the drop at the old strap pitch, and the limits, which
equal ``hornbill_occ_eco1``'s but for the die goal.
