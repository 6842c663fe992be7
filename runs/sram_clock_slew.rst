Weight SRAM clock slew
======================

After the texel loader changed, the netlist was synthesized again and the
chain rebuilt from the floorplan. Everything met, but the clock report of the
final layout showed the weight SRAM's clock pin far slower than any register::

    SRAM clock u_mlp.u_weights.u_macro/clk: BUFx4_ASAP7_75t_L on clknet_leaf_4_clk, -3.7 ps from the aim
    Largest clock slew 66.0 ps, at u_mlp.u_weights.u_macro/clk

The report gives the largest slew over the two corners, so this is the slow
corner's figure. Sign-off holds clock pins to 60 ps at the typical corner,
and the leaves aim at about 38 ps at the slow corner.

Cause
-----

The tree script hangs the SRAM's clock pin on a buffer of its own and picks
the net and size whose edge lands closest to the aim. On this tree the
smallest size on the nearest leaf net came within 4 ps of the aim, and
nothing looked at what a BUFx4 does to the pin's 25 fF. With the earlier
netlist the same search had picked a BUFx12 and 36 ps.

Fix
---

The search now passes over any pair whose slew at the pin is above 45 ps at
the slow corner, unless no pair is left. It took a BUFx16f further up the tree
(``clknet_3_6_0_clk``), 8 ps late against the aim:

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Weight SRAM clock buffer       BUFx4        BUFx16f
Slew at the SRAM pin           66.0 ps      under 36.3
Largest clock slew             66.0 ps      36.3 ps
Setup slack, SS                +26.4 ps     +27.0 ps
Hold slack, FF                 +10.4 ps     +11.9 ps
=============================  ===========  ===========

The weight SRAM now leads the mean register arrival by 26.2 ps at the slow
corner on the final layout, close to the 30 ps aim. Our own scripts do not
measure the slew at the typical corner, which sign-off judges.
