# Settings of the compact derivative, by stage
#
# flow/settings.tcl is read first and this file after it, so only what
# differs from the 1.125 GHz design stands here. Synthesis keeps its margin
# and leakage price.

# Platform: six threads, so that the derivative's runs leave room for others
# on the same machine.
set thread_count 6

# Floorplan
#
# Core size in um, derived from the patched netlist at 70% and a ratio of
# 1.515, and frozen; the core's ratio must stay within 1.50 to 1.55, so
# that the weight macro fits under the east bank column.
set target_utilization 0.70
set aspect_ratio 1.515
set core_width 202.608
set core_height 133.650
set core_ratio_min 1.50
set core_ratio_max 1.55
# The front ends beside the stream pins need a 14 um row and two halos.
set middle_channel_width 18.4
# The pair channels' rows of 8.26 um stay; their end caps are tap cells.
set min_row_width 8.0

# Pins: release 1.0's order and spacing on every edge. The north pins span
# 22.7 um, more than the middle channel, so they reach over both
# neighbouring banks.
set pin_order_reference $::env(FLOW_ROOT)/tools/views/hornbill_occ.lef
set north_pin_overhang 4.0

# Power grid: the same logic power on about 60% of release 1.0's row area,
# so the straps stand closer.
set strap_pitch 8.1
set mesh_gap_rows 4

# Placement: the cells' share of the free rows, plus about 9% of area that
# repair and the tree add
set place_density ""
set place_density_margin 0.05

# Global routes: over the banks M6 is the only horizontal signal layer, and
# the pads of the macro grids' stacks on every supply bar are already out of
# its capacity there, so the usual reserve counted them twice. At 0.20 two
# gcell edges over the bank corners stood one track over, each with free
# tracks left.
set route_layer_adjustments {M6 0.15}
