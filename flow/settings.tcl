# Physical flow settings, by stage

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
set macro_halo 2.16
# Least gap between the back sides of neighbouring bank pairs, one site
set bank_back_gap 0.054
set weight_pin_channel 5.4
set min_row_width 14.0
# The middle channel is this many pair channels wide, for the 199 stream pins.
set middle_channel_share 1.2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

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
set stack_cut_pitch 0.114

# Scan
set scan_chain_count 8
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R

# Placement
set place_density 0.60
set placement_setup_repair 1
