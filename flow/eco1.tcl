# Functional ECO 1 on the signed-off layout: the tie flag's logic in free sites

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/settings_eco1.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
set directory $::env(FLOW_DIR)
read_db $::env(ECO_BASE_DIR)/6_final.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top

set reports $directory/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# The patch: new registers, new logic cells with their nets, and ports
source $::env(ECO_PATCH)
puts "Patch: [llength $eco_registers] registers, [llength $eco_cells] logic cells, [llength $eco_ports] ports"

# Start state
#
# Every start cell's master, place and orientation, to show afterwards that
# none moved or was resized.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# Fill leaves, and the router tracks every net that the edits touch.
set removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Fill cells removed: $removed"
global_route -start_incremental

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Touched nets are routed again at the end.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Logic cells
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    fail "$name exists in the start layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
}

# Registers, as scan flops of the same drive and flavour
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name data output
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    fail "$master_name at $name is not a DFFHQN flop"
  }
  set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm D] connect [eco_net $data]
  [$inst findITerm QN] connect [eco_net $output]
  touch [eco_net $data]
  touch [eco_net $output]
  lappend new_insts $inst
  lappend new_flops $inst
}

# Ports that the patch drives
#
# The port keeps its output buffer, whose input moves from the tie cell to
# the new logic. A tie cell left without loads goes (design review DR-16).
set removed_ties {}
foreach entry $eco_ports {
  lassign $entry port net_name
  set port_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    fail "$port has no output buffer"
  }
  set buffer_input [$buffer findITerm A]
  set old [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect [eco_net $net_name]
  touch $old
  touch [eco_net $net_name]
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  puts "$port: buffer [$buffer getName] now reads $net_name, the tie net [$old getName] keeps $loads loads"
  if {$loads == 0} {
    foreach tie $ties {
      lappend removed_ties [$tie getName]
      odb::dbInst_destroy $tie
    }
    dict unset touched [$old getName]
    odb::dbNet_destroy $old
  }
}
puts "Tie cells removed: [llength $removed_ties] $removed_ties"

# Placement
#
# Each new cell starts at the mean of the pins that it connects to, found by
# a few rounds of relaxation from the placed pins of the start cells. A new
# flop is then pinned beside the nearest flop of its partner group, whose
# leaf clock, scan enable and chain it takes.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc relax {insts pinned rounds} {
  set position {}
  set core [[ord::get_db_block] getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  foreach inst $insts {
    dict set position [$inst getName] $middle
  }
  dict for {name place} $pinned {
    dict set position $name $place
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      if {[dict exists $pinned [$inst getName]]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set neighbour_name [$neighbour getName]
          if {[dict exists $position $neighbour_name]} {
            lassign [dict get $position $neighbour_name] x y
          } else {
            lassign [cell_centre $neighbour] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $position
}

set position [relax $new_insts {} $eco_place_rounds]

proc partner_patterns {name} {
  foreach {pattern partners} $::eco_partners {
    if {[string match $pattern $name]} {
      return $partners
    }
  }
  fail "no partner group for $name"
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start [$inst getName]]} {
    lappend start_flops $inst
  }
}

set chain_moves {}
set pinned {}
foreach flop $new_flops {
  set name [$flop getName]
  lassign [dict get $position $name] x y
  set best ""
  set best_distance 0
  foreach pattern [partner_patterns $name] {
    foreach candidate $start_flops {
      if {![string match $pattern [$candidate getName]]} {
        continue
      }
      lassign [cell_centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no partner flop for $name"
  }

  # leaf clock and scan enable of the partner
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }

  # into the chain just ahead of the partner
  set partner_input [$best findITerm SI]
  set chain_net [$partner_input getNet]
  $partner_input disconnect
  [$flop findITerm SI] connect $chain_net
  $partner_input connect [[$flop findITerm QN] getNet]
  touch $chain_net
  lappend chain_moves [list $name [$best getName]]

  dict set pinned $name [cell_centre $best]
  puts [format "%s: partner %s, clock %s, %.1f um from the logic" $name [$best getName] \
    [[[$best findITerm CLK] getNet] getName] [expr {$best_distance / 1000.0}]]
}
set position [relax $new_insts $pinned $eco_place_rounds]

# Legalization moves only the new cells: every start cell is locked for it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2) / $site_width * $site_width}] \
    [expr {int($y - $row_height / 2) / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}
set new_names [lmap inst $new_insts {$inst getName}]
set relock {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relock $inst
  }
}
detailed_placement
foreach inst $relock {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "moved: $name"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "resized: $name"
    incr resized
  }
}
set displacement 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [cell_centre $inst] cx cy
  set displacement [expr {max($displacement, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "Placed %d new cells, largest step from the relaxed place %.1f um; start cells moved %d, resized %d" \
  [llength $new_insts] [expr {$displacement / 1000.0}] $moved $resized]
if {$moved || $resized} {
  fail "legalization moved or resized $moved and $resized start cells"
}

# Scan chains with the new flops
set chain_file [open $::env(ECO_BASE_DIR)/scan_chains.txt]
set chains [split [string trim [read $chain_file]] "\n"]
close $chain_file
set ahead {}
foreach move $chain_moves {
  lassign $move name partner
  dict lappend ahead $partner $name
}
set chain_file [open $directory/scan_chains.txt w]
set lines {}
set header ""
set members {}
proc flush_chain {file header members} {
  if {$header ne ""} {
    lassign $header word chain in_name out_name
    puts $file "$word $chain $in_name $out_name [llength $members]"
    foreach member $members {
      puts $file $member
    }
  }
}
foreach line $chains {
  if {[string match "chain *" $line]} {
    flush_chain $chain_file $header $members
    set header $line
    set members {}
  } else {
    if {[dict exists $ahead $line]} {
      lappend members {*}[dict get $ahead $line]
    }
    lappend members $line
  }
}
flush_chain $chain_file $header $members
close $chain_file
save_stage eco1_placed

# Route
#
# Only the touched nets lose their wires and are routed again: the new
# logic's nets, the start nets that it reads, the leaf clocks and scan
# enables of the new flops, the chain links and the port buffer's input.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"
set touched_file [open $reports/eco1_rerouted.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $signal_layer_top \
  -droute_end_iter $eco_route_iterations -verbose 1

set drc_report [open $reports/eco1_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "Router violations: $violations"
set antenna_count [check_antennas -report_file $reports/eco1_antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$violations > 0 || $antenna_count > 0} {
  write_db $directory/eco1_failed.odb
  write_def $directory/eco1_failed.def
  fail "the ECO route left $violations violations and $antenna_count antenna faults"
}

save_stage eco1_routed
