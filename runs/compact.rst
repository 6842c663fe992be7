Compact derivative: run record
==============================

``hornbill_occ_compact`` is release 1.2's function (the tie flag) laid out
anew at 70% utilization, from a full synthesis of the patched RTL. The runs
that decided it are below, in order, failed ones too, each with its row in
``runs.csv``. Slacks marked "flow" are the router's timing of its own
extraction; the others are the sign-off command's. Power and IR drop rest
on the SRAMs' typical-only views and fixed powers, so they are estimates.
Every run used six threads (``thread_count`` in the derivative's settings).

Outline
-------

The full synthesis of the patched RTL (``make VARIANT=compact synth``) has
43,494 cells (43,503 with the macros) and 18,703.5 um2 with the macros. It
estimates the 889 ps clock missed by 3 ps before layout, and puts
16.9% of the cells on SLVT. The floorplan stage counts the netlist's cells
at 6,178.6 um2 and the macros at 12,791.9 um2::

    Cells 6178.6 um2, macros 12791.9 um2
    Core 202.608 x 133.650 um, die 206.928 x 137.970 um, utilization 70.1%
    Bank channels 12.59 um, middle channel 18.40 um

(6,178.6 + 12,791.9) / 0.70 = 27,101 um2 of core. At a ratio of 1.515 that
is 202.6 x 133.8 um, and the site (0.054 um) and row (0.27 um) grids give
202.608 x 133.650 um, 27,078.6 um2 and 70.1%. With the 2.16 um margin the
die is 206.928 x 137.970 um, 28,549.9 um2, 19.6% less than release 1.0's
35,531.5 um2 and 150 um2 inside the goal. Ratios from 1.50 to 1.55 all give
69.9% to 70.1% and dies of 28,550 to 28,600 um2, and 1.515 gives at least 70%
with the widest channels for that, and a gap of 2.83 um between the weight
macro and the east bank column. The floorplan check counts the taps as well
and reads 70.5%.

Power grid
----------

``compact_grid_island``: the first floorplan with release 1.0's grid at an
8.1 um strap pitch. The power grid stage stopped::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 626 cell and 2 block pins.
      The largest: (171.504, 2.151) - (204.754, 135.819) um, ... (first u_buf1.u_bank3.u_macro/VSS), with a port.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The east column (the weight macro, the east pair's banks and their channel)
had no rows in the 2.83 um gap between the macros, and pdngen cuts the M8
mesh at every macro and its halo, so no wire joined the column to the rest.
A first fix laid the M9 straps in VDD and VSS pairs of 0.96 um, 0.5 um apart,
with one pair centred on the 3.92 um that the weight macro shares with the
bank above it (``compact_grid_link`` in the table of runs). The grid check
passed, but with::

    [WARNING PSM-9097] Net VDD hangs together only through the pins of blocks, which a sign-off may
      not count. No wire or via joins to the main part: 3 part(s) ...

The pair over both macros reaches the column only through the macros' own
M4 bars. A single extra VSS strap beside an alternating grid was not drawn
by pdngen at all. Floorplans ``compact_fp_free`` to ``compact_fp_density61``
below still ran on that paired grid, which the scripts no longer hold. The fix in the signed-off layout keeps
release 1.0's alternating 1.6 um M9 straps at 8.1 um and puts the M8 mesh
in VDD and VSS pairs four rows apart, one pair in the middle of the gap
(rows 176 and 180, 49.82 and 50.90 um), with no macro-grid halo on the
edges that face it. Both straps then run from the west edge across the
whole core, and the grid check passes with no warning.

Floorplans at 70%
-----------------

Each floorplan was taken through the clock tree and the trial global route
(``make VARIANT=compact global_route``: the route stage's global route and
its repair, saved before detailed routing). Overflow is counted against the
capacity less the reserve, as the route stage reports it, and "short" edges
lack real tracks. The congestion maps come from ``make VARIANT=compact
picture_congestion``. Setup and hold are the flow's on global routes (SS
and FF).

=========================  =====================================  ========  =====  ========  =======  ===============================================
Run                        Floorplan                              Density   Over-  Setup     Hold FF  Worst setup path on global routes
                                                                            flow   (ps)      (ps)
=========================  =====================================  ========  =====  ========  =======  ===============================================
``compact_fp_free``        Free placement, paired M9 grid         0.68      8      +14.8     +13.5    ``u_mlp.row_two_q[32]`` to a lane product
``compact_fp_channels``    Bank queues in their pair channels,    0.68      1,966  +6.5      +13.8    ``scan_en`` to a tile buffer's clock gate
                           front ends in the middle channel
``compact_fp_front``       Front ends in the middle channel       0.68      1,450  -120.1    +9.2     ``u_pkt_rx.bias_wr_data[23]`` to a bias word
``compact_fp_density``     Free placement                         0.63      3      +21.0     +13.4    ``u_mlp.row_two_q[25]`` to a lane product
``compact_fp_blend``       Blend in the strip under pairs 1 to 2  0.63      26     +17.5     +13.7    ``u_mlp.row_two_q[97]`` to a lane product
``compact_fp_density61``   Free placement                         0.61      4      +15.8     +13.8
``compact_fp_mesh``        Alternating M9, M8 pair in the gap     0.63      2      +18.5     +12.3
``compact_fp_reserve``     As before, M6 reserve 0.15             0.63      1      +19.4     +12.3    ``u_gather.corner_texel[66]`` to a blend product
``compact_fp_density66``   As before                              0.66      68     +15.9     +13.3    ``u_gather.corner_texel[104]`` to a blend product
``compact_route``          As before, read muxes returned twice   0.63      0      +19.6     +13.9    ``u_gather.corner_texel`` to a blend product
=========================  =====================================  ========  =====  ========  =======  ===============================================

No floorplan left an edge short of real tracks after the repair. The
regions of ``compact_fp_channels`` and ``compact_fp_front`` were far worse:

- ``compact_fp_channels`` put each bank queue (about 347 um2 with its word
  capture) into the 8.26 um rows of its pair's channel, 6 um deep into the
  strip, and the front ends into the middle channel. The queues spread up
  the whole 84 um of their channels, and their read words and the corner
  unit's addresses ran back down to the strip: M7 rose from 12.5% to 36.4%
  of its capacity, total demand from 20.9% to 36.6%, and 2.7% of the die
  was over capacity (``Tightest area (110.6, 51.3) (112.9, 53.6) um: 114%``,
  at the foot of the middle channel).
- ``compact_fp_front`` held only the front ends to the middle channel. They
  crowded its top beside the 199 pins, the pin wires had no room over the
  overhanging banks (``Tightest area (115.1, 135.7) (117.4, 138.0) um:
  113%``, in the die margin over the east bank), and the map's fullest
  gcell stood at 102.9% with 8,428 above 90%. Repair on those wires lost
  the bias path by 120 ps.
- ``compact_fp_blend`` held the blend (1,110 um2) to the strip under the
  middle of the bank row. The placer then pulled the bank queues of pairs
  2 and 3 west to it (queue 3's median x from 106 to 70 um), and 26 edges
  were over.

Left free at 0.68, the placer put the blend at the west end of the strip,
the MLP along the south edge and the queues between pairs 1 and 2, with 8
single-track edges over (the map's fullest gcell at 97.1%, 2,906 above 90%).
At the density from the count (0.63, ``compact_fp_density``) three were
left, and at 0.61 four. Every remaining edge lay under an M9 strap pair:
at (92.3, 57.6) um and (141.4, 58.7) um on VSS straps, at (124.3, 73.5)
and (155.6, 5.7) um on pairs. Under a pair the rail stacks of both nets
sit side by side, and their M5 to M7 pads take twice the tracks of one
strap, so the pairs were dropped with the grid fix above.
``compact_fp_mesh`` then left two edges at (84.4, 55.3) um, on M6 over the
south-east corner of bank ``u_buf1.u_bank1``, under a VDD strap, where the
macro grid's stacks on each of the bank's supply bars are already out of
M6's capacity. With M6's reserve at 0.15 (``compact_fp_reserve``) one M2
edge in the MLP stayed over by one track (capacity 12, usage 13, at
(124.8, 4.6) um). A higher density (0.66) gave 68.

``compact_route_1``: the first route of that floorplan. The route stage's
global route had no overflow, detailed routing ended with 0 violations,
and the ECO stage found nothing failing (flow: setup +23.6 ps, hold +13.7
ps at FF), and sign-off's ``slack`` and ``electrical`` passed (setup +30.8 ps,
hold +13.4 ps). The floorplan check failed::

    FAIL: bank pair 0 has 1 read mux cells outside its channel, such as u_gather.g_bank\[0\].u_queue._1693_
    FAIL: bank pair 2 has 1 read mux cells outside its channel, such as u_gather.g_bank\[2\].u_queue._1412_

Placement had moved 11 read-mux cells back into their channels, but the
channel rows near the banks' lower edge were full, and the legaliser put
two of them into the strip's top row (``_1693_`` at (30.78, 49.14) um,
below the channel's limit of 49.63 um). Fix: the cells astray after
legalisation go back a second time, 3 um up the channel, and are legalised
again. Release 1.0's placement has none astray and is unchanged.

``compact_route``: the signed-off layout. Placement returned 11 and then 2
read-mux cells. The route stage's global route ended with no overflow
(total demand 19.8%), detailed routing with 0 violations, and the ECO stage
found nothing failing (flow: setup +24.0 ps at SS, hold +9.8 ps at FF). The
floorplan check passed (70.5%, core ratio 1.516, 311 rows of 8.26 um in
every pair channel with none untapped, 512 read-mux cells in their
channels, pins in release 1.0's order on all three edges, weight macro at
R0 with its pins west, 8 chains of 1,050 and 1,051 flops). Its congestion
map's fullest gcell stands at 94.3%, with 2,647 of 87,846 gcells above 90%
(against 97.1% and 2,906 for ``compact_fp_free``). They lie along the lower
edge of bank ``u_buf1.u_bank1`` and the foot of the pair 1 channel, where
the read buses of pairs 0 and 1 turn into the strip, at the top of the
middle channel beside the stream pins, and along the south edge between
the MLP's second layer and the weight macro.

Worst paths
-----------

The setup paths that bind are the gather's corner register into a blend
product, as in release 1.0, and the blend's running sum. From the final
layout (flow, SS)::

    Startpoint: u_gather.corner_texel[58]$_DFFE_PP_
    Endpoint: u_blend.product[7][16]$_DFFE_PP_
              24.03   slack (MET)
    Startpoint: u_blend.sum_open$_SDFFE_PP0P_
    Endpoint: u_blend.sum[4][21]$_DFFE_PP_
              30.58   slack (MET)

The lanes' products (``row_two_q`` into ``product``) bound the free
floorplans at 0.68 and 0.63 with the paired grid, where the second layer's
lanes lay furthest from the weight macro. Hold at FF binds on a scan path,
``scan_in[2]`` into ``u_blend.sum[15][10]/SI`` (flow +9.8 ps).

Sign-off
--------

.. image:: ../doc/compact_layout.png
   :alt: Routed layout of the compact derivative

The routed derivative (``make VARIANT=compact picture_routed``) keeps
release 1.0's data flow in the smaller die.

``compact_signoff``: whole sign-off of ``compact_route`` (``signoff run
signoff/hornbill_occ_compact.toml``). The first run passed 29 checks and
failed only ``record``, for want of the configuration's rows in
``signoff.csv``, which the run with ``--record`` then wrote::

    SIGNOFF FAIL hornbill_occ_compact (not signed off): 29 passed; failed: record;
      not applicable: frozen, antenna, levels, faults

The run with ``--record`` (the same layout) then gave::

    SIGNOFF PASS hornbill_occ_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the release bars (``--release``), in which ``record`` holds the run to
those rows, gave::

    SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The early sign-off on the placed DEF (``--early``) passed its five checks
(lock, sdc, constrained, exceptions and the tap rule).

Slack, from the sign-off's items:

=========================  ==========  ===================================================================
Item                       Slack       Path
=========================  ==========  ===================================================================
setup/func/SS              +35.3 ps    ``u_blend.sum_open`` to ``u_blend.sum[4][21]``
output_setup/func/SS       +160.8 ps   ``u_blend.product[13][19]`` to ``scan_out[0]``
hold/func/FF               +10.9 ps    ``scan_in[2]`` to ``u_blend.sum[15][10]/SI``
output_hold/func/FF        +57.3 ps    ``u_res_tx.out_result[35]`` to ``res_data[35]``
hold/func/SS               +35.3 ps    ``u_res_tx.out_result[25]`` to ``u_res_tx.skid_result[24]/SI``
setup/shift/SS             +4.7215 ns  ``scan_in[0]`` to ``u_blend.sum[13][14]/SI``
=========================  ==========  ===================================================================

SRAM inputs (``make VARIANT=compact sram_paths``, estimates): setup at SS
+119.5 ps (``u_gather.g_bank[0].u_queue.pending[2]`` into
``u_buf1.u_bank0`` ``ce_in``), hold at FF +16.3 ps (into the weight macro's
``wd_in[82]``), against +158.8 and +14.4 ps in release 1.0. The bank
address and enable paths now cross from the queues to the banks' channels.

Against release 1.2's 1.125 GHz configuration (``hornbill_occ_eco1``, run
``release_1.2``):

=====================================  ======================  =======================
Figure                                 ``hornbill_occ_eco1``   Derivative
=====================================  ======================  =======================
Die                                    35,531.5 um2            28,549.9 um2 (-19.6%)
Utilization at floorplan               56.0%                   70.1%
Setup at SS                            +33.8 ps                +35.3 ps
Hold at FF                             +12.7 ps                +10.9 ps
Cells of the final netlist             50,111 + 207            49,207
SLVT share of the final netlist        6.43%                   4.58%
Power at TT on the workload            62.25 mW                62.53 mW
Static IR drop, VDD / VSS              1.28% / 1.93%           0.94% / 0.90%
Clock skew at SS (clock report)        21.6 ps                 28.0 ps
Port registers from the mean, SS       11.3 ps                 10.6 ps
=====================================  ======================  =======================

Power and drop are estimates. The drop fell although the same power runs
on 60% of the row area: the strap pitch went from 10.8 to 8.1 um, and the
rail distance to the nearest stack with it, and the M8 pair through the
gap feeds the east column from both sides. The clock tree spans a smaller
die with the same 8,414 sinks, yet its skew at the registers rose by 6 ps
and the SRAM clocks lead the mean register arrival by up to 34.3 ps, where
release 1.0's weight SRAM leads by 29.7 ps and its tile banks by 11.6 to
17.6 ps (aim 30 ps). Every clock item of the sign-off passed. The cause is
under Clock tree, below. The worst hold at FF is a scan input into a
blend flop, +10.9 ps, above the 4 to 6 ps by which a top's flat timing can
read a block's hold worse.

Project checks (``make VARIANT=compact project_checks``) passed on the
final netlist: the scan shift through all eight chains (1,050 and 1,051
flops, 2,166 cycles, no error), the four-state reset check on the patched
RTL and on the final netlist, the SLVT share (4.58% of 49,207 cells), the
floorplan check, the views' failure cases and the clock report. The
floorplan check's own failure cases (``make VARIANT=compact
check_floorplan_cases``) fail as they should on a mirrored weight macro,
two swapped north pins and core ratio bounds that the layout misses.

