Power by unit and lane glitch activity
======================================

The block takes an estimated 62.2 mW at TT on the sustained workload
(``test=workload``, 2,048 queries, 33,826 cycles at 889 ps, mode func), as
the whole sign-off of the routed layout (run ``signoff_pass``, the current
build) reported it::

    total power        62.2 mW on the run test=workload, mode func, corner TT
    note               the power of fakeram_256x128, fakeram7_64x256 is only what
                       Liberty and power.macro_mw state, if anything, so power and
                       IR drop are estimates
    note               activity comes from a run without cell delays, so glitch
                       power is left out

We split that figure by unit from the run's own per-instance power and
activity and the final netlist. The sign-off adds the fixed macro powers of
the specification (2.0 mW a tile bank, 2.5 mW for the weight macro) on top
of what the macros' typical-only Liberty views give, so every macro line is
an estimate, and so are the total and every share. The units that drive a
macro pin are estimates in part too, since those nets' switching power uses
the macros' pin capacitance from the same views.

Power by unit
-------------

``python3 scripts/power_by_unit.py`` reads
``build/signoff/hornbill_occ/power/instances.tsv``, ``activity/activity.tcl``
and ``report.json`` of that run, the fixed macro powers from
``signoff/hornbill_occ.toml`` and the limits file it includes, and
``build/flow/6_final.v``. It fails when the units do not add up to the
sign-off's total, when a line of any input cannot be read, or when a file
is missing.

============================  ======  =========  =======  ========
Unit                          Cells   Power mW   Share    Estimate
============================  ======  =========  =======  ========
Tile buffers, logic           1,034   0.982      1.58%    yes
Tile buffers, 8 macros        8       30.009     48.25%   yes
Gather                        12,357  5.462      8.78%
Blend                         8,501   3.728      5.99%
MAC lanes (32)                5,761   3.874      6.23%
MLP, other logic              13,465  5.243      8.43%    yes
Weight macro                  1       5.887      9.47%    yes
Argmax and result             2,745   0.638      1.03%
Packet and texel front ends   3,621   1.423      2.29%
Top level                     1,208   0.122      0.20%    yes
Clock tree                    538     4.536      7.29%    yes
Flow cells, not attributable  881     0.292      0.47%
Total                         50,120  62.196     100%     yes
============================  ======  =========  =======  ========

The macro lines hold 18.5 mW of fixed power (16.0 and 2.5), and the
Liberty views add 14.0 mW for the tile banks and 3.4 mW for the weight
macro. Half of the block's power is in the tile banks' estimate.

Cells are placed in a unit by their hierarchical name. The clock tree line
holds the ``clkbuf*`` cells and the SRAM clock buffer. The 42 clock gates
stay with their units. They take 0.034 mW, and the clock tree line and
the gates together make up the sign-off's clock figure of 4.570 mW. The other line of the MLP holds the
two accumulators (3.66 mW), the row and operand registers, the biases and
the requantizer.

Repair, hold, port, remap and scan enable buffers, and the cells that
synthesis left at the top of the hierarchy, carry no unit in their name.
Each goes to the unit that all its loads are in, looking through other such
cells, or to the unit of its driver when it drives ports only. That placed
5,982 of the 6,863 flow cells (2.04 mW). The 881 left serve several units,
most of them scan enable and hold buffers between units, and take 0.292 mW.
Of the 1,466 synthesis cells at the top, 271 fall to one unit. The other
1,195 serve several units or the reset pipeline, and stay in the top level
line with the pipeline's three registers.

Clock gate duty
---------------

The enable's static probability is the share of cycles in which the gate
passes the clock, and the gated clock's toggle rate over the clock's gives
the same share.

==============================  ==================================  =========
Gate                            Enable in the RTL                   Clock on
==============================  ==================================  =========
``u_buf0.u_clock_gate``         buffer 0 loading or busy            53.2%
``u_buf1.u_clock_gate``         buffer 1 loading or busy            53.3%
``u_mlp.u_lane_one_gate``       layer-one row in the lanes          96.9%
``u_mlp.u_lane_two_gate``       layer-two row in the lanes          96.9%
``u_mlp.u_row_one_gate``,       weight row and operands read        96.9%
``u_row_two_gate``
``u_mlp.u_sum_one_gate``,       products in the accumulators        96.9%
``u_sum_two_gate``
``u_mlp.u_feature_gate``        query taken                         6.07%
``u_mlp.u_hidden_gate``         layer-one sums requantized          6.07%
32 bias word gates              own bias write, or reset            0.016%
==============================  ==================================  =========

Each tile buffer's banks are gated off while the buffer neither loads nor
serves reads (``buf_loading | buf_busy`` in ``hornbill_occ.sv``), which is
46.8% of the cycles for buffer 0 and 46.7% for buffer 1. The lane groups are
gated off only when their slot holds no query. The workload keeps both
groups busy from the first query to the last, and 96.9% is exactly the
32,768 busy cycles (2,048 queries of 16) over the run's 33,826, so the idle
lane groups save nothing on this run. Every gate's enable is also forced on
in reset.

Glitch activity in the lanes
----------------------------

