# Picture of an ECO layout with its new cells marked

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# The supply pins are the full-height M9 straps, which would cover the cells.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# instance names of the start layout
set start_names [dict create]
set start_def [open $::env(START_DEF)]
set in_components 0
while {[gets $start_def line] >= 0} {
  if {!$in_components} {
    set in_components [string match "COMPONENTS *" $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_names $name 1
  }
}
close $start_def
if {[dict size $start_names] == 0} {
  error "no components read from $::env(START_DEF)"
}

# new logic cells and flops
# Fill is placed again around the new cells under new names, so it is not
# counted, as the sign-off's cells_added does not count it.
set new_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "new cells: [llength $new_cells]"
if {[llength $new_cells] == 0} {
  error "no new cells against $::env(START_DEF)"
}

# dimmed layout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" color "#2c2c2c"
  }
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# The highlight (group 3, magenta) is drawn over every layer but only as a
# stipple, so the cells are selected too, whose outline fills them in.
foreach inst $new_cells {
  gui::highlight_inst [$inst getName] 3
  gui::selection_add_inst [$inst getName]
}

# um per pixel
set resolution 0.25
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}

# In the GUI the image covers the window unless an area is given.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -resolution $resolution \
  -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(LAYOUT_PNG)