On main after the merge, the working folder rebuilt the derivative to the
same final DEF (SHA-256 dffd685c...), and ``make VARIANT=compact
signoff_config`` (run ``compact_package``, 1,140 s) ran the whole sign-off
with the release bars, the project's checks, the power split and the SRAM
paths, and packed ``build/compact/handoff/hornbill_occ_compact_1.2.1`` with
the contents of the release 1.2.1 packages (25 files, its own
``SUMMARY.rst``)::

    SIGNOFF PASS hornbill_occ_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    hornbill_occ_compact: project checks: exit 0
    POWER BY UNIT PASS

In that run's views the models came within 0.6 ps of flat timing at every
output and read up to 15.2 ps less slack at inputs, OpenSTA timed all
8,456 registers and 17 scan ports under the shift-mode files, and
``scan_en`` needs 83.4 ps before a clock edge and 170.0 ps after one at SS.

The project's own equivalence proof of the placed netlist against the
patched RTL (``make VARIANT=compact equiv_placed``, run ``compact_equiv``
on the same placed netlist as the release run's) gave ``Verdict:
EQUIVALENT (exit 0)`` in 14 s, with ``scan_en`` held at 0; CI runs it in
the derivative's part from commit f81bb86 on.

Release 1.3 (run ``release_1.3``, the release record) ran ``make signoff``
from a clean checkout of commit dc93d99: it rebuilt the derivative to the
same final DEF (SHA-256 dffd685c..., now in
``runs/release_compact_defs.sha256``), gave ``SIGNOFF PASS
hornbill_occ_compact: 30 passed`` with the release bars, passed the
project's checks and packed ``build/compact/handoff/hornbill_occ_compact_1.3``
(25 files).

CI
--

CI's part for the derivative (its flow through detailed placement, the
early sign-off and the floorplan check with its three failing cases) runs
beside the grade's part and the ECO's function checks, which serve the
derivative too since both read the same patched RTL and bench. ``.ci/run``
in a clean clone of commit 4dc52d8 (run ``ci_compact``) exited 0 in 863 s,
against 827 s for the last CI run without the derivative. Its early
sign-off gave ``SIGNOFF PARTIAL hornbill_occ_compact (not signed off): 5
passed``, and the floorplan check::

    utilization at floorplan: 70.5% (target 70 +- 2)
    floorplan check: PASS
    weight_macro_mirrored: rejected as expected
    pin_order_swapped: rejected as expected
    core_ratio_narrow: rejected as expected

