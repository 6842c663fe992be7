# Timing ECO on the routed design: repair what extraction still shows failing

source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/checks.tcl
set_thread_count $thread_count

source $::env(FLOW_ROOT)/flow/libraries.tcl
set directory $::env(FLOW_DIR)
read_db $directory/6_2_route.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-$signal_layer_top -clock M4-$signal_layer_top

set reports $directory/reports
file mkdir $reports

# Timing on extracted wires
#
# The SDC is read once the wires are in, so that the port budgets count
# from the mean arrival on the extracted tree.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/6_3_eco_before.spef
read_spef $reports/6_3_eco_before.spef
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)

# Hold counts as failing below 5 ps. That leaves room for the difference
# between this extraction and sign-off's, and between the flow SDC and the
# two mode SDCs that sign-off reads (eco_hold_floor in the settings).
set hold_floor $eco_hold_floor
set failing 0
foreach scene {slow fast} {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "Before the ECO, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
  if {$setup < 0 || $hold < $hold_floor} {
    set failing 1
  }
}

# Extraction drops the router's patches from the session, so a clean design
# is passed on as the route left it.
if {!$failing} {
  puts "No endpoint fails, the routed design passes unchanged"
  foreach suffix {odb def} {
    file copy -force $directory/6_2_route.$suffix $directory/6_3_eco.$suffix
    file mtime $directory/6_3_eco.$suffix [clock seconds]
  }
  exit 0
}

# Record of every net's pins and their places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair
#
# Hold is repaired to a small margin above the floor, since the wires are
# extracted now.
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports/6_3_eco_before_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/6_3_eco_before_hold.rpt
repair_options
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold [expr {$hold_floor + 3}]
detailed_placement
check_placement -verbose

# Only the nets whose pins changed or moved are routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Nets routed again: $changed"
global_route -end_incremental
detailed_route -output_drc $reports/6_3_eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $signal_layer_top \
  -droute_end_iter 64 -verbose 1

set drc_report [open $reports/6_3_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
puts "Router violations: $violations"
set antenna_count [check_antennas -report_file $reports/6_3_eco_antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$violations > 0 || $antenna_count > 0} {
  write_db $directory/6_3_eco_failed.odb
  write_def $directory/6_3_eco_failed.def
  fail "the ECO route left $violations violations and $antenna_count antenna faults"
}
save_stage 6_3_eco

# Timing after the ECO
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/6_3_eco_after.spef
read_spef $reports/6_3_eco_after.spef
foreach scene {slow fast} {
  puts [format "After the ECO, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 > $reports/6_3_eco_after_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/6_3_eco_after_hold.rpt
