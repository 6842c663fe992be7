# Clock arrival at the registers and SRAM clock pins of one saved flow stage

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

# Design and constraints
set stage $::env(STAGE)
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/$stage.odb
source $platform_dir/setRC.tcl

# Parasitics
#
# A routed stage is extracted, and a placed one is estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports/${stage}_clock.spef
  read_spef $reports/${stage}_clock.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)

# Sinks
#
# Clock gates and the SRAMs count as no register sinks, as in the port
# budgets, and the SRAMs are listed on their own.
set clock [get_clocks core_clk]
set period [get_property $clock period]
set macro_names {}
foreach inst [macro_instances] {
  dict set macro_names [$inst getName] 1
}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_names [get_full_name $cell]]} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend registers $pin
  }
}
set macros {}
foreach inst [macro_instances] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      lappend macros $pin
    }
  }
}
if {![llength $registers]} {
  fail "no register clock pin on core_clk"
}
if {[llength $macros] != [llength [macro_instances]]} {
  fail "[llength $macros] of [llength [macro_instances]] SRAMs have a clock pin on core_clk"
}

# Port registers
#
# Scan ports are left out, because the function mode holds scan_en low and
# the shift mode allows 500 ps.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Arrival of the rising edge, midway between early and late as the port
# budgets take it.
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# The tree above a clock pin, from its driver up to the port: each cell on
# the way with its lower-left corner in um.
set dbu [$block getDbUnitsPerMicron]
proc tree_path {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    fail "no instance for [get_full_name $pin]"
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    lappend path $cell
    if {[llength $path] > 40} {
      fail "the tree above [get_full_name $pin] has no end"
    }
    set input ""
    foreach it [$cell getITerms] {
      if {[$it isInputSignal] && [[$it getMTerm] getName] in {A CLK}} {
        set input $it
      }
    }
    if {$input eq ""} {
      fail "[$cell getName] on the tree above [get_full_name $pin] has no clock input"
    }
    set net [$input getNet]
  }
  return $path
}
proc place_of {inst} {
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}
proc gated {pin} {
  foreach cell [tree_path $pin] {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc say_path {pin time} {
  set path [tree_path $pin]
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  say [format "    %.1f ps  %s at %s, %d levels:" $time [get_full_name $pin] [place_of $inst] [llength $path]]
  foreach cell $path {
    say [format "      %s %s at %s" [[$cell getMaster] getName] [$cell getName] [place_of $cell]]
  }
}

set report [open $reports/${stage}_clock.rpt w]
proc say {line} {
  puts $line
  puts $::report $line
}

set bar [expr {max(0.05 * $period, 30.0)}]
say "Clock core_clk at stage $stage, period [format %.0f $period] ps, [expr {$routed ? {extracted} : {estimated}}] wires"
say "[llength $registers] register clock pins, [dict size $at_ports] of them on port paths, [llength $macros] SRAM clock pins"
foreach scene {slow fast} {
  set times {}
  set sum 0.0
  foreach pin $registers {
    set time [arrival $pin $scene]
    dict set times $pin $time
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [dict size $times]}]
  set values [lsort -real [dict values $times]]
  set earliest [lindex $values 0]
  set latest [lindex $values end]

  set port_offset 0.0
  set port_pin ""
  set over 0
  dict for {pin time} $times {
    if {[dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]} {
      set offset [expr {abs($time - $mean)}]
      if {$offset > $bar} {
        incr over
      }
      if {$offset > $port_offset} {
        set port_offset $offset
        set port_pin [get_full_name $pin]
      }
    }
  }

  say ""
  say "Corner $scene"
  say [format "  insertion delay  %.1f min  %.1f mean  %.1f max ps" $earliest $mean $latest]
  say [format "  register skew    %.1f ps" [expr {$latest - $earliest}]]
  say [format "  port registers   %.1f ps from the mean at %s, %d of %d over %.1f ps" \
    $port_offset $port_pin $over [dict size $at_ports] $bar]

  # The sinks that set the skew, and the spread of the registers behind a
  # clock gate and of the free ones
  set order {}
  dict for {pin time} $times {
    lappend order [list $pin $time]
  }
  set order [lsort -real -index 1 $order]
  set spread {free {} gated {}}
  foreach entry $order {
    dict lappend spread [expr {[gated [lindex $entry 0]] ? "gated" : "free"}] [lindex $entry 1]
  }
  foreach kind {free gated} {
    set values [lsort -real [dict get $spread $kind]]
    if {[llength $values]} {
      say [format "  %-5s registers %d, %.1f to %.1f ps" $kind [llength $values] [lindex $values 0] [lindex $values end]]
    }
  }
  say "  earliest register"
  say_path {*}[lindex $order 0]
  say "  latest register"
  say_path {*}[lindex $order end]

  set macro_offset 0.0
  set macro_lead ""
  foreach pin $macros {
    set time [arrival $pin $scene]
    set offset [expr {$time - $mean}]
    if {abs($offset) > abs($macro_offset)} {
      set macro_offset $offset
      set macro_lead [list $pin $time]
    }
    say [format "  SRAM %-40s %.1f ps, %+.1f against the mean" [get_full_name $pin] $time $offset]
  }

  say "  SRAM farthest from the mean"
  say_path {*}$macro_lead

  say [format "FIGURE clock_insertion_%s_ps %.1f" $scene $mean]
  say [format "FIGURE clock_skew_%s_ps %.1f" $scene [expr {$latest - $earliest}]]
  say [format "FIGURE clock_port_offset_%s_ps %.1f" $scene $port_offset]
  say [format "FIGURE clock_sram_offset_%s_ps %.1f" $scene $macro_offset]
}

# The timer keeps one slew for each pin, the largest over the corners.
set slowest_slew 0.0
set slew_pin ""
foreach pin [concat $registers $macros] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slowest_slew} {
    set slowest_slew $slew
    set slew_pin [get_full_name $pin]
  }
}
say ""
say [format "Largest clock slew %.1f ps, at %s" $slowest_slew $slew_pin]
say [format "FIGURE clock_slew_ps %.1f" $slowest_slew]
close $report
