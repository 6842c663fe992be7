# Timing repair after functional ECO 1, by new cells alone

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/settings_eco1.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
set directory $::env(FLOW_DIR)
read_db $directory/eco1_routed.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top

set reports $directory/reports
file mkdir $reports
set block [ord::get_db_block]

# Timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco1_repair_before.spef
read_spef $reports/eco1_repair_before.spef
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
foreach scene {slow fast} {
  puts [format "Before the repair, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {cap fanout} \
  > $reports/eco1_repair_before_setup.rpt

# Start cells
#
# Every cell that the start layout holds is dont_touch, so the repair can
# only size the new cells and put buffers on nets. Buffers that split a start
# net's loads leave its driver as it was.
source $::env(ECO_PATCH)
set new_registers [lmap entry $eco_registers {lindex $entry 0}]
set start {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *eco1_* $name] || $name in $new_registers} {
    continue
  }
  dict set start $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  $inst setDoNotTouch 1
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair
repair_options
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin

# Hold is repaired only where it fails, because the repair's own padding of
# narrow endpoints would add hundreds of buffers to a layout that met hold.
if {[worst_slack -min -scene fast] < $eco_hold_floor || [worst_slack -min -scene slow] < $eco_hold_floor} {
  repair_timing -hold -hold_margin [expr {$eco_hold_floor + 3}]
}

# Legalization moves only what the repair added or sized.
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
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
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
puts "Cells beyond the start layout: $added; start cells moved $moved, resized $resized"
if {$moved || $resized} {
  fail "the repair moved or resized $moved and $resized start cells"
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Only the nets whose pins changed or moved are routed again.
set changed 0
set changed_file [open $reports/eco1_repair_rerouted.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $changed_file $name
    incr changed
  }
}
close $changed_file
puts "Nets routed again: $changed"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_repair_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $signal_layer_top \
  -droute_end_iter $eco_route_iterations -verbose 1

set drc_report [open $reports/eco1_repair_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "Router violations: $violations"
set antenna_count [check_antennas -report_file $reports/eco1_repair_antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$violations > 0 || $antenna_count > 0} {
  write_db $directory/eco1_repair_failed.odb
  write_def $directory/eco1_repair_failed.def
  fail "the repair's route left $violations violations and $antenna_count antenna faults"
}

# The finish stage takes the repaired ECO as its routed design.
save_stage 6_3_eco

# Timing after the repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco1_repair_after.spef
read_spef $reports/eco1_repair_after.spef
foreach scene {slow fast} {
  puts [format "After the repair, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {cap fanout} \
  > $reports/eco1_repair_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/eco1_repair_after_hold.rpt
