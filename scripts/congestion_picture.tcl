# Routing congestion map of a placed layout from its DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# The heat map is filled from a short global route of OpenROAD's own (five
# rounds against overflow, enough to show where it lies). That route stops
# on a supply pin without wires, and the copy holds no supply wiring, so
# the supply pins go.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    odb::dbBTerm_destroy $bterm
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
global_route -allow_congestion -congestion_iterations 5

# Offscreen, the heat map gets its data only while a first picture is drawn,
# so the picture is drawn twice.
set option {{Heat Maps/Routing Congestion} true}
save_image -resolution 0.15 -display_option $option $::env(LAYOUT_PNG)
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
save_image -resolution 0.15 -display_option $option $::env(LAYOUT_PNG)
