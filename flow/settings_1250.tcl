# Settings of the 1.25 GHz speed grade, by stage
#
# flow/settings.tcl is read first and this file after it, so only what
# differs from the 1.125 GHz design stands here. The floorplan, pins, macro
# places, grid and scan chains are those of the 1.125 GHz design.

# Pins: every signal pin where release 1.0's committed abstract has it, so
# that either grade fits the same slot. Placed by the constraints instead,
# the pins followed the grade's netlist and 277 of them moved.
set pin_reference $::env(FLOW_ROOT)/tools/views/hornbill_occ.lef

# Synthesis: the same margin inside the 800 ps clock and the same price on
# leaky twins.

# Scan: SLVT flops launch earlier and need more hold time, and the SRAM
# inputs ask 55 ps of hold with little setup to spare, so the launch flops
# of the SRAM address, data and enable paths are LVT (design review DR-11).
set sram_launch_flavour L

# Placement and every later repair: at the router's default price of speed
# (1.2% of area for 1% of period) setup repair stopped 43 ps short on the
# lanes' multipliers with 152% of the cells' area still free. At 20 it
# reached -2 ps on the same placement.
set repair_area_per_period 20
set repair_close_reachable 1

# Hold repair (after the tree, on global routes and in the ECO): the hold
# buffers on the SRAM input paths are the smallest SLVT buffer, which costs
# the SRAM setup least per ps of hold (design review DR-11). With the
# repair's own choice, 159 SRAM inputs had an RVT BUFx2 right in front, and
# the worst SRAM address path had two more further up.
set sram_hold_buffer BUFx2_ASAP7_75t_SL

# ECO: hold below 10 ps in the flow's extraction counts as failing, and the
# ECO repairs it to 13 ps. With the 1.125 GHz floor of 5 ps the routed grade
# passed unchanged and sign-off read 4.8 ps of hold at FF (scan_in[4]), less
# than the 4 to 6 ps by which hold inside a block can read worse when a top
# is timed flat; sign-off has read 1 to 3 ps less hold than the flow. A
# margin of 15 ps on global routes instead did not help: the routed hold
# came out at 7.0 ps, against 8.2 ps with 10.
set eco_hold_floor 10
