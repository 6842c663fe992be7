Port buffers and scan enable net names
======================================

The first timing sign-off of a routed layout (run ``chain_3``) met every slack
at every mode and corner, but failed two checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 9 ports meet logic with no buffer or pad between: qry_data[0], qry_data[32], qry_data[34], qry_data[62], qry_ready and 4 more
    FAIL  parasitics   0 of 3 items passed
            fail SS: 81 of 52797 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_118, scan_en_tree_0_119, ...
    figures: period_ns=0.889 setup_slack_ns=0.033035 hold_slack_ns=0.01095

Port buffers
------------

The flow never put buffers on the ports on purpose. Repair had buffered most
of them on the way, because their nets were long, but nine ports still drove
logic cells directly. Detailed placement now starts with ``buffer_ports`` on
every input and output (the clock aside), before the electrical repair. It
added 197 input and 63 output buffers, about 0.5% of the cells.

Scan enable names
-----------------

The router had routed every ``scan_en_tree_*`` net, and the layout checks had
found no open. The timer's log showed the cause::

    [WARNING STA-1652] .../parasitics/SS.spef line 757850, pin scan_en_tree_0_118:46 not found.

The scan enable tree named each buffer and the net it drives alike. A node
``scan_en_tree_0_118:46`` of that net then reads in SPEF as pin ``46`` of the
buffer ``scan_en_tree_0_118``, and those nets lost their parasitics. The
buffers are now ``scan_en_buffer_*`` and their nets stay ``scan_en_tree_*``.
The SRAM clock buffers got their own names for the same reason
(``sram_clock_buffer_*`` driving ``sram_clock_*``), although the tool had
kept those apart by chance. No instance in the final DEF now shares its name
with a net.

=================================  ==========  ==========
Figure                             chain_3     chain_4
=================================  ==========  ==========
Ports without a buffer             9           0
Nets without full parasitics       81          0
Sign-off setup slack, SS           +33.0 ps    +30.7 ps
Sign-off hold slack, FF            +11.0 ps    +11.3 ps
Placed setup slack, SS             +9.3 ps     +12.5 ps
Final setup slack, SS (flow)       +27.0 ps    +21.6 ps
Final hold slack, FF (flow)        +11.9 ps    +11.8 ps
Cells                              49,496      49,969
=================================  ==========  ==========
