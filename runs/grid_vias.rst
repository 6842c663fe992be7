Supply grid vias and bank spacing
=================================

The first detailed routes of the placed design ended with 1,084 to 1,086
router violations, none of them on a signal net, and the stage stopped. The
router's report of the first one held::

    1084 violation type: Cut Spacing    (V8, VDD and VSS)
       2 violation type: Metal Spacing  (M4)

To find the cause without routing, we ran the router's design rule check on
the power grid stage alone, before any cell is placed. It gave the same 1,084
cut markers and 878 metal markers besides::

    1084 Cut Spacing   V8   srcs: net:VDD  bbox = (4.7830, 4.5530) - (4.8230, 4.5700)
     878 Metal Spacing M4   srcs: net:VSS inst:u_buf0.u_bank1.u_macro

Cause
-----

Each M8 strap was centred on a rail of its own net. Where it crossed an M9
strap of that net, the mesh grid put a 2 x 14 array of V8 cuts on the crossing
(``via8_9_1600_288_2_14``), and the rail grid's stack put its own 1 x 2 array
(``via8_9_1600_80_1_2``) on the same centre. The mesh rows lie 57 nm either
side of the rail and the stack row on it, so the cuts came 17 nm apart where
the rule asks 57 nm.

The M4 markers come from the two places where the back sides of
neighbouring bank pairs meet. The floorplan laid them edge to edge, and
snapping to the site grid left them 0.020 um apart. A bank's M4 supply bars
end 48 nm inside its edge, and the wide-metal rule wants 72 nm to the next
bank's M4 obstruction. The router reported only two of them in the
first route, while the check on the grid stage found all 878.

Fix
---

The M8 straps now run through the middle of a row, 135 nm from the rails on
either side, and are 0.144 um wide so that they take one row of cuts. Their
cuts then keep 95 nm to the stack cuts of both neighbouring rails, and the
strap edges keep 43 nm to the stacks' 40 nm M8 pads. Every M8-M9 crossing
still has its own via, and the stacks down to the rails and to the banks'
M4 pins are unchanged.

The back sides of neighbouring bank pairs now stand at least one site
(0.054 um) apart, and the floorplan check in CI fails a smaller gap (it
reported 0.020 um on the old floorplan). After snapping to the site grid
both gaps came out at 0.074 um. The gaps come out of the channels, and the
outline does not move:

===========================  ==================  ==================
Figure                       Before              After
===========================  ==================  ==================
V8 cut markers on the grid   1,084               0
M4 markers on the grid       878                 0
Die                          236.844 x 149.580   236.844 x 149.580
Core utilization             56.0%               56.0%
Bank pair channels           18.99 um            18.97 um
Middle channel               22.79 um            22.77 um
Placed setup slack (SS)      +19.8 ps            +13.5 ps
===========================  ==================  ==================

The placed slack also includes the move to two corners in the library
setup, which the later stages need. The M8 straps now carry half their
former width. The static drop check could not run on the final layout
(see ``chain_4.rst``), so its effect on the drop is not known.
