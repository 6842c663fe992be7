# Clock tree: one tree for core_clk, SRAM clocks on its leaves, then timing repair

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/5_detail_place.odb
read_sdc_strict $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Clock wires
#
# Clock trunks stay on M4 and above. Their estimate takes M5's values, about
# a third of the platform's average clock resistance, which would make the
# trunks look far slower than they route.
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
#
# The tree builder would clock an SRAM that shares its net with registers
# well before them, so such pins are taken off their nets here and hung on
# the register tree once it stands. An SRAM behind a clock gate that drives
# SRAMs alone (the tile buffers' gates) stays on its net. The builder then
# gives the gate a subtree of its own, and the gate's clock pin is moved
# along the tree afterwards.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      dict set sram_pins [get_full_name $pin] 1
    }
  }
}
if {[dict size $sram_pins] != [llength [macro_instances]]} {
  fail "found [dict size $sram_pins] SRAM clock pins for [llength [macro_instances]] macros"
}
set sram_clocks {}
set sram_gates {}
dict for {name found} $sram_pins {
  set iterm [$block findITerm $name]
  set net [$iterm getNet]
  set shared 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
      if {![dict exists $sram_pins $load_name]} {
        set shared 1
      }
    }
  }
  if {$shared} {
    lappend sram_clocks [list $iterm $net]
  } else {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict lappend sram_gates [[$driver getInst] getName] [get_pins $name]
      }
    }
  }
}
foreach entry $sram_clocks {
  [lindex $entry 0] disconnect
}

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40

# SRAM clock pins back on the tree
#
# An SRAM clock pin loads 25 fF, as much as sixty flops, so each one that
# was taken off gets a buffer of its own. The buffer hangs on the net that
# feeds the leaf buffer nearest the pin, or on a net further up that path
# short of the port, and the net and size are the pair whose edge lands
# closest to the aim.
#
# The aim is 30 ps ahead of the mean register arrival at the slow corner,
# on purpose (sram_clock_lead in the settings). Every SRAM input asks 50 ps
# of hold at every corner, and the lead saves hold buffers there, while the
# address and write paths into the SRAMs have well over 30 ps to spare.

# A small buffer lands closest to the aim on some nets, but drives the pin's
# 25 fF at well over the leaves' slew. Sizes whose slew at the pin passes
# this bound at the slow corner are taken only when no other size is left,
# to keep room under sign-off's 60 ps at the typical corner
# (sram_clock_slew in the settings).

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets below this one, through buffers, that reach other clock pins
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

estimate_parasitics -placement
set mean 0.0
set registers 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  if {![dict exists $sram_pins [get_full_name $pin]]} {
    set mean [expr {$mean + [rising_arrival $pin]}]
    incr registers
  }
}
set mean [expr {$mean / $registers}]
set target [expr {$mean - $sram_clock_lead}]
puts [format "Mean register clock arrival %.1f ps, SRAM aim %.1f ps (slow corner)" $mean $target]

set dbu [$block getDbUnitsPerMicron]
set sram_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [tree_leaves $net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf net of the tree below [$net getName]"
  }
  set feeds {}
  set driver [net_driver $best]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver ne ""} {
      lappend feeds [$input getNet]
    }
  }
  if {![llength $feeds]} {
    set feeds [list $best]
  }

  # buffer on the channel side of the pin
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x / double($dbu) - 3.0}]
  } else {
    set x [expr {$pin_x / double($dbu) + 3.0}]
  }
  set y [expr {$pin_y / double($dbu) - 1.0}]
  $iterm connect [lindex $feeds 0]
  set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set buffer [insert_buffer -buffer_cell [lindex $sram_buffers 0] -load_pins $sram_pin -location [list $x $y] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index]
  incr sram_index

  set buffer_input ""
  foreach input [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$input isInputSignal]} {
      set buffer_input $input
    }
  }
  set chosen ""
  foreach feed $feeds {
    $buffer_input connect $feed
    foreach size $sram_buffers {
      replace_cell $buffer $size
      estimate_parasitics -placement
      set gap [expr {[rising_arrival $sram_pin] - $target}]
      set slew [get_property $sram_pin slew_max_rise]
      set over [expr {$slew > $sram_clock_slew}]
      if {$chosen eq "" || $over < $chosen_over || ($over == $chosen_over && abs($gap) < abs($chosen_gap))} {
        set chosen [list $feed $size]
        set chosen_gap $gap
        set chosen_over $over
        set chosen_slew $slew
      }
    }
  }
  lassign $chosen feed size
  $buffer_input connect $feed
  replace_cell $buffer $size
  puts [format "SRAM clock %s: %s on %s, %+.1f ps from the aim, slew %.1f ps" [get_full_name $sram_pin] \
    $size [$feed getName] $chosen_gap $chosen_slew]
}

# Each gate that drives SRAMs alone takes its clock from the net, on the
# way up from where the builder put it, at which its SRAMs land closest to
# the aim on average. One level of the tree is worth some 30 ps. A gate
# higher up sees its clock earlier, so a net is taken only while the paths
# into the gate's enables keep the setup margin, or, where they missed it
# already, get no worse. The port net itself is never taken.
set setup_margin $cts_setup_margin
proc enable_slack {gate_name} {
  set worst ""
  foreach pin [get_pins $gate_name/*] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

dict for {gate_name pins} $sram_gates {
  set gate [$block findInst $gate_name]
  set clock_iterm ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [sta::is_clock [get_pins $gate_name/[[$iterm getMTerm] getName]]]} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    fail "clock gate $gate_name has no clock pin on the tree"
  }
  set candidates [list [$clock_iterm getNet]]
  set driver [net_driver [lindex $candidates end]]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver ne ""} {
      lappend candidates [$input getNet]
    }
  }
  set chosen ""
  foreach candidate $candidates {
    $clock_iterm connect $candidate
    estimate_parasitics -placement
    set slack [enable_slack $gate_name]
    if {$chosen eq ""} {
      set floor [expr {min($setup_margin, $slack)}]
    } elseif {$slack < $floor} {
      break
    }
    set gap 0.0
    foreach pin $pins {
      set gap [expr {$gap + ([rising_arrival $pin] - $target) / [llength $pins]}]
    }
    if {$chosen eq "" || abs($gap) < abs($chosen_gap)} {
      set chosen $candidate
      set chosen_gap $gap
    }
  }
  $clock_iterm connect $chosen
  puts [format "Clock gate %s on %s, its SRAMs %+.1f ps from the aim" $gate_name [$chosen getName] $chosen_gap]
}
detailed_placement

# Port budgets after the tree
#
# The SDC is read again with the tree in place, so that every port delay
# counts from the register nearest the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
report_clock_latency -clocks core_clk -scenes slow
report_clock_latency -clocks core_clk -scenes fast

# Repair
#
# Hold is repaired at both corners with a margin, because the SRAM inputs
# ask about 50 ps of hold and the estimate before routing runs short.
set hold_margin $cts_hold_margin
repair_options
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/6_1_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/6_1_cts_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 >> $reports/6_1_cts_hold.rpt
report_clock_skew -scenes slow
report_clock_skew -scenes fast
foreach scene {slow fast} {
  puts [format "After the tree, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_design_area

save_stage 6_1_cts