On release 1.3's commit dc93d99 the same CI, in a clean clone on an
otherwise idle machine, took 1,146 s (run ``ci_1.3_serial``, exit 0): each
step ran 20 to 90% slower than in run ``ci_compact`` (global placement of
the 1.125 GHz design 11.8 s against 7.0 s), and the function checks of the
two ECO configurations ran one after the other behind the grade's part,
about 12 minutes in one line, while the derivative's part ended after 3.5.
CI now runs the 1.125 GHz design's function checks beside its flow, and
the grade's part, both ECO configurations' function checks and the
derivative's part side by side; the checks themselves are unchanged. In a
clean clone of commit e7302b6 (run ``ci_1.3``) it exited 0 in 477 s. With
``MAKE`` standing for a command that fails for the derivative's part, and
in a second trial for the 1.125 GHz function checks, ``make ci`` printed
``compact: failed`` and ``function: failed`` and exited non-zero.
With the derivative's equivalence proof added to its part, ``.ci/run`` in a
clean clone of commit f81bb86 (run ``ci_1.3_equiv``) exited 0 in 446 s.

CI's run of commit 4c01083 exited 2 after 719 s. The part of its output
on record shows the grade's early sign-off and the derivative's floorplan
check passing, ``eco1_1250_function: failed`` and ``ci: exit 1``; the
function checks of ``hornbill_occ_1250_eco1`` ended::

    ERROR mutants      0 of 1 items passed, 306 s
            error run: the bench did not start: prlimit: failed to execute
            .../build/1250/eco1/signoff/function/mutants/bench0/test=reset,seed=7.sh:
            Text file busy

