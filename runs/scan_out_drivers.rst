Second drivers on the scan outputs
==================================

The first whole sign-off of the routed design (layout of run ``chain_4``)
passed 27 checks and failed ``structure`` and ``record``::

    FAIL  structure    3 of 6 items passed, 41 s
      fail constant_output: 12 constant outputs not listed ...: res_data[36], res_data[37], ...
      fail unread_input: 8 unread inputs not listed ...: qry_data[52], qry_data[53], ...
      fail drivers: 8 nets with drivers that can fight not listed ...: scan_out[0], scan_out[1], ...

The first two are the interface as specified. The result holds twelve zero
bits between the tag and the class, and no packet kind has a field in bits
59 to 52 of the query stream. Both are listed under ``[[allow]]`` with that
reason.

The third was a fault of the scan stitching. The RTL ties ``scan_out`` low,
and synthesis put a buffer between the tie cell and each port. The
stitching moved each port to its chain's last flop and deleted the old net
only when a tie cell was its sole user, so the buffers stayed, driving a net
that still carried the port's name. The written netlist then had two drivers
on ``scan_out[k]``:

    - scan_out[0] ( _5862_ Y ) + USE SIGNAL ;
    - net3158 ( PIN scan_out[0] ) ( output3158 Y ) + USE SIGNAL

The stitching now removes the whole cone that is left without a load. The
flow was rerun from global placement to the GDS, and the netlist's only
driver of ``scan_out[0]`` is the port buffer.

==========================  ===============  ===============
Figure                      Before           After
==========================  ===============  ===============
Drivers on each scan_out    2                1
Setup WNS at SS (flow)      +21.6 ps         +34.1 ps
Hold WNS at FF (flow)       +11.8 ps         +13.0 ps
Router violations           0                0
==========================  ===============  ===============

The ``record`` check needs ``runs/signoff.csv``, which the next whole run
writes with ``--record``.
