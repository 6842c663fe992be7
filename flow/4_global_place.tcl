# Global placement, scan stitching and the scan_en buffer tree

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/3_scan_swap.odb
read_sdc_strict $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal ${route_layer_bottom}-$signal_layer_top
check_constraints

# Target density
#
# An empty place_density takes the share of the free rows that the movable
# cells fill now, plus place_density_margin for what repair and the tree
# add later.
set block [ord::get_db_block]
if {$place_density eq ""} {
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set fixed_area 0.0
  set movable_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set movable_area [expr {$movable_area + $area}]
    }
  }
  set share [expr {$movable_area / ($row_area - $fixed_area)}]
  set place_density [format %.2f [expr {$share + $place_density_margin}]]
  puts [format "Movable cells %.1f um2 on %.1f um2 of free rows (%.1f%%), target density %s" \
    $movable_area [expr {$row_area - $fixed_area}] [expr {100 * $share}] $place_density]
}

# Placement regions
#
# Each entry of placement_regions is an instance pattern and the place that
# its cells belong by data flow: the channel of a bank pair (pair K) or the
# middle channel (middle), from the core's top edge down to region_depth um
# below the banks, or the logic strip under the banks from the channel of
# pair J to that of pair K (strip J K). The cells must stay inside, and
# others may join them.
proc region_box {block place} {
  set banks {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 8} {
    fail "found [llength $banks] of 8 tile banks"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bank_bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
  if {[regexp {^strip ([0-3]) ([0-3])$} $place -> first last]} {
    set top [expr {$bank_bottom - round($::macro_halo * $dbu)}]
    return [list [lindex $banks [expr {2 * $first}] 1] [$core yMin] [lindex $banks [expr {2 * $last + 1}] 0] $top]
  }
  if {$place eq "middle"} {
    set west 3
  } elseif {[regexp {^pair ([0-3])$} $place -> pair]} {
    set west [expr {2 * $pair}]
  } else {
    fail "no region is known as $place"
  }
  set bottom [expr {$bank_bottom - round($::region_depth * $dbu)}]
  return [list [lindex $banks $west 1] [expr {max($bottom, [$core yMin])}] [lindex $banks $west+1 0] [$core yMax]]
}

foreach {pattern place} $placement_regions {
  set box [region_box $block $place]
  set region [odb::dbRegion_create $block "region_[string map {{ } _} $place]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
      incr members
    }
  }
  if {!$members} {
    fail "no cell matches $pattern for the region of $place"
  }
  puts [format "Region of %s: %d cells of %s in (%.2f %.2f) (%.2f %.2f) um" $place $members $pattern \
    {*}[lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}]]
}

# scan_en gets its own tree after stitching, so the placer's repairs leave it
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density

# Scan stitching
#
# The flops are cut by height into one band for each chain. A chain runs east
# through the upper half of its band and back west through the lower half,
# so that it starts and ends near the scan pins on the west edge. Band and
# chain are matched by the height of the chain's scan_in pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

set inputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend inputs [list $chain [[$bterm getBBox] yMin]]
}
set inputs [lsort -integer -index 1 $inputs]

# A net left without loads loses its drivers, and so on up their cone.
# Synthesis buffered the tied-low scan outputs, so the tie alone is not
# enough: a buffer left on the port's old net would drive a second net of
# the port's name in the written netlist.
proc remove_unloaded_cone {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded_cone $input
    }
  }
}

proc connect_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unloaded_cone $old
  }
  $bterm connect $net
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set chain [lindex $inputs $band 0]
  set first [expr {$band * $flop_count / $scan_chain_count}]
  set last [expr {($band + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $members $half end]] \
    [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]]

  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set previous [[$block findBTerm $in_name] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    [$block findBTerm $in_name] connect $previous
  }
  puts $chain_file "chain $chain $in_name $out_name [llength $order]"
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file [$inst getName]
  }
  connect_port $block $out_name $previous
}
close $chain_file
puts "Scan chains: $scan_chain_count over $flop_count flops"

# scan_en buffer tree
#
# Loads are split in two across the longer side of their box until no group
# is larger than the fanout limit. Each group gets a buffer at its centre,
# and the buffers become the loads of the next level up.
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

unset_dont_touch [get_nets scan_en]
set root [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $scan_en_buffer]
set loads {}
foreach iterm [$root getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan_en loads: [llength $loads]"
set level 0
set buffers 0
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  set group_index 0
  foreach group [split_loads $loads $scan_en_fanout] {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$group_index]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$group_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $root
    lappend next [list $input $x $y]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan_en tree: $buffers buffers in $level levels"

global_connect
check_supplies 0
save_stage 4_global_place