The sign-off command writes that script and starts it itself. Its mutants
check writes and starts about a dozen such scripts within one or two
seconds (the ``.log.cmd`` times in its ``bench0`` folder), while its bench
check starts its own dozen tests, and "Text file busy" means
that some process still held the script open for writing when it was
started. The project's files play no part in it, and nothing was changed
in any check. In the old order the 1.125 GHz design's function checks ran
beside its flow, and then both ECO configurations' function checks beside
the grade's and the derivative's flows. Sampled every 5 s in a clean clone
of 4c01083 on an otherwise idle machine (run ``ci_before_order``, exit 0,
about 860 s from start to the last part's log; the run's own timer was
lost), the one-minute load average had a mean of 8.0 and a peak of 11.7 in
the first half, and a mean of 21.0 and a peak of 28.8 in the second, with
up to 37 runnable tasks on 15 cores while both ECO configurations' mutants
checks ran their benches. At the second the benches were started
(09:28:52 and 09:28:55 by their ``.log.cmd`` files) 8 to 10 tasks were
runnable. One function run alone (``make ECO=eco1 signoff_function``) took
363 s and kept a load of about 6.

CI now starts the grade's ECO configuration's function checks beside the
1.125 GHz design's at the beginning, and the 1.125 GHz ECO configuration's
beside the grade's and the derivative's flows once the 1.125 GHz flow has
ended. In a clean clone of commit b9205fe (run ``ci_order``) ``.ci/run``
exited 0 in 666 s, and in one of commit 6b58b17, which changed only a
comment and documents after it, in 650 s (run ``ci_order_docs``). The load average had a mean of 14.3 and a peak of 25.0
(34 runnable tasks) in the first half, where both function runs started
their benches 9 s apart, and a mean of 13.1 and a peak of 16.2 in the
second. The new order is faster and spreads the load, but its peak is only
a little lower, and neither run met the race, so whether it makes the race
rarer is not known; the race lies in the sign-off command, and a run that
meets it still fails. With ``MAKE`` set to a command that fails for one
part and passes for the rest, ``make ci`` named the failed part and ended
``ci: exit 1`` for each of the six parts (the 1.125 GHz function checks
and flow, the grade's, both ECO function checks, the derivative's), and
``ci: exit 0`` with none failing.

