# Physical flow settings, by stage

# Synthesis
#
# The clock is aimed synth_margin ps inside the period. Built to the full
# period, synthesis spends the slack on area, and the multipliers then end
# 50 to 100 ps short once placement, scan flops and the clock tree add their
# share. Leakier threshold twins count as synth_leak_price larger, which
# keeps cells off SLVT where a path has room. At 0.15 the SLVT share fell
# from 9% to 3%, but the clock estimate went 4 ps short, so the price stays
# at its usual 0.04 until layout shows the share rising toward the cap.
set synth_margin 120
set synth_leak_price 0.04

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set thread_count 8

# Floorplan
set target_utilization 0.56
set aspect_ratio 1.6
set core_margin 2.16
# Core size in um, frozen at RTL freeze. Empty values derive it from the
# netlist at the target utilization, which gave these for the frozen RTL.
set core_width 232.794
set core_height 145.530
# Bounds on the core's width over its height, held by the floorplan stage
# and its check; empty values set none.
set core_ratio_min ""
set core_ratio_max ""
set macro_halo 2.16
# Least gap between the back sides of neighbouring bank pairs, one site
set bank_back_gap 0.054
set weight_pin_channel 5.4
set min_row_width 14.0
# The middle channel is this many pair channels wide, for the 199 stream pins.
# A width in um takes the place of the share.
set middle_channel_share 1.2
set middle_channel_width ""
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# An abstract LEF whose signal pins the floorplan takes as they stand there;
# empty places the pins by the edge constraints.
set pin_reference ""
# An abstract LEF whose pin order along each edge the floorplan keeps, at
# new places; the north pins may then reach this far over the neighbouring
# banks.
set pin_order_reference ""
set north_pin_overhang 0

# Routing layers
#
# M1 carries only the cells' own pins, so the router starts on M2.
set signal_layer_bottom M1
set signal_layer_top M7
set route_layer_bottom M2
set supply_layer_bottom M8
set supply_layer_top M9

# Power grid
set rail_width 0.018
set strap_width 1.6
set strap_pitch 10.8
set stack_max_columns 2
set mesh_width 0.144
# VDD and VSS M8 straps this many rows apart through the gap between the
# weight macro and the bank above it; empty where rows run between them.
set mesh_gap_rows ""
set stack_cut_pitch 0.114

# Scan
set scan_chain_count 8
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R
# Flavour (L or R) for SLVT flops whose output reaches an SRAM input through
# logic alone; an empty value keeps the flavours that synthesis chose.
set sram_launch_flavour ""

# Placement
# An empty density is set from the cells and free rows at global placement,
# with the margin above their share.
set place_density 0.60
set place_density_margin 0.10
# Regions by data flow: pairs of an instance pattern and its place (pair K
# or middle, reaching region_depth um below the banks, or strip J K under
# the banks); empty for none.
set placement_regions {}
set region_depth 0
set placement_setup_repair 1
# Timing repair, in ps
#
# Price of speed in area for the repairs (set_opt_config -area_per_period)
# and whether setup repair goes on to close the ends within reach when the
# worst one stays missed (-close_reachable). Empty values keep the router's
# defaults.
set repair_area_per_period ""
set repair_close_reachable ""

# Clock tree: the SRAM clocks' lead on the mean register arrival and the
# slew bound for their buffers, then the margins of the repair after it
set sram_clock_lead 30
set sram_clock_slew 45
set cts_setup_margin 10
set cts_hold_margin 15

# Global routes: reserve on the signal layers and repair margins
set route_layer_adjustment 0.20
# Layers whose reserve differs: pairs of a layer and its reserve
set route_layer_adjustments {}
set route_setup_margin 5
set route_hold_margin 10

# ECO on the routed design: hold below this floor counts as failing
set eco_hold_floor 5

# Hold buffers on the SRAM input paths: a cell name makes every hold buffer
# in the fan-in of an SRAM input, through logic alone, that cell after each
# hold repair; empty keeps the repair's own choice.
set sram_hold_buffer ""

# A speed grade sets what differs in a file of its own, which the build
# names in FLOW_GRADE_SETTINGS and which is read last.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
