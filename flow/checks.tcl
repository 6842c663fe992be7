# Checks and checkpoints used by every stage

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# An object query in the SDC that finds nothing stops the flow, because the
# timer itself only warns and the constraint would silently drop out.
proc read_sdc_strict {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        fail "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $path
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
}

proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "check_setup found unconstrained endpoints or clocking faults"
  }
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Inside the core, on the manufacturing grid, on the site grid across, with
# signal pins on M4 tracks, no overlap, and the weight macro never mirrored
# about the y axis (its pins would face the boundary).
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin track_count track_pitch
  set macros [macro_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      fail "macro $name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} {
          fail "macro $name has pins off the M4 tracks"
        }
        break
      }
    }
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] ni {R0 MX}} {
      fail "weight macro $name stands at [$inst getOrient]"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "Macros: [llength $macros] legal"
}

# Unplaced or unlegalized cells do not touch the rails yet, so stages before
# detailed placement check only the logical connections.
proc check_supplies {{with_grid 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
  if {!$with_grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid check on $net: $message"
    }
  }
}

proc save_stage {name} {
  set directory $::env(FLOW_DIR)
  write_db $directory/$name.odb
  write_def $directory/$name.def
}

# Repair settings of the settings file; empty ones keep the router's
# defaults. set_opt_config stores them in the design, so each stage that
# repairs states them again.
proc repair_options {} {
  set options {}
  if {$::repair_area_per_period ne ""} {
    lappend options -area_per_period $::repair_area_per_period
  }
  if {$::repair_close_reachable ne ""} {
    lappend options -close_reachable $::repair_close_reachable
  }
  if {[llength $options]} {
    puts "Repair options: $options"
    set_opt_config {*}$options
  }
}

# Hold repair at one margin. Where the settings name an SRAM hold buffer,
# every hold buffer in the fan-in of an SRAM input becomes that cell, and a
# second pass pads what this took back with that cell alone, since the SRAM
# inputs have little setup to spare (design review DR-11).
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  if {$::sram_hold_buffer eq ""} {
    return
  }
  set swapped [sram_hold_chains $::sram_hold_buffer]
  set barred {}
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[get_property $cell is_buffer] && $name ne $::sram_hold_buffer && $name ni $barred} {
      lappend barred $name
    }
  }
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $barred
  set again [sram_hold_chains $::sram_hold_buffer]
  puts "SRAM hold buffers: $swapped made $::sram_hold_buffer, then $again more"
  if {$again} {
    fail "the second hold pass left $again other buffers in front of the SRAM inputs"
  }
}

# Makes every hold buffer in the fan-in of an SRAM input, through logic
# alone, the given cell; returns how many changed.
proc sram_hold_chains {cell} {
  set changed 0
  set seen {}
  set pending {}
  foreach macro [macro_instances] {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
        continue
      }
      if {[string match hold* [$driver getName]] && [string match BUF* $master] && $master ne $cell} {
        replace_cell [$driver getName] $cell
        incr changed
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $changed
}