``.ci/run`` also installs Debian's ``python3-pytest`` where ``python3`` is
the system's, which refuses ``pip``. Run with only ``/usr/local/bin``,
``/usr/bin`` and ``/bin`` on the path, it installed pytest 8.3.5, and the
model's 59 tests passed under it.

CI's run of commit b330cda, in the new order, exited 2 after 575 s. This
time the function checks of ``hornbill_occ``, beside the 1.125 GHz flow,
ended::

    PASS  coverage     3 of 3 items passed, 197 s
    ERROR mutants      0 of 1 items passed, 199 s
            error run: the bench did not start: prlimit: failed to execute
            .../build/signoff/function/mutants/bench0/test=config,seed=2.sh:
            Text file busy

while those of both ECO configurations passed. The same commit had passed
``.ci/run`` in a clean clone on this machine in 712 s (run
``ci_order_final``). So the race is met in either order: in CI's last two
runs, and in none of the five clean-clone runs here since the first
(``ci_before_order``, ``ci_order``, ``ci_order_docs``, ``ci_order_final``
and ``ci_retry`` below). In such a run the mutants check judges nothing:
it never ran a mutant.
``scripts/run_signoff.py`` now runs every function sign-off, and every
whole sign-off of ``make signoff`` and ``make release_bars``, and runs the
same command again, up to three runs in all, when the run fails and every
failed item in its ``report.json`` is ``the bench did not start:
prlimit: failed to execute ....sh: Text file busy`` with no other check
failing. It keeps each such report as ``function.try1.json`` (and so on)
beside the run's folder, which the next run empties, and prints each
failed item. Any other failure, a missing or unreadable report, or a third
such run ends it with the command's exit code, and only a run that exits
0 counts. Its tests (``tests/test_run_signoff.py``, run with
the model's by ``make model_tests``) drive a stand-in command
(``tests/cases/fake_signoff.py``) through eleven cases: a start failure
followed by a pass passes after two or three runs, and a real mutants
failure, a start failure beside a failed bench run, a missing report, a
report that is not JSON, a start failure followed by a real failure, and
three start failures in a row each fail. With that stand-in on the path,
``make signoff_function`` exited 0 after two runs for "start failure,
pass" and failed after three for three start failures. ``.ci/run`` in a
clean clone of commit b79d74c, which added the script, exited 0 in 763 s
(run ``ci_retry``), and in one of commit a75f9a9, which changed only the
stand-in and documents, in 943 s (run ``ci_retry_docs``). That run was slower
throughout, for no cause found in the project: the 1.125 GHz design's
global placement took 51 s against 19 s in ``ci_retry`` and its detailed
placement 68 s against 43 s, and the three mutants checks ended after 428
to 485 s against 363 to 403 s. No start failed in either run, so no run
was needed again.

No pending row stands for the race. With a row ``hornbill_occ:mutants:run``
added in a clean clone of b330cda, the function checks, which met no race
there, passed with the note "nothing fails under the pending row ... remove
the row if its fault is mended"; but by the command's help a run whose
only failure is on the pending list ends with exit 0, so a run that met
the race would pass with its mutants never run.

Utilization: what each figure divides by
----------------------------------------

The sign-off's ``utilisation_pct`` divides the cells, taps and macros by
its ``core_area_um2``, and that is the bounding box of the rows, not the
floorplan's core. In release 1.0 the rows fill the core, so the two agree
(33,878.5 um2). In the derivative the rows of the final DEF run from
x = 2.160 to 185.868 um and y = 2.160 to 135.810 um, 183.708 x 133.650 um
or 24,552.6 um2 (read from the DEF's ROW lines), while the floorplan's core
runs to x = 204.768 um: 202.608 x 133.650 um, 27,078.6 um2. The 18.9 um
strip east of the last row, 2,526.0 um2, holds the east end of the bank
row (``u_buf1.u_bank3`` from x = 188.028 um) and of the weight macro under
it, and no row, since both macros reach the core's east edge. The macros'
whole area counts in the sign-off's numerator, so its 82.34% overstates
how full the core is. Over the floorplan's core the same routed cells,
taps and macros (82.34% of 24,552.6 = 20,216.9 um2) fill 74.66%; the cells
and macros alone, 7,306.2 + 12,791.9 um2, 74.2%. Its standard-cell area is
below ``hornbill_occ_eco1``'s 7,393.2 um2.

=============================================  ================  ===============
Utilization (run ``release_1.3``)              ``hornbill_occ``  Derivative
=============================================  ================  ===============
At the floorplan: synthesized cells and        56.0%             70.1%
macros over the floorplan's core
Routed: cells, taps and macros over the        59.90%            74.66%
floorplan's core
Routed: the sign-off's ``utilisation_pct``,    59.90%            82.34%
over the rows' bounding box
=============================================  ================  ===============

From release 1.3.1 each package's ``SUMMARY.rst`` gives the sign-off's
figure and its ``core_area_um2`` beside the floorplan's core (the die less
the ``core_margin`` of the flow settings on each side) and the routed
utilization over it (``scripts/package_summary.py``).

Clock tree: skew and SRAM lead
------------------------------

``scripts/clock_report.tcl`` now lists, for each corner, the free and the
gated registers' spread, and the earliest and latest register and the SRAM
farthest from the mean with every cell of the tree above it and its place.
Read on the final layouts of runs ``compact_signoff`` and ``release_1.0``
(the same DEFs as release 1.3), at SS:

======================================  ====================  ====================
Figure                                  ``hornbill_occ``      Derivative
======================================  ====================  ====================
Register skew                           21.6 ps               28.0 ps
Free registers (5,325 / 5,332)          227.7 to 243.7 ps     228.5 to 247.7 ps
Registers behind a clock gate (3,073)   231.3 to 249.3 ps     231.6 to 256.5 ps
Earliest register                       ``u_res_tx``          ``u_pkt_rx``
                                        result skid at        ``bias_wr_data`` at
                                        (151, 20), 6 levels   (178, 105), 6 levels
Latest register                         ``u_mlp.hidden_q``    bias word 11 of
                                        at (110, 24),         layer 1 at (132, 62),
                                        7 levels              7 levels
======================================  ====================  ====================

The latest registers sit behind the MLP's clock gates in both layouts. The
tree builder gives each gate a subtree of its own (a BUFx24 at the gate,
then leaf buffers), so a gated register is one level deeper than a free
one, and the builder balances the branch above each gate against the free
registers. In the derivative the MLP's registers spread over the channels
between and beside the macros: the second sum stage's 512 flops span
67 x 99 um (65 x 77 um in release 1.0) and reach from the gate at
(147, 48) across the bank row to y = 105 um, where one leaf buffer of its
subtree lies 87 um from the subtree's root and lands at 251.5 ps. Bias
word 11 of layer 1 hangs on a BUFx4 leaf net (``clkbuf_leaf_13_clk``, at
159.8 ps), and its gate (29.5 ps), subtree root (29.9 ps) and leaf buffer
(36.4 ps) bring its 32 flops to 255.2 to 256.5 ps. The earliest register is
a free flop of the packet receiver near the north-east corner, on a branch
of five buffers whose last leg is 16 um. So the free registers spread
3.2 ps more than in release 1.0 and the gated ones 6.9 ps more; the skew
comes from the floorplan's split channels and the gated subtrees' span,
not from a setting of the tree. The fast corner's skew is 16.8 ps (17.3 ps
in release 1.0).

