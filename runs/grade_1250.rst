Speed grade at 1.25 GHz: run record
====================================

The runs that decided the 1.25 GHz grade (``hornbill_occ_1250``), in
order, failed ones too. Each names its row in ``runs.csv``. Slacks marked
"flow" are the router's own timing of its extraction; the others are the
sign-off command's. Figures that rest on the SRAMs' typical-only views or
their fixed powers (SRAM paths, power, IR drop) are estimates.

Trial placements at 800 ps
--------------------------

``grade_trial_default``: synthesis of the frozen RTL at 800 ps with release
1.0's margin (120 ps inside the clock) and leakage price, then release
1.0's floorplan, scan swap, global placement and placement repair, with
the flow SDC at 800 ps. Synthesis estimated a miss of 51 ps (the reset
register's path to ``tex_ready``) and put 21.4% of the cells on SLVT.
After the placement repair (ideal clock, SS)::

    u_mlp.group_one[8].u_lane.product[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  728.08  771.69  -43.61 (VIOLATED)
    u_tex_rx.word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  740.11  760.90  -20.79 (VIOLATED)
    [INFO RSZ-9933] Room was not short (10979 um^2 free, 152.1 % of the cells): further steps gained
    less than they cost (rows marked x). At this slack 1 % of the period is worth 2.5 % of area.

The lanes' 8 x 8 multipliers bind: the operand register drives 20 loads
through one LVT BUFx3 (75 ps), and the product ends in a ripple of seven
MAJx2 LVT cells (about 36 ps each), all left LVT or RVT. The repair stopped
by its price of speed, not for lack of room. Diagnosis: the default price
is set for blocks where area counts; here 152% of the cells' area is free.

``grade_trial_price``: the same placement, with the repair's price of
speed at 20 (``set_opt_config -area_per_period 20 -close_reachable 1``):
worst -1.97 ps (the blend's ``product[2][19]``), TNS -3.9 ps, area 20,079
um2 against 20,144. The fix went into the grade's settings
(``repair_area_per_period``, ``repair_close_reachable``).

``grade_place_scan_en``: the grade's own flow through placement, with the
new price. Worst -36.5 ps; the repair table showed the SE pins of clock
gates and scan flops at -104 ps from step 2 on, and the repair ended with
``RSZ-9960 The target was taken to be out of reach``, leaving the loader's
geometry arithmetic behind::

    u_tex_rx.queue_head$_SDFF_PP0_ -> u_tex_rx.geom_load_data[63]$_DFFE_PP_  -36.5 slack (VIOLATED)
    (five XOR2 and XNOR2 RVT cells of 41 to 59 ps each on the path)

Diagnosis: the flow SDC leaves ``scan_en`` free so that the scan paths get
hold repair, and the common file gives it half the period outside (400
ps), so the 8,400-load ``scan_en`` tree was timed against the function
clock. Sign-off held ``scan_en`` by case analysis in both modes and never
timed that path (up to release 1.3; from release 1.3.1 its shift mode times
it at 10 ns). Fix: the grade's flow SDC gives ``scan_en`` the whole
period as its maximum input delay budget (0 ps outside); its minimum stays
0, so hold is still repaired on it. Placement then met: +5.5 ps
(``tex_valid`` into ``u_tex_rx.v[5]``), +13.3 ps between registers.

Layout runs
-----------

``grade_pins_free``: the first grade routed to the end. Flow timing setup
+33.2 ps at SS and hold +12.8 ps at FF, 0 router violations. Two checks
failed:

- The floorplan check: ``FAIL: bank pair 2 has 3 read mux cells outside
  its channel, such as remap4971`` (and 2 in pair 3). Setup repair had
  rebuilt those read-mux cells and placed them near their loads in the
  logic strip. Fix: placement moves every read-mux cell whose origin lies
  outside its pair's channel, as the floorplan check counts it, back inside
  the channel before legalising. The 1.125 GHz placement has none outside,
  so it is unchanged.
- The abstract: the new pin comparison with release 1.0's abstract found
  ``277 items`` differing, such as ``pin qry_data[27]: 1 shapes differ``.
  The pins had been placed by the edge constraints, which follow the
  netlist. Fix: the grade's floorplan takes every signal pin from release
  1.0's committed abstract (``pin_reference``); the comparison then passed
  with 284 pins and 325 shapes equal.

``grade_signoff_1``: pins and read muxes fixed. Whole sign-off PASS (29
checks): setup +38.3 ps at SS, hold +4.8 ps at FF on ``scan_in[4]`` to
``u_mlp.feature_q[106]$_DFF_P_/SI``, 68.3 mW, IR 1.73% on VDD and 2.09% on
VSS. Two findings:

- 159 SRAM inputs had an RVT BUFx2 hold buffer right in front, where the
  plan asks for the smallest SLVT buffers (design review DR-11). Fix:
  after each hold repair every hold buffer in the fan-in of an SRAM input
  becomes BUFx2_ASAP7_75t_SL and a second hold pass, limited to that cell,
  pads what the swap took back. The first version took only the chain at
  the pin; the worst SRAM address path then still had two RVT hold buffers
  further up, so the rule now follows the whole cone through logic.
- 4.8 ps of hold at FF is less than the 4 to 6 ps by which a block's hold
  can read worse when a top is timed flat.

``grade_signoff_2`` (chain rule, ECO floor 8 ps): sign-off PASS, setup
+38.7 ps, hold +10.8 ps at FF.

``grade_route_margin``: hold repaired to 15 ps on global routes instead of
10 ps. The flow's hold at FF read 15.1 ps on global routes but 7.0 ps once
routed and extracted, against 8.2 ps with 10 ps, so the margin on global
routes was dropped again.

``grade_signoff``: the signed-off grade. The ECO floor is 10 ps: sign-off
has read 1 to 3 ps less hold than the flow, so the flow's 8.2 ps would
have left about 6 ps. The ECO inserted 1,512 hold buffers, took 172 hold
buffers in the SRAM cones to the SLVT BUFx2 and padded with 456 more, and
routed 4,528 nets again with 0 violations (flow: setup +35.1 ps, hold
+15.4 ps at FF).

The signed-off grade
--------------------

.. image:: ../doc/layout_routed_1250.png
   :alt: Routed layout of the 1.25 GHz grade

The routed grade (``make GRADE=1250 picture_routed``) has release 1.0's
floorplan, macro places and pins.

Whole sign-off of run ``grade_signoff`` (``signoff run
signoff/hornbill_occ_1250.toml``)::

    SIGNOFF PASS hornbill_occ_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack, from the sign-off's items:

=========================  ==========  ===================================================================
Item                       Slack       Path
=========================  ==========  ===================================================================
setup/func/SS              +46.7 ps    ``u_gather.corner_texel[17]`` to ``u_blend.product[2][19]``
output_setup/func/SS       +123.7 ps   ``u_pkt_rx.u_skid.skid_valid`` to ``qry_ready``
hold/func/FF               +15.0 ps    ``u_tex_rx.queue[0][23]`` to ``u_tex_rx.queue[1][23]/SI``
output_hold/func/FF        +56.8 ps    ``u_res_tx.out_result[43]`` to ``res_data[55]``
hold/func/SS               +35.5 ps    ``u_gather.corner_texel[50]`` to ``u_gather.corner_texel[48]/SI``
setup/shift/SS             +4.7227 ns  ``scan_in[6]`` to ``u_blend.sum[9][5]/SI``
=========================  ==========  ===================================================================

Port paths at SS in function mode, worst slack of each port group from the
views' timing in ``make GRADE=1250 views`` (each equal to the sign-off's
within 0.05 ps), against the budgets restated in design review DR-9:

=============  ===========  ==========  ============================
Ports          Inside (ps)  Slack (ps)  Taken (ps)
=============  ===========  ==========  ============================
``tex_ready``  328          +158.1      170
``res_*``      373          +141.3      232
``qry_ready``  418          +120.1      298
``tex_*`` in   328          +51.0       277
``qry_*`` in   418          +119.7      298
=============  ===========  ==========  ============================

``qry_ready`` comes from the skid buffer's logic rather than straight from
a register, so it, not ``tex_ready``, keeps the least of the outputs.
Input hold at FF is at least +16.7 ps (``tex_data``) and +20.6 ps
(``qry_data``), without padding beyond what hold repair put in (design
review DR-10).

SRAM inputs (design review DR-11), ``make GRADE=1250 sram_paths`` on the
views' netlist and SPEF with the function-mode SDC; estimates, since the
SRAM timing is its typical view with the 10% derate:

==========================  ===========  ===========================================
Check                       Slack        Worst path
==========================  ===========  ===========================================
Setup at SS                 +92.9 ps     ``u_gather.oldest_slot[1]`` to ``u_buf0.u_bank2.u_macro/addr_in[0]``
Hold at FF                  +23.2 ps     ``u_pkt_rx.wt_wr_data[134]`` to ``u_mlp.u_weights.u_macro/wd_in[134]``
Setup at SS, release 1.0    +158.8 ps    into ``u_mlp.u_weights.u_macro/addr_in[1]``
Hold at FF, release 1.0     +14.4 ps     into ``u_mlp.u_weights.u_macro/wd_in[233]``
==========================  ===========  ===========================================

The two worst paths, from ``build/1250/sram_paths`` (times in ps)::

    setup, SS
      u_gather.oldest_slot[1]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_L)            253.8
      u_gather.oldest_slot[1]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)     72.5    326.4
      ... the grant and the bank address mux ...
      u_buf0.u_bank2.u_macro/addr_in[0] (fakeram_256x128)                      845.2
      u_buf0.u_bank2.u_macro/clk (fakeram_256x128), next edge                 1001.5
      uncertainty -27.0, reconvergence pessimism +13.6, setup -50.0            938.1 required
      slack 92.9

    hold, FF
      u_pkt_rx.wt_wr_data[134]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)              137.4
      u_pkt_rx.wt_wr_data[134]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)       39.1    176.5
      hold11489/Y (BUFx2_ASAP7_75t_SL)                                 10.5    187.0
      u_mlp.u_weights.u_macro/wd_in[134] (fakeram7_64x256)                     205.9
      u_mlp.u_weights.u_macro/clk (fakeram7_64x256)                            139.4
      uncertainty +8.0, reconvergence pessimism -14.8, hold +50.0              182.7 required
      slack 23.2

