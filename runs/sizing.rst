Trial synthesis and the lane count
==================================

The first synthesis of the full RTL at 32 lanes decided ``LANES``. The
requirements ask for the lane count, 24 to 32, that brings the placed cell
count nearest 50,000. We synthesized at the slow corner with LVT, RVT and
SLVT mixed, every RTL register kept as its own flop, and an aim 120 ps
inside the clock (``make synth``, netlist of the texel loader in commit
"Texel loader: ready from stored state").

Cells by unit
-------------

=========  ======  ======  ========  ========
Unit       Cells   Flops   Plan      Area um2
=========  ======  ======  ========  ========
u_pkt_rx    1,058     437     2,000     191.2
u_tex_rx    1,203     357     1,000     190.9
u_buf0        300      84       750   5,548.5
u_buf1        294      84       750   5,547.9
u_gather   11,006   3,120     7,000   1,689.8
u_blend     8,168     853     7,000   1,086.9
u_mlp      17,359   3,148    16,000   4,046.5
u_argmax    2,180     206     1,500     261.9
u_res_tx      276     106       300      50.9
top         1,525       3                81.9
total      43,369   8,398    37,000  18,696.4
=========  ======  ======  ========  ========

The buffers' area is their SRAM macros. Synthesis gives 17% more cells than
the plan, mostly in the gather, whose 16 captured 128-bit words take about
2,000 cells of load enables, and in the blend and MLP, which the 120 ps aim
makes faster and larger. The share of SLVT is 16.6% in synthesis.

Placed count
------------

After scan swap, the scan-enable tree, placement repair, the clock tree and
hold buffers, the routed design of run ``chain_4`` holds 49,969 cells
(taps, end caps and fillers not counted). The MLP has 17,359 of the
synthesized cells at 32 lanes. At 28 lanes it would lose about an eighth of
its lanes and accumulator adders, some 1,500 cells, which would put the
placed count near 48,500. 32 lanes are therefore nearest 50,000, and the
locked query interval of 16 cycles stands.