The SRAM lead: at the tree stage the script takes the mean register
arrival (246.8 ps in the estimate, SS), sets the aim 30 ps before it
(``sram_clock_lead``), and then hangs the weight SRAM's buffer (+0.4 ps
from the aim) and moves the two tile-bank gates up the tree to the trunk
net ``clknet_1_0__f_clk`` (their banks +3.2 and +6.1 ps from the aim on
average). The gates' clock pins and the wire to them load that net,
which feeds every register: the gates stand in the middle channel at the
north edge, (101, 135), about 90 um from the trunk buffer at (97, 47),
and the net's northernmost other load is a buffer at (132, 99). Read on the tree stage's
database with the stage's own estimate, the register mean is 254.5 ps with
the gates on the net and 246.4 ps with their clock pins taken off it, so
the moves delay every register by 8.1 ps after the aim was set. In
release 1.0 the same net already runs to a buffer at (116, 143), beside
the gates at (112, 147) and (120, 146), so they add less wire, and 4.0 ps. The banks keep
their arrival, and so lead by 28.7 to 34.2 ps at the end of the stage and
28.5 to 34.3 ps on the final layout, 30.5 and 32.6 ps on average for the
two gates; the weight SRAM leads by 27.7 ps. In release 1.0 the same
gates stopped 19.8 and 25.5 ps short of the aim, because a higher net
would have cost their enables the setup margin, so its banks lead by only
11.6 to 17.6 ps.

The aim itself, 30 ps, is the specification's, and the script meets it
within the gates' step of one tree level (about 30 ps); the 4.3 ps beyond
it on ``u_buf1.u_bank2`` comes from the order of the steps, which sets the
aim before the moves load the trunk. No setting misses the aim, so the
derivative's layout stays as signed off. Setting the aim again after the
moves would change the tree script of every configuration and all five
layouts, and is left for a later layout. The cost of the extra lead is on
the SRAM inputs' setup, which keeps +119.5 ps at SS (estimate).

