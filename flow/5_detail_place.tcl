# Electrical repair, detailed placement and slow-corner timing

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count
source $::env(FLOW_ROOT)/flow/libraries.tcl
read_db $::env(FLOW_DIR)/4_global_place.odb
read_sdc_strict $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal ${route_layer_bottom}-$signal_layer_top
check_constraints

# Every port that switches gets a buffer of its own, so that its load and
# drive are one cell whatever the placer put behind it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_options
repair_design
puts "Before setup repair"
report_worst_slack -max
report_tns
if {$placement_setup_repair} {
  repair_timing -setup
}

# Read muxes stay in their channel
#
# A cell fed by both banks of a facing pair is that pair's read mux and
# belongs in the channel between them. Setup repair can rebuild such a cell
# and put it near its loads in the logic strip; it is moved back to the
# nearest place inside the channel, between the banks' lower edge and the
# core's top, before legalisation. Where the channel's rows are full, the
# legaliser can push such a cell just below the channel again; the cells
# astray after legalisation then go back a second time, lift um higher up
# the channel, and are legalised once more.
proc read_mux_channels {block {lift 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set banks {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend banks [list $inst [$box xMin] [$box yMin] [$box xMax]]
    }
  }
  set banks [lsort -integer -index 1 $banks]
  if {[llength $banks] != 8} {
    fail "found [llength $banks] of 8 tile banks"
  }
  set moved 0
  for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $banks [expr {2 * $pair}]] west west_left west_bottom west_right
    lassign [lindex $banks [expr {2 * $pair + 1}]] east east_left east_bottom east_right
    set feeds {}
    foreach side [list $west $east] {
      foreach iterm [$side getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $side} {
            dict set feeds [[$load getInst] getName] [$side getName] 1
          }
        }
      }
    }
    # A cell counts as astray as the floorplan check counts it: its origin
    # lies left or right of the channel, or below the banks' lower edge less
    # the halo. It then goes inside the channel by the halo on each side.
    set bottom [expr {min($west_bottom, $east_bottom) - $halo}]
    dict for {name sides} $feeds {
      if {[dict size $sides] != 2} {
        continue
      }
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      if {$x >= $west_right && $x <= $east_left && $y >= $bottom} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set new_x [expr {min(max($x, $west_right + $halo), $east_left - $halo - $width)}]
      set new_y [expr {max($y, max($west_bottom, $east_bottom) + round($lift * $dbu))}]
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts "Read mux cells moved back into their channels: $moved"
  return $moved
}
read_mux_channels [ord::get_db_block]

detailed_placement
if {[read_mux_channels [ord::get_db_block] 3.0]} {
  detailed_placement
}
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
global_connect
check_supplies
check_macros
save_stage 5_detail_place
write_verilog $::env(FLOW_DIR)/5_detail_place.v

# Timing at the slow corner
#
# Reporting groups only; they change no constraint. Paths into and out of
# the macros stay in the clock's own group, because the macros' Liberty has
# no register in it.
estimate_parasitics -placement
set registers [all_registers]
group_path -name reg2reg -from $registers -to $registers
group_path -name in2reg -from [all_inputs] -to $registers
group_path -name reg2out -from $registers -to [all_outputs]
group_path -name in2out -from [all_inputs] -to [all_outputs]
report_design_area
report_worst_slack -max
report_tns
foreach group {reg2reg in2reg reg2out in2out core_clk} {
  puts "Group $group"
  report_checks -path_delay max -group_path_count 1 -format end -path_group $group
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion estimate from a trial global route
global_route -allow_congestion -verbose