The sign-off's activity comes from a run without cell delays, so it counts
no glitches. To see what the uneven arrival times inside the lanes add ("An
Active Glitch Elimination Technique for FPGAs", Lamoureux, Lemieux and
Wilton, slides "What is glitching?" and "How much glitching is there?"), we
ran the routed netlist on the reference vectors in ``tests/cases`` (894
packets, 1,784 texels, 306 results) twice: with the TT delays of the final
layout and with none. OpenSTA wrote the delays from the final netlist and
SPEF, and the simulator annotated all of them::

    cells 50118/50118 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 769804 (769804 applied);
    INTERCONNECT/PORT 154144 (154069 applied, 0 unresolved)

Both runs checked every result and passed in 6,433 cycles, as the bench's
own run of the vectors does. The timed run reported no timing check
violation::

    timed run: 306 of 306 results, 0 errors, 6433 cycles
    TIMED RUN PASS

We count every 0-1 change of the nets that the lanes' cells drive (the
multipliers and their product registers), and of those of the two
accumulators (the adders, their input selection and the total registers).
The settled count samples each net once a cycle, 845 ps after the clock
edge at the port, where none of them switches (they switch from 200 to
700 ps after it). The timed run's settled counts equal the untimed run's
counts exactly, so the two runs did the same work, and the ratio is the
glitch activity alone.

==============  ======  ==============  ===============  =====
Nets            Count   Without delays  With TT delays   Ratio
==============  ======  ==============  ===============  =====
MAC lanes       5,978   12,279,838      17,806,082       1.450
Accumulators    8,308   11,416,449      17,211,267       1.508
==============  ======  ==============  ===============  =====

Glitches add 45% to the lanes' toggles and 51% to the accumulators'. Both
start from registers, so these glitches come from the uneven depths inside
the multipliers' adder arrays and inside the accumulators' prefix adders
("Lecture 4: Adders", Stanford Computer Systems Laboratory, slides "Sparse
Trees"). The count takes every 0-1 change that the simulator produced,
short pulses included, and a short pulse costs less than a full swing.

As a rough estimate, scaling the sign-off's switching power of these cells
(1.47 mW in the lanes, 1.21 mW in the accumulators) by the ratios would add
about 0.66 and 0.61 mW, 2% of the block. The internal power of the cells
downstream grows with the same toggles and is not in that figure. We have
not run the power analysis with the timed activity, and the figures come
from the reference vectors, whose lanes toggle less than the workload's
(0.32 against 0.42 settled toggles a net a cycle).

Icarus Verilog 13 was tried first, with the kit's cell models and
``$sdf_annotate``. It found no port behind the netlist's escaped
hierarchical names and took no COND, so it ran only on a reduced copy of
the delays (no wire delays, one delay per arc), took 11 minutes to annotate
and then simulated about 90 ns a minute. We stopped it after 3,838 cycles.
Over those cycles it gave ratios of 1.385 (lanes) and 1.468
(accumulators), against 1.445 and 1.507 from the full delays over the same
cycles, with the same settled counts. That path is not kept.

Bad inputs
----------

The power script failed, as it should, on copies in
``build/power_record``::

    power_by_unit: build/power_record/instances_truncated.tsv:256965: 1 fields, expected 6: FILLER_4
    power_by_unit: _4348_ of the netlist has no power in build/power_record/instances_lines.tsv
    total: 62.197039 mW DIFFERS FROM the sign-off's 62.196433 mW

The first copy was cut in the middle of a line (exit 2), the second after
300,000 whole lines (exit 2), and the third doubles one blend cell's power
(exit 1). The testbench failed on a copy of the vectors with one result
changed::

    ERROR result 99: expected 0163000200005440, got 0163000200005444
    ERROR: tb/hornbill_occ_timed_tb.sv:149: TIMED RUN FAIL

Commands
--------

``python3 scripts/power_by_unit.py`` prints the power table, the attribution
of the flow cells and the clock gates' duty. ``make glitch`` writes the
delays (``scripts/timed_sdf.tcl``), the cell models and the list of counted
nets (``scripts/timed_prepare.py``) into ``build/power_record/glitch``, runs
``tb/hornbill_occ_timed_tb.sv`` with and without the delays, and counts the
toggles (``scripts/timed_toggles.py``). The kit has only RVT cell models, so
the LVT and SLVT cells get renamed copies in the build folder. The whole
target takes about six minutes.

Not checked
-----------

The power table uses the sign-off's activity, without glitches, and the
glitch figures were not fed back into a power analysis. The glitch ratios
come from the reference vectors at TT, not from the workload, and no other
corner was run. The unit split rests on cell names and connectivity, and a
buffer that serves several units stays unattributed rather than shared out.

The 1.25 GHz grade
------------------

The grade's power, split the same way, stands beside this one in the
grade's run record (Speed grade at 1.25 GHz: run record, Power by unit):
68.57 mW at TT on the same workload at 800 ps (run ``grade_signoff``, an
estimate for the same reasons), 10.2% more, with the standard cells'
leakage split by threshold flavour. Its glitch activity was not measured.
