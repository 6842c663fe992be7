Routed layout with layout and timing sign-off passing
=====================================================

This run rebuilt ``build/flow`` from global placement on the netlist of the
new texel loader (the floorplan, grid and scan swap were unchanged from
``chain_2``) and went through the clock tree, routing, the ECO stage and the
finish to ``6_final.def`` and the merged ``6_final.gds``. Every stage ran
once, with 8 threads. The ECO stage found no failing endpoint and passed the
routed design on unchanged.

Layout
------

=========================  ====================================
Figure                     Value
=========================  ====================================
Die                        237.114 x 149.850 um (35,532 um2)
Core                       232.794 x 145.530 um (33,879 um2)
Utilization                56.0% at floorplan, 59.8% routed
Placed cells               49,969 (cell area 7,345 um2)
SLVT share                 5.5% of the standard cells
Scan                       8 chains of 1,049 or 1,050 flops
Global route overflow      0 edges, before and after repair
Router violations          0 (and 0 in the final check)
Antenna violations         0 (the kit has no rules)
Wire length                351,140 um
=========================  ====================================

Timing
------

The flow's figures are from its own extraction at the end of the finish
stage. Sign-off extracts again and times both modes, the typical corner too.

============================  ============  ============  ============
Figure                        Flow, SS      Sign-off, SS  Sign-off, FF
============================  ============  ============  ============
Setup WNS (func)              +21.6 ps      +30.7 ps      +206.9 ps
Setup TNS                     0             0             0
Hold WNS (func and shift)     +29.3 ps      +28.8 ps      +11.3 ps
Hold TNS                      0             0             0
============================  ============  ============  ============

The flow read +11.8 ps of hold at FF, and sign-off +17.8 ps at TT. The clock
report of the final layout gives a mean insertion delay of 233.8 ps at SS and
142.8 ps at FF, a register skew of 20.0 and 17.3 ps, and 5.9 ps from the mean
to the farthest port register. Sign-off read 19.3 ps of clock skew, 7.8 ps of
port skew and 30.2 ps of clock slew at the typical corner.

Sign-off
--------

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    N/A   antenna      the kit has no antenna rules

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
            note: 32851 markers lie in 14 rules that stock blocks break too, and are not judged

The SRAMs are black boxes in both decks, taken as their LEF pins.

Run time
--------

After the last comment edit in the settings, the whole chain ran again from
the floorplan and wrote the same DEF, byte for byte. Its stages took:

==================  =========  ===========
Stage               Wall time  Peak memory
==================  =========  ===========
1_floorplan         2.1 s      0.62 GB
2_power_grid        0.4 s      0.12 GB
3_scan_swap         0.3 s      0.11 GB
4_global_place      9.0 s      0.97 GB
5_detail_place      11.4 s     1.08 GB
6_1_cts             20.1 s     1.23 GB
6_2_route           16.5 s     1.79 GB
6_3_eco             3.8 s      0.88 GB
6_final             4.8 s      1.05 GB
==================  =========  ===========

The chain took 84 s in all. The GDS merge, both clock reports and the
routed picture add about 30 s. The sign-off layout checks took 3.0 minutes,
the timing checks 5.6 and the decks 4.6.

Not checked
-----------

The static IR drop is not known after the M8 straps were narrowed. We ran
sign-off's power and drop checks, and both stopped before any analysis,
because the workload bench did not compile against the final netlist::

    ERROR power        0 of 1 items passed, 442 s
            error run: make exited with 2: /tmp/ccPaGIQ9.s:4980917: Error: symbol
            `_ZZ51Vbench___024root___eval_initial__TOP__Vtiming__1__1...' is already defined

The full sign-off and the testbench on the final netlist were not run. The
design rule deck saw a fifth of the die. Every figure on an SRAM path rests
on the SRAMs' typical-only view.
