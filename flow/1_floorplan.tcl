# Floorplan: outline, macros, rows, taps and pins

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

# Netlist and constraints
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_physical_libraries
read_verilog $::env(NETLIST)
link_design hornbill_occ
read_sdc_strict $::env(FLOW_SDC)
check_constraints

# Outline from the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {$core_width ne "" && $core_height ne ""} {
  set width $core_width
  set height $core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  set height [expr {$core_area / $width}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
if {($core_ratio_min ne "" && $width / $height < $core_ratio_min) ||
    ($core_ratio_max ne "" && $width / $height > $core_ratio_max)} {
  fail [format "core ratio %.3f lies outside %s to %s" [expr {$width / $height}] $core_ratio_min $core_ratio_max]
}
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $width $height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro placement
#
# The bank row runs along the north edge: each facing pair is bank k of
# buffer 0 mirrored (pins east), a channel, then bank k of buffer 1 (pins
# west). The outer banks sit flush with the core edges so that no sliver of
# rows is left beside them. Back sides of neighbouring pairs stand a small
# gap apart, because each bank's M4 supply bars end 48 nm inside its edge
# and need 72 nm to the next bank's M4 obstruction.
set core_left [expr {$core_margin}]
set core_right [expr {$core_margin + $width}]
set core_bottom [expr {$core_margin}]
set core_top [expr {$core_margin + $height}]

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Moves a placed macro up or down by less than one M4 pitch so that its
# signal pins sit on M4 tracks.
proc put_pins_on_track {inst direction} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set tracks [$block findTrackGrid $layer]
  lassign [$tracks getGridPatternY 0] origin count pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [expr {($center - $origin) % $pitch}]
      if {$direction eq "up" && $offset} {
        set offset [expr {$offset - $pitch}]
      }
      set location [$inst getLocation]
      $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $offset}]
      return
    }
  }
}

proc find_macro {pattern master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail "no $master instance matches $pattern"
}

proc place_at {inst x y orient direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  put_pins_on_track $inst $direction
  $inst setPlacementStatus FIRM
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set free_width [expr {$width - 8 * $bank_width - 2 * $bank_back_gap}]
if {$middle_channel_width ne ""} {
  set middle_channel $middle_channel_width
} else {
  set middle_channel [expr {$free_width * $middle_channel_share / (4 + $middle_channel_share)}]
}
set pair_channel [expr {($free_width - $middle_channel) / 4}]
if {$pair_channel - 2 * $macro_halo - 2 * $site_width < $min_row_width} {
  fail [format "bank channels of %.2f um leave rows too short for taps" $pair_channel]
}
puts [format "Bank channels %.2f um, middle channel %.2f um" $pair_channel $middle_channel]

# Pairs 0 and 1 are laid from the west edge and pairs 3 and 2 from the east
# edge, so that snapping to sites only ever widens the middle channel.
set bank_y [expr {$core_top - $bank_height}]
set x $core_left
for {set k 0} {$k < 2} {incr k} {
  set west [find_macro "u_buf0\\W+u_bank$k\\M" fakeram_256x128]
  set east [find_macro "u_buf1\\W+u_bank$k\\M" fakeram_256x128]
  place_at $west [snap_up $x $site_width $core_left] $bank_y MY down
  set x [expr {double([[$west getBBox] xMax]) / $dbu + $pair_channel}]
  place_at $east [snap_up $x $site_width $core_left] $bank_y R0 down
  set x [expr {double([[$east getBBox] xMax]) / $dbu + ($k == 0 ? $bank_back_gap : 0)}]
}
set middle_left $x
set x $core_right
for {set k 3} {$k > 1} {incr k -1} {
  set west [find_macro "u_buf0\\W+u_bank$k\\M" fakeram_256x128]
  set east [find_macro "u_buf1\\W+u_bank$k\\M" fakeram_256x128]
  place_at $east [snap_down [expr {$x - $bank_width}] $site_width $core_left] $bank_y R0 down
  set x [expr {double([[$east getBBox] xMin]) / $dbu - $pair_channel}]
  place_at $west [snap_down [expr {$x - $bank_width}] $site_width $core_left] $bank_y MY down
  set x [expr {double([[$west getBBox] xMin]) / $dbu - ($k == 3 ? $bank_back_gap : 0)}]
}
set middle_right $x

# The weight macro stands in the south-east corner with its pins facing west.
set weights [find_macro "u_mlp\\W+u_weights\\M" fakeram7_64x256]
set weight_width [expr {double([[$weights getMaster] getWidth]) / $dbu}]
set weight_height [expr {double([[$weights getMaster] getHeight]) / $dbu}]
set weight_x [snap_down [expr {$core_right - $weight_width}] $site_width $core_left]
set weight_y $core_bottom
place_at $weights $weight_x $weight_y R0 up
set weight_y [expr {double([lindex [$weights getLocation] 1]) / $dbu}]
check_macros

# Rows, keep-outs and taps
#
# The weight macro's pin-access channel is a hard blockage with no rows.
# Row pieces left shorter than a tap span become blockages too.
proc cut_rows_at {box} {
  set block [ord::get_db_block]
  lassign $box left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top ||
        [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$row_box xMin]
    set row_right [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$row_left + (($right - $row_left + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_box [lmap value [list [expr {$weight_x - $weight_pin_channel}] $core_bottom $weight_x \
  [expr {$weight_y + $weight_height + $macro_halo}]] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$channel_box
cut_rows_at $channel_box

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_row_width * $dbu} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "Short row pieces blocked: $short_rows"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pins
#
# Query and texel pins enter the middle channel of the bank row, results
# leave on the south edge under the MLP and argmax, and scan is on the west.
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_property $port name}]
}
set north_pins [concat [port_names clk] [port_names rst_n] [port_names qry_*] [port_names tex_*]]
set south_pins [port_names res_*]
set west_pins [port_names scan_*]
set south_from [expr {$die_width / 2}]
set south_to [expr {$weight_x - $weight_pin_channel}]
set west_to [expr {$bank_y - $macro_halo}]

# Reads each signal pin's layer and rectangle from an abstract LEF.
proc read_pin_shapes {path} {
  set lef [open $path]
  set pin ""
  set shapes {}
  foreach line [split [read $lef] "\n"] {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set use ""; set layer "" }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $use eq "SIGNAL"} {
          if {[dict exists $shapes $pin]} {
            fail "pin $pin has more than one shape in $path"
          }
          dict set shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
    }
  }
  close $lef
  return $shapes
}

