Global route reserve along the supply straps
============================================

With the grid fixed, the first run of the whole chain (in a scratch folder)
routed with no router violation and met timing, but the global route left 12
gcell edges one track over their adjusted capacity, and 5 after the repair on
global routes. The final congestion table of the first route read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              590509        133131           22.55%             1 /  0 /  1
    M6              616065        147031           23.87%             1 /  0 / 11
    Total          4073768        605402           14.86%             2 /  0 / 12

Cause
-----

The congestion report after the repair placed all five under an M9 strap,
for example at (84.93, 62.13) and (106.02, 65.55) um, with a capacity of 3 to
15 tracks against a usage one higher. Under each strap the rail stacks land on every
other rail, and their pads on M4 to M7 are taken out of the router's capacity
as blockages. The 0.25 reserve on every layer was then taken from what was
left, which counted those tracks twice. Overall usage was 15%, and the detailed router needed
six passes to reach zero violations.

Fix
---

We lowered the reserve to 0.20 on M2 to M7. A first global route on the same
clock tree database then showed no overflow, and the fullest area rose from
97% to 99% of what detailed routing can fill. The full chain that followed
had no overflow after the repair either:

=================================  ==========  ==========
Figure                             0.25        0.20
=================================  ==========  ==========
Overflowing edges, first route     12          0
Overflowing edges, after repair    5           0
Fullest area                       97%         99%
Router violations                  0           0
=================================  ==========  ==========

The detailed route of the full chain with 0.20 again ended with no violation.
A reserve of 0.15 on M4 to M7 also cleared the overflow but raised the
fullest area to 101%, so we did not take it.