Every hold buffer in the SRAM input cones of the signed-off layout is
BUFx2_ASAP7_75t_SL, and the launch flops of those paths are LVT or RVT:
the scan swap found 567 launch flops and moved the 3 SLVT ones to LVT.

Other figures of run ``grade_signoff``:

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Cells of the final netlist             54,135 (release 1.0: 50,111)
SLVT share of the final netlist        14.91% (8,074 cells; release 1.0: 6.27%)
Cell area                              7,664 um2 (release 1.0: 7,370.5)
Clock insertion, mean                  235.9 ps at SS, 146.3 ps at FF
Clock skew at the registers            16.8 ps at SS, 13.8 ps at FF
Port registers from the mean           8.1 ps at SS (sign-off ``port_skew``)
Power at TT on the workload            68.57 mW (estimate; release 1.0: 62.20)
Static IR drop                         1.73% on VDD, 2.29% on VSS (estimate)
Router violations, overflow            0, 0
=====================================  ==========================================

The cell count is 8% over the requirements' estimate of about 50,000: the
ECO's 1,968 hold buffers make most of the difference to release 1.0.

Power by unit, and the leakage of the threshold flavours
--------------------------------------------------------

From ``make GRADE=1250 power_by_unit`` on run ``grade_signoff`` and ``make
power_by_unit`` on release 1.0's run, in mW at TT on the workload. Both
are estimates where marked e in the script's output (the macros and the
cells that drive their pins).

=============================  =========  =========  ========
Unit                           1.125 GHz  1.25 GHz   Change
=============================  =========  =========  ========
Tile buffer logic              0.982      1.236      +26%
Tile buffer macros             30.009     31.457     +4.8%
Gather                         5.462      6.179      +13%
Blend                          3.728      4.431      +19%
MAC lanes                      3.874      4.512      +16%
MLP rest                       5.243      6.220      +19%
Weight macro                   5.887      6.295      +6.9%
Argmax and result              0.638      0.752      +18%
Packet and texel front ends    1.423      1.563      +9.8%
Top level                      0.122      0.144      +18%
Clock tree                     4.536      5.410      +19%
Flow cells, not attributable   0.292      0.366      +25%
Total                          62.196     68.567     +10.2%
=============================  =========  =========  ========

The macros' fixed 18.5 mW do not scale with the clock, so the total rises
less than the 11.1% of the clock. Standard-cell leakage at TT is 0.095 mW
in the grade against 0.059 mW in release 1.0: the SLVT cells leak 0.080 mW
(8,074 cells) against 0.047 mW (3,142 cells), so the SLVT share adds about
0.033 mW at TT. Leakage at SS is several times that at TT; sign-off's power
corner is TT.