# Places one edge's pins in the order and at the spacing that the reference
# gives them, centred on the region from low to high. Where the reference's
# span is longer than the region, the spacing shrinks to fit, and every pin
# lands on a track of its layer.
proc place_pins_in_order {shapes names edge low high die_width die_height} {
  set along [expr {$edge in {north south} ? 0 : 1}]
  set entries {}
  foreach name $names {
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    lappend entries [list $name $layer [expr {$along ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}] \
      [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  }
  set entries [lsort -real -index 2 $entries]
  set first [lindex $entries 0 2]
  set span [expr {[lindex $entries end 2] - $first}]
  set scale [expr {$span > $high - $low ? ($high - $low) / $span : 1.0}]
  set start [expr {($low + $high) / 2.0 - $scale * $span / 2.0}]

  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [lindex $entries 0 1]
  set tracks [$block findTrackGrid [$tech findLayer $layer]]
  lassign [expr {$along ? [$tracks getGridPatternY 0] : [$tracks getGridPatternX 0]}] origin count pitch
  set previous ""
  foreach entry $entries {
    lassign $entry name pin_layer position pin_width pin_height
    set target [expr {round(($start + $scale * ($position - $first)) * $dbu)}]
    set track [expr {$origin + round(double($target - $origin) / $pitch) * $pitch}]
    if {$previous ne "" && $track < $previous + 2 * $pitch} {
      set track [expr {$previous + 2 * $pitch}]
    }
    set previous $track
    set center [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $center [expr {$die_height - $pin_height / 2.0}]] }
      south { set location [list $center [expr {$pin_height / 2.0}]] }
      west { set location [list [expr {$pin_width / 2.0}] $center] }
    }
    place_pin -pin_name $name -layer $pin_layer -location $location -pin_size [list $pin_width $pin_height]
  }
  puts [format "Pins on the %s edge: %d from %.3f to %.3f um, spacing scaled by %.3f" $edge [llength $entries] \
    $start [expr {$start + $scale * $span}] $scale]
}

if {$pin_order_reference ne ""} {
  # Each edge keeps the reference abstract's pins in their order and at
  # their spacing, at this floorplan's places. The north pins are centred on
  # the middle channel and may reach over the neighbouring banks by the
  # overhang, since those block only M1 to M4.
  set shapes [read_pin_shapes $pin_order_reference]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $shapes [$bterm getName]]} {
      fail "port [$bterm getName] has no pin in $pin_order_reference"
    }
  }
  if {[llength [concat $north_pins $south_pins $west_pins]] != [dict size $shapes]} {
    fail "the ports and the [dict size $shapes] pins of $pin_order_reference differ"
  }
  place_pins_in_order $shapes $north_pins north [expr {$middle_left - $north_pin_overhang}] \
    [expr {$middle_right + $north_pin_overhang}] $die_width $die_height
  place_pins_in_order $shapes $south_pins south $south_from $south_to $die_width $die_height
  place_pins_in_order $shapes $west_pins west $core_bottom $west_to $die_width $die_height
} elseif {$pin_reference eq ""} {
  set_io_pin_constraint -pin_names $north_pins -region top:$middle_left-$middle_right
  set_io_pin_constraint -pin_names $south_pins -region bottom:$south_from-$south_to
  set_io_pin_constraint -pin_names $west_pins -region left:$core_bottom-$west_to
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  # Every signal pin as the reference abstract has it: same layer, same
  # rectangle, fixed.
  set shapes [read_pin_shapes $pin_reference]
  set placed_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $shapes $name]} {
      fail "port $name has no pin in $pin_reference"
    }
    lassign [dict get $shapes $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed_pins
  }
  if {$placed_pins != [dict size $shapes]} {
    fail "placed $placed_pins pins of the [dict size $shapes] in $pin_reference"
  }
  puts "Pins from $pin_reference: $placed_pins"
}

report_design_area
save_stage 1_floorplan
